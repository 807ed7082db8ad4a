#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN = 50000          # spatial bin in database units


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


# TECHNOLOGY LIMITS
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a routing layer and in mA per cut on a cut layer.
if not os.path.isfile(args.lef):
    fail(f"no technology LEF {args.lef}")
layers = []
kind = {}
min_width = {}
limit = {}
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
        elif current and words[:1] == ["WIDTH"]:
            min_width[current] = float(words[1])
        elif current and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limit[current] = float(words[2])
if not limit:
    fail(f"{args.lef} has no DCCURRENTDENSITY")
cut_between = {}
for lower, cut, upper in zip(layers, layers[1:], layers[2:]):
    if kind.get(lower) == "ROUTING" and kind.get(cut) == "CUT" and kind.get(upper) == "ROUTING":
        cut_between[(lower, upper)] = cut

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

# REPORT
print(f"grid report: {args.run}, database {args.db}")
print(f"run power {power_mw:.2f} mW, judged at {args.scale:g} times: {power_mw * args.scale:.2f} mW")
over = []
layer_worst = {}
taps = []
drops = []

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
    tap_boxes = []
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                tap_boxes.append((shape.getTechLayer().getName(),
                                  (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    if not tap_boxes:
        fail(f"net {net_name} has no pins")
    top_layer = max((layers.index(layer) for layer, _ in tap_boxes))
    tap_layer = layers[top_layer]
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
        straps.append([centre, strap, 0.0])

    # SEGMENT CURRENTS
    path = os.path.join(args.run, "ir", f"{net_name}.current.csv")
    via_rows = []
    unmatched_wires = 0
    for line, (layer0, x0, y0, layer1, x1, y1, amperes) in read_csv(path, CURRENT_COLUMNS):
        x0, y0, x1, y1 = (round(number(path, line, text) * dbu) for text in (x0, y0, x1, y1))
        milliamps = abs(number(path, line, amperes)) * 1000.0 * args.scale
        where = f"({(x0 + x1) / 2 / dbu:.2f}, {(y0 + y1) / 2 / dbu:.2f})"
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
            via_rows.append((found, milliamps, where))
            continue
        if layer0 not in limit:
            fail(f"{path}:{line} is on {layer0}, which has no DCCURRENTDENSITY in the LEF")
        # Where shapes overlap, as a strap and a via's enclosure do, the widest one carries the current.
        width = None
        for box, shape_width in wires.get(layer0, {}).get(((x0 + x1) // 2 // BIN, (y0 + y1) // 2 // BIN), []):
            if inside(box, x0, y0) and inside(box, x1, y1):
                width = shape_width if width is None else max(width, shape_width)
        if width is None:
            # Segments into cell and macro pins lie on no supply shape, so they are judged at the layer's least width.
            if layer0 not in min_width:
                fail(f"{path}:{line} lies on no {layer0} supply shape, and the LEF gives {layer0} no WIDTH")
            width = min_width[layer0]
            unmatched_wires += 1
        density = milliamps / width
        allowed = limit[layer0] * args.share
        item = (density / allowed, layer0, density, allowed, "mA/um", where)
        if layer0 not in layer_worst or item[0] > layer_worst[layer0][0]:
            layer_worst[layer0] = item
        if density > allowed:
            over.append((net_name,) + item)

    # VIA CURRENTS
    # The grid model splits a via array into several resistors, and each is taken to stand for an equal share of the
    # array's cuts.
    resistors = {}
    for index, milliamps, where in via_rows:
        resistors[index] = resistors.get(index, 0) + 1
    for index, milliamps, where in via_rows:
        box, lower, upper, cut, cuts = vias[index]
        per_cut = milliamps * resistors[index] / cuts
        allowed = limit[cut] * args.share
        item = (per_cut / allowed, cut, per_cut, allowed, "mA/cut", where)
        if cut not in layer_worst or item[0] > layer_worst[cut][0]:
            layer_worst[cut] = item
        if per_cut > allowed:
            over.append((net_name,) + item)
        if upper == tap_layer:
            centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            for strap in straps:
                if inside(strap[1], *centre):
                    strap[2] += milliamps
    for centre, strap, milliamps in sorted(straps, key=lambda strap: strap[0][1]):
        if milliamps <= 0:
            fail(f"{net_name} tap at y {centre[1] / dbu:.1f} um carries no current")
        taps.append((net_name, centre[1] / dbu, milliamps))
    if unmatched_wires:
        print(f"{net_name}: {unmatched_wires} segments on no supply shape, judged at their layer's least width")

    # NODE VOLTAGES
    path = os.path.join(args.run, "ir", f"{net_name}.voltage.csv")
    worst = None
    for line, (instance, terminal, layer, x, y, volts) in read_csv(path, VOLTAGE_COLUMNS):
        volts = number(path, line, volts)
        drop = (args.supply - volts) if net_name != "VSS" else volts
        if worst is None or drop > worst[0]:
            worst = (drop, f"{instance.replace(chr(92), '')}/{terminal}")
    drops.append((net_name, worst[0] * 1000.0 * args.scale, worst[1]))

# TAPS
die_height = die.dy() / dbu
print()
print(f"{'rail':6} {'tap y um':>9} {'height':>7} {'current mA':>11}")
for net_name, y, milliamps in taps:
    print(f"{net_name:6} {y:9.1f} {100 * y / die_height:6.1f}% {milliamps:11.3f}")
for net_name in args.nets:
    total = sum(milliamps for name, y, milliamps in taps if name == net_name)
    print(f"{net_name:6} {'all':>9} {'':7} {total:11.3f}   ({power_mw * args.scale / args.supply:.3f} mA from the power)")

# DROP
print()
print(f"{'rail':6} {'worst drop mV':>14}  at")
for net_name, millivolts, where in drops:
    print(f"{net_name:6} {millivolts:14.2f}  {where}")

# CURRENT DENSITY
print()
print(f"{'layer':10} {'worst':>10} {'allowed':>10} {'unit':7} {'of allowed':>10}  at")
for name in layers:
    if name in layer_worst:
        ratio, layer, value, allowed, unit, where = layer_worst[name]
        print(f"{layer:10} {value:10.4f} {allowed:10.4f} {unit:7} {100 * ratio:9.1f}%  {where}")

# RESULT
if over:
    for net_name, ratio, layer, value, allowed, unit, where in sorted(over, reverse=True, key=lambda item: item[1])[:20]:
        print(f"over  {net_name} {layer} {value:.4f} {unit}, allowed {allowed:.4f}, at {where}")
    fail(f"{len(over)} segments or vias over {100 * args.share:.0f}% of their limit at {args.scale:g} times the run's power")
print(f"PASS grid report: every strap and via within {100 * args.share:.0f}% of its limit at {args.scale:g} times the run's power")
