#!/usr/bin/env python3
import argparse
import csv
import heapq
import json
import os
import sys

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN = 50000          # spatial bin in database units
PARTS = ["taps and straps", "TopMetal1 columns", "via stacks", "rails", "Metal5 straps", "macro grid"]


def fail(message):
    print(f"FAIL grid report: {message}")
    sys.exit(1)


try:
    import odb
except ImportError:
    fail("odb is missing: run the script as 'openroad -python -no_init -exit scripts/grid_report.py RUN'")

parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off run folder, which holds report.json and ir/")
parser.add_argument("--db", default="build/lavenham_mcc/6_final.odb", help="routed database, .odb or .def")
parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                  "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
parser.add_argument("--scale", type=float, default=1.25, help="power at which the grid is judged, over the run's")
parser.add_argument("--share", type=float, default=0.70, help="share of the LEF's DC current limit allowed")
parser.add_argument("--drop", type=float, default=21.6, help="drop limit in mV at the judged power")
parser.add_argument("--supply", type=float, default=1.08, help="supply voltage of the run's corner")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
args = parser.parse_args()


def read_csv(path, columns):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = [name.strip() for name in next(reader, [])]
        for name in columns:
            if name not in header:
                fail(f"{path} has no column '{name}' (columns: {', '.join(header)})")
        index = [header.index(name) for name in columns]
        rows = []
        for line, row in enumerate(reader, start=2):
            if len(row) != len(header):
                fail(f"{path}:{line} has {len(row)} fields, the header has {len(header)}")
            rows.append((line, [row[i].strip() for i in index]))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line} has '{text}' where a number belongs")


