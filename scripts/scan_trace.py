#!/usr/bin/env python3
import argparse
import re
import sys

PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--plusargs", help="file for the bench's +lengthN and +invertN arguments")
args = parser.parse_args()

# NETLIST
try:
    with open(args.netlist) as file:
        text = file.read()
except OSError as error:
    fail(f"cannot read {args.netlist}: {error.strerror}")
text = re.sub(r"//[^\n]*", "", text)
body = re.search(r"\bmodule\s+lavenham_mcc\b.*?;(.*?)\bendmodule\b", text, re.S)
if not body:
    fail(f"{args.netlist} holds no module lavenham_mcc")

loads = {}        # net: [(instance, pin)]
cells = {}        # instance: (cell, {pin: net})
for statement in body.group(1).split(";"):
    if not statement.strip() or re.match(r"\s*(input|output|inout|wire)\b", statement):
        continue
    assign = ASSIGN.match(statement)
    if assign:
        target, source = (name.strip() for name in assign.groups())
        loads.setdefault(source, []).append((None, target))
        continue
    instance = INSTANCE.match(statement)
    if not instance:
        fail(f"cannot parse the statement '{' '.join(statement.split())[:120]}'")
    cell, name, connections = instance.groups()
    pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        if net:
            loads.setdefault(net, []).append((name, pin))

flops = {name for name, (cell, pins) in cells.items() if "SCD" in pins}
if not flops:
    fail("the netlist has no scan flops")


def scan_targets(net):
    """Scan inputs and ports reached from net through buffers and inverters, with the inversion on the way."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append((net, inverted))
            continue
        for instance, pin in loads.get(net, []):
            if instance is None:
                pending.append((pin, inverted))
                continue
            cell, pins = cells[instance]
            if pin == "SCD" and instance in flops:
                found.append((instance, inverted))
            elif pin == "A" and PASS_THROUGH.match(cell):
                output = pins.get("X", pins.get("Y"))
                if output:
                    pending.append((output, inverted ^ cell.startswith("sg13g2_inv")))
    return found


# CHAINS
chained = set()
lengths = []
inversions = []
for chain in range(args.chains):
    port = f"scan_in[{chain}]"
    if port not in loads:
        fail(f"chain {chain}: {port} is not connected")
    net = port
    inverted = False
    members = []
    while True:
        targets = scan_targets(net)
        last = members[-1] if members else port
        if not targets:
            fail(f"chain {chain} is cut after {last} ({len(members)} flops): it reaches neither a scan input nor scan_out[{chain}]")
        if len(targets) > 1:
            fail(f"chain {chain} forks after {last} into {', '.join(t for t, _ in targets[:4])}")
        target, flip = targets[0]
        inverted ^= flip
        if target.startswith("scan_out["):
            if target != f"scan_out[{chain}]":
                fail(f"chain {chain} ends on {target}")
            break
        if target in chained:
            fail(f"chain {chain} reaches {target} a second time or from another chain")
        chained.add(target)
        members.append(target)
        net = cells[target][1].get("Q")
        if not net:
            fail(f"chain {chain}: {target} has no Q connection")
    if not members:
        fail(f"chain {chain} holds no flops")
    lengths.append(len(members))
    inversions.append(int(inverted))
    print(f"chain {chain}: {len(members)} flops, {'inverting' if inverted else 'non-inverting'}, {members[0]} to {members[-1]}")

loose = flops - chained
if loose:
    fail(f"{len(loose)} scan flops are in no chain, for example {sorted(loose)[0]}")
print(f"{len(chained)} scan flops in {args.chains} chains")

if args.plusargs:
    with open(args.plusargs, "w") as file:
        for chain, (length, inverted) in enumerate(zip(lengths, inversions)):
            file.write(f"+length{chain}={length} +invert{chain}={inverted}\n")