def bins(box):
    for x in range(box[0] // BIN, box[2] // BIN + 1):
        for y in range(box[1] // BIN, box[3] // BIN + 1):
            yield x, y


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def part_of(layer, on_macro):
    if layer in ("TopMetal2", "TopVia2"):
        return "taps and straps"
    if layer == "TopMetal1":
        return "TopMetal1 columns"
    if layer == "Metal1":
        return "rails"
    if on_macro and layer in ("Metal5", "TopVia1"):
        return "Metal5 straps"
    if on_macro and layer in ("Metal4", "Via4"):
        return "macro grid"
    return "via stacks"


def judge(net_name, layer, macro_side, value, unit, where):
    allowed = limit[layer] * args.share
    region = "macros" if macro_side else "logic"
    item = (value / allowed, layer, region, value, allowed, unit, where)
    if (layer, region) not in layer_worst or item[0] > layer_worst[(layer, region)][0]:
        layer_worst[(layer, region)] = item
    if value > allowed:
        over.append((net_name,) + item)


# The step of an edge is its drop in mV at the judged power, from its squares or its share of a via's cuts.
def wire_edge(graph, node0, node1, layer, macro_side, milliamps, squares):
    step = milliamps * resistance.get(layer, 0.0) * squares
    part = part_of(layer, macro_side)
    graph.setdefault(node0, []).append((node1, step, part))
    graph.setdefault(node1, []).append((node0, step, part))


def split(reached, node):
    parts = {}
    while reached[node][1] is not None:
        millivolts, before, part, step = reached[node]
        parts[part] = parts.get(part, 0.0) + step
        node = before
    return parts


def cell_pins(net, keys):
    shapes = {}
    for inst in block.getInsts():
        bounds = inst.getBBox()
        if inst.getMaster().isBlock() or not any(key in keys for key in bins(
                (bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax()))):
            continue
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != net.getName():
                continue
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() is None:
                        continue
                    low = odb.Point(shape.xMin(), shape.yMin())
                    high = odb.Point(shape.xMax(), shape.yMax())
                    transform.apply(low)
                    transform.apply(high)
                    box = (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()),
                           max(low.y(), high.y()))
                    width = min(box[2] - box[0], box[3] - box[1]) / dbu
                    for key in bins(box):
                        shapes.setdefault(shape.getTechLayer().getName(), {}).setdefault(key, []).append((box, width))
    return shapes


# TECHNOLOGY
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a routing layer and in mA per cut on a cut layer. Resistance is
# per square on a routing layer and per cut on a cut layer, as the sign-off drop takes them.
if not os.path.isfile(args.lef):
    fail(f"no technology LEF {args.lef}")
layers = []
kind = {}
min_width = {}
limit = {}
resistance = {}
with open(args.lef) as file:
    current = None
    for words in (line.split("#")[0].split() for line in file):
        if len(words) == 2 and words[0] == "LAYER" and current is None:
            current = words[1]
            layers.append(current)
        elif current and words[:1] == ["END"] and words[1:2] == [current]:
            current = None
        elif current and words[:1] == ["TYPE"]:
            kind[current] = words[1].rstrip(";")
        elif current and words[:1] == ["WIDTH"] and words[2:] == [";"] and current not in min_width:
            min_width[current] = float(words[1])
        elif current and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limit[current] = float(words[2])
        elif current and words[:2] == ["RESISTANCE", "RPERSQ"]:
            resistance[current] = float(words[2])
        elif current and words[:1] == ["RESISTANCE"] and kind.get(current) == "CUT":
            resistance[current] = float(words[1])
if not limit:
    fail(f"{args.lef} has no DCCURRENTDENSITY")
cut_between = {}
for lower, cut, upper in zip(layers, layers[1:], layers[2:]):
    if kind.get(lower) == "ROUTING" and kind.get(cut) == "CUT" and kind.get(upper) == "ROUTING":
        cut_between[(lower, upper)] = cut
level = {name: index for index, name in enumerate(layers)}

# RUN POWER
report_path = os.path.join(args.run, "report.json")
if not os.path.isfile(report_path):
    fail(f"no file {report_path}")
try:
    with open(report_path) as file:
        figures = json.load(file).get("figures", {})
except (OSError, ValueError) as error:
    fail(f"cannot read {report_path}: {error}")
if "power_mw" not in figures:
    fail(f"{report_path} has no figure power_mw, so the run had no power check")
power_mw = float(figures["power_mw"])
rail_ma = power_mw * args.scale / args.supply

# GEOMETRY
if not os.path.isfile(args.db):
    fail(f"no database {args.db}")
db = odb.dbDatabase.create()
if args.db.endswith(".def"):
    odb.read_lef(db, args.lef)
    odb.read_def(db.getTech(), args.db)
else:
    odb.read_db(db, args.db)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{args.db} holds no block")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_boxes = [(inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())
               for inst in macros]
macro_names = {inst.getName().replace("\\", "") for inst in macros}


def over_macro(x, y):
    return any(inside(box, x, y) for box in macro_boxes)


# REPORT
print(f"grid report: {args.run}, database {args.db}")
print(f"run power {power_mw:.2f} mW, judged at {args.scale:g} times: {power_mw * args.scale:.2f} mW, "
      f"{rail_ma:.2f} mA per rail at {args.supply:g} V")
failures = []
over = []
layer_worst = {}
taps = []
drops = []
paths = {}

for net_name in args.nets:
    net = block.findNet(net_name)
    if net is None:
        fail(f"{args.db} has no net {net_name}")

    # SHAPES OF THE NET
    wires = {}       # layer: {bin: [(box, width um)]}
    vias = []        # [box, lower, upper, cut layer, cuts]
    via_bins = {}
    for swire in net.getSWires():
        for shape in swire.getWires():
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                lower = via.getBottomLayer().getName()
                upper = via.getTopLayer().getName()
                cut = cut_between.get((lower, upper))
                cuts = sum(1 for part in via.getBoxes()
                           if part.getTechLayer() and part.getTechLayer().getName() == cut)
                if cut is None or cuts == 0:
                    fail(f"via {via.getName()} of {net_name} has no cuts between {lower} and {upper}")
                vias.append([box, lower, upper, cut, cuts])
                for key in bins(box):
                    via_bins.setdefault(key, []).append(len(vias) - 1)
                # The via's own metal counts as wire where the grid model runs a segment through it.
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    width = min(part.getDX(), part.getDY()) / dbu
                    for key in bins(box):
                        wires.setdefault(layer.getName(), {}).setdefault(key, []).append((box, width))
            else:
                layer = shape.getTechLayer().getName()
                width = min(shape.getDX(), shape.getDY()) / dbu
                for key in bins(box):
                    wires.setdefault(layer, {}).setdefault(key, []).append((box, width))
    if not vias:
        fail(f"net {net_name} has no vias in {args.db}")

    # The macros' supply bars are part of the grid model, so they count as wire too.
    for inst in macros:
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != net_name:
                continue
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() is None:
                        continue
                    low = odb.Point(shape.xMin(), shape.yMin())
                    high = odb.Point(shape.xMax(), shape.yMax())
                    transform.apply(low)
                    transform.apply(high)
                    box = (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()),
                           max(low.y(), high.y()))
                    width = min(box[2] - box[0], box[3] - box[1]) / dbu
                    for key in bins(box):
                        wires.setdefault(shape.getTechLayer().getName(), {}).setdefault(key, []).append((box, width))

    # TAP PINS
    tap_boxes = []
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                tap_boxes.append((shape.getTechLayer().getName(),
                                  (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    if not tap_boxes:
        fail(f"net {net_name} has no pins")
    tap_layer = layers[max(layers.index(layer) for layer, _ in tap_boxes)]
    straps = []
    for layer, tap in tap_boxes:
        if layer != tap_layer:
            continue
        centre = ((tap[0] + tap[2]) // 2, (tap[1] + tap[3]) // 2)
        strap = None
        for box, width in wires.get(tap_layer, {}).get((centre[0] // BIN, centre[1] // BIN), []):
            if inside(box, *centre):
                strap = box
        if strap is None:
            fail(f"{net_name} pin at ({centre[0] / dbu:.1f}, {centre[1] / dbu:.1f}) lies on no {tap_layer} strap")
        straps.append([tap, strap, 0.0])

    # SEGMENT CURRENTS
    # Each resistor of the grid model becomes an edge of a graph whose step is its drop at the judged power.
    path = os.path.join(args.run, "ir", f"{net_name}.current.csv")
    graph = {}
    via_rows = []
    unmatched = []
    least_width = 0
    for line, (layer0, x0, y0, layer1, x1, y1, amperes) in read_csv(path, CURRENT_COLUMNS):
        node0 = (layer0, x0, y0)
        node1 = (layer1, x1, y1)
        x0, y0, x1, y1 = (round(number(path, line, text) * dbu) for text in (x0, y0, x1, y1))
        milliamps = abs(number(path, line, amperes)) * 1000.0 * args.scale
        where = f"({(x0 + x1) / 2 / dbu:.2f}, {(y0 + y1) / 2 / dbu:.2f})"
        macro_side = over_macro((x0 + x1) // 2, (y0 + y1) // 2)
        if layer0 != layer1:
            lower, upper = sorted((layer0, layer1), key=lambda name: layers.index(name) if name in layers else -1)
            if (lower, upper) not in cut_between:
                fail(f"{path}:{line} joins {layer0} and {layer1}, which no cut layer of the LEF joins")
            # The model's via nodes need not lie inside the via, so the via that holds the upper node, then the lower
            # one, then the nearest within 10 um is taken.
            ends = [(x0, y0), (x1, y1)]
            if layer0 != upper:
                ends.reverse()
            middle = ((x0 + x1) // 2, (y0 + y1) // 2)
            candidates = set()
            for key in bins((middle[0] - 10 * dbu, middle[1] - 10 * dbu, middle[0] + 10 * dbu, middle[1] + 10 * dbu)):
                candidates.update(index for index in via_bins.get(key, [])
                                  if vias[index][1] == lower and vias[index][2] == upper)
            found = None
            for end in ends:
                found = next((index for index in sorted(candidates) if inside(vias[index][0], *end)), None)
                if found is not None:
                    break
            if found is None and candidates:
                distance, found = min((max(vias[index][0][0] - middle[0], middle[0] - vias[index][0][2], 0)
                                       + max(vias[index][0][1] - middle[1], middle[1] - vias[index][0][3], 0), index)
                                      for index in candidates)
                if distance > 10 * dbu:
                    found = None
            if found is None:
                fail(f"{path}:{line} is a {lower} to {upper} resistor at {where} on no via of {net_name}")
            via_rows.append((found, milliamps, where, node0, node1, macro_side))
            continue
        if layer0 not in limit:
            fail(f"{path}:{line} is on {layer0}, which has no DCCURRENTDENSITY in the LEF")
        # Where shapes overlap, as a strap and a via's enclosure do, the widest one carries the current.
        width = None
        for box, shape_width in wires.get(layer0, {}).get(((x0 + x1) // 2 // BIN, (y0 + y1) // 2 // BIN), []):
            if inside(box, x0, y0) and inside(box, x1, y1):
                width = shape_width if width is None else max(width, shape_width)
        if width is None:
            if layer0 not in min_width:
                fail(f"{path}:{line} lies on no {layer0} supply shape, and the LEF gives {layer0} no WIDTH")
            unmatched.append((layer0, x0, y0, x1, y1, milliamps, where, macro_side, node0, node1))
            continue
        judge(net_name, layer0, macro_side, milliamps / width, "mA/um", where)
        wire_edge(graph, node0, node1, layer0, macro_side, milliamps, (abs(x1 - x0) + abs(y1 - y0)) / dbu / width)

    # Segments that leave a rail for a cell's pin lie on no single supply shape. Each is judged at the narrowest
    # shape, rail or pin, that holds one of its ends, and at the layer's least width where none does.
    pins = cell_pins(net, {key for item in unmatched for key in bins((min(item[1], item[3]), min(item[2], item[4]),
                                                                      max(item[1], item[3]), max(item[2], item[4])))})
    for layer0, x0, y0, x1, y1, milliamps, where, macro_side, node0, node1 in unmatched:
        width = None
        for x, y in ((x0, y0), (x1, y1)):
            widths = [shape_width for box, shape_width in wires.get(layer0, {}).get((x // BIN, y // BIN), [])
                      + pins.get(layer0, {}).get((x // BIN, y // BIN), []) if inside(box, x, y)]
            if widths:
                width = max(widths) if width is None else min(width, max(widths))
        if width is None:
            width = min_width[layer0]
            least_width += 1
        judge(net_name, layer0, macro_side, milliamps / width, "mA/um", where)
        wire_edge(graph, node0, node1, layer0, macro_side, milliamps, (abs(x1 - x0) + abs(y1 - y0)) / dbu / width)

    # VIA CURRENTS
    # The grid model splits a via array into several resistors, and each is taken to stand for an equal share of the
    # array's cuts.
    resistors = {}
    for index, *_ in via_rows:
        resistors[index] = resistors.get(index, 0) + 1
    for index, milliamps, where, node0, node1, macro_side in via_rows:
        box, lower, upper, cut, cuts = vias[index]
        judge(net_name, cut, macro_side, milliamps * resistors[index] / cuts, "mA/cut", where)
        wire_edge(graph, node0, node1, cut, macro_side, milliamps, resistors[index] / cuts)
        if upper == tap_layer:
            centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            for strap in straps:
                if inside(strap[1], *centre):
                    strap[2] += milliamps
    print(f"{net_name}: {len(unmatched)} segments on no single supply shape, {least_width} of them on none and "
          f"judged at the layer's least width")

    # TAP CURRENTS
    # A tap's current must enter through its pin, so the narrower side of the pin is held to the same share of the
    # tap layer's limit as a strap.
    for tap, strap, milliamps in sorted(straps, key=lambda strap: strap[0][1]):
        x = (tap[0] + tap[2]) / 2 / dbu
        y = (tap[1] + tap[3]) / 2 / dbu
        if milliamps <= 0:
            fail(f"{net_name} tap at ({x:.1f}, {y:.1f}) carries no current")
        feed = milliamps / (limit[tap_layer] * args.share)
        pin_width = min(tap[2] - tap[0], tap[3] - tap[1]) / dbu
        taps.append((net_name, x, y, milliamps, feed, pin_width))

    # PATHS FROM THE TAPS
    # The grid model gives currents, not node voltages, so each node's drop is rebuilt from the taps downwards along
    # the resistors, never climbing a layer. The path to the worst node then splits its drop by part of the grid.
    sources = [node for node in graph if node[0] == tap_layer and any(
        inside(tap, round(float(node[1]) * dbu), round(float(node[2]) * dbu)) for layer, tap in tap_boxes)]
    if not sources:
        fail(f"no {tap_layer} node of {path} lies on a {net_name} pin")
    reached = {}
    order = 0
    heap = []
    for node in sources:
        heap.append((0.0, order, node, None, None, 0.0))
        order += 1
    while heap:
        millivolts, _, node, before, part, step = heapq.heappop(heap)
        if node in reached:
            continue
        reached[node] = (millivolts, before, part, step)
        for other, other_step, other_part in graph[node]:
            if other not in reached and level.get(other[0], 0) <= level.get(node[0], 0):
                heapq.heappush(heap, (millivolts + other_step, order, other, node, other_part, other_step))
                order += 1
    node_bins = {}
    for node in reached:
        key = (round(float(node[1]) * dbu) // BIN, round(float(node[2]) * dbu) // BIN)
        node_bins.setdefault(key, []).append(node)

    # NODE VOLTAGES
    path = os.path.join(args.run, "ir", f"{net_name}.voltage.csv")
    worst = None
    worst_active = None
    worst_macro = None
    for line, (instance, terminal, layer, x, y, volts) in read_csv(path, VOLTAGE_COLUMNS):
        volts = number(path, line, volts)
        millivolts = ((args.supply - volts) if net_name != "VSS" else volts) * 1000.0 * args.scale
        name = instance.replace("\\", "")
        row = (millivolts, f"{name}/{terminal}", layer, number(path, line, x), number(path, line, y))
        if name in macro_names:
            if worst_macro is None or millivolts > worst_macro[0]:
                worst_macro = row
            continue
        if worst is None or millivolts > worst[0]:
            worst = row
        if worst_active is None or millivolts > worst_active[0]:
            inst = block.findInst(instance)
            if inst is None or inst.getMaster().getType() != "CORE_SPACER":
                worst_active = row
    if worst is None:
        fail(f"{path} has no cell terminal")
    # Fill cells share the rail with the cells beside them, so the worst drop is named after a working cell at the
    # same figure where there is one.
    if worst_active is not None and worst[0] - worst_active[0] < 0.01:
        worst = (worst[0],) + worst_active[1:]
    drops.append((net_name,) + worst)
    if worst[0] > args.drop:
        failures.append(f"{net_name} drop {worst[0]:.2f} mV at {worst[1]} is over the {args.drop:g} mV limit "
                        f"at {args.scale:g} times the run's power")
    if worst_macro is not None:
        drops.append((net_name,) + worst_macro)
        if worst_macro[0] > args.drop:
            failures.append(f"{net_name} drop {worst_macro[0]:.2f} mV at {worst_macro[1]} is over the {args.drop:g} "
                            f"mV limit at {args.scale:g} times the run's power")

    # The worst cell terminal is taken at the nearest node of the model, within 5 um.
    x, y = round(worst[3] * dbu), round(worst[4] * dbu)
    nearest = None
    for key in bins((x - 5 * dbu, y - 5 * dbu, x + 5 * dbu, y + 5 * dbu)):
        for node in node_bins.get(key, []):
            distance = abs(round(float(node[1]) * dbu) - x) + abs(round(float(node[2]) * dbu) - y)
            if distance <= 5 * dbu and (nearest is None or (distance, level.get(node[0], 0)) < nearest[0]):
                nearest = ((distance, level.get(node[0], 0)), node)
    if nearest is None:
        fail(f"the worst {net_name} terminal {worst[1]} lies within 5 um of no node of the grid model")
    paths[(net_name, "cell")] = (split(reached, nearest[1]), worst[0])
    macro_nodes = [node for node in reached if macro_boxes and node[0] in limit and part_of(
        node[0], over_macro(round(float(node[1]) * dbu), round(float(node[2]) * dbu))) == "macro grid"]
    if macro_nodes and worst_macro is not None:
        paths[(net_name, "macro")] = (split(reached, max(macro_nodes, key=lambda node: reached[node][0])),
                                      worst_macro[0])

# TAPS
die_height = die.dy() / dbu
print()
print(f"{'rail':6} {'x um':>8} {'y um':>8} {'height':>7} {'current mA':>11} {'share':>6} {'feed um':>8} {'pin um':>7}")
for net_name, x, y, milliamps, feed, pin_width in taps:
    total = sum(tap[3] for tap in taps if tap[0] == net_name)
    print(f"{net_name:6} {x:8.1f} {y:8.1f} {100 * y / die_height:6.1f}% {milliamps:11.3f} "
          f"{100 * milliamps / total:5.1f}% {feed:8.2f} {pin_width:7.1f}")
    if feed > pin_width:
        failures.append(f"{net_name} tap at ({x:.1f}, {y:.1f}) carries {milliamps:.2f} mA, which needs a feed "
                        f"{feed:.2f} um wide at {100 * args.share:.0f}% of the limit, wider than its "
                        f"{pin_width:g} um pin")
for net_name in args.nets:
    total = sum(tap[3] for tap in taps if tap[0] == net_name)
    print(f"{net_name:6} {'all':>8} {'':8} {'':7} {total:11.3f}   ({rail_ma:.3f} mA from the power)")

# DROP
print()
print(f"{'rail':6} {'worst mV':>9} {'limit mV':>9} {'x um':>8} {'y um':>8}  terminal")
for net_name, millivolts, where, layer, x, y in drops:
    print(f"{net_name:6} {millivolts:9.2f} {args.drop:9.2f} {x:8.2f} {y:8.2f}  {where}")

# DROP BY PART
columns = [key for key in ((net_name, target) for net_name in args.nets for target in ("cell", "macro"))
           if key in paths]
print()
print(f"{'drop by part, mV':18} " + " ".join(f"{net_name + ' ' + target:>10}" for net_name, target in columns))
for part in PARTS:
    if any(part in paths[key][0] for key in columns):
        print(f"{part:18} " + " ".join(f"{paths[key][0].get(part, 0.0):10.2f}" for key in columns))
print(f"{'sum of parts':18} " + " ".join(f"{sum(paths[key][0].values()):10.2f}" for key in columns))
print(f"{'sign-off solver':18} " + " ".join(f"{paths[key][1]:10.2f}" for key in columns))

# CURRENT DENSITY
print()
print(f"{'layer':10} {'over':7} {'worst':>9} {'allowed':>9} {'unit':7} {'of limit':>8}  at")
for name in layers:
    for region in ("logic", "macros"):
        if (name, region) in layer_worst:
            ratio, layer, region, value, allowed, unit, where = layer_worst[(name, region)]
            print(f"{layer:10} {region:7} {value:9.4f} {allowed:9.4f} {unit:7} "
                  f"{100 * args.share * ratio:7.1f}%  {where}")

# RESULT
if over:
    for net_name, ratio, layer, region, value, allowed, unit, where in sorted(over, reverse=True,
                                                                              key=lambda item: item[1])[:20]:
        print(f"over  {net_name} {layer} {value:.4f} {unit}, allowed {allowed:.4f}, at {where}")
    failures.append(f"{len(over)} segments or vias over {100 * args.share:.0f}% of their limit at {args.scale:g} "
                    f"times the run's power")
if failures:
    for message in failures:
        print(f"FAIL grid report: {message}")
    sys.exit(1)
print(f"PASS grid report: drop within {args.drop:g} mV, every strap, via and tap within {100 * args.share:.0f}% of "
      f"its limit at {args.scale:g} times the run's power")
