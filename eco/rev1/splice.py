#!/usr/bin/env python3
"""Splices the ECO route's wiring of the changed nets into the patched DEF."""
import argparse
import re
import sys


def nets_section(text):
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        raise SystemExit("splice: no NETS section")
    return start.end(), end.start()


def entries(text):
    begin, end = nets_section(text)
    found = {}
    for match in re.finditer(r"^    - (\S+) (.*?;)$", text[begin:end], re.M | re.S):
        found[match.group(1)] = (begin + match.start(), begin + match.end(), match.group(0))
    return found


def pins(entry):
    return entry.split("+")[0].split(None, 2)[2].strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("out")
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    names = open(args.nets).read().split()
    patched_entries = entries(patched)
    routed_entries = entries(routed)

    # Each changed net keeps its pins, and gets its wiring from the route.
    edits = []
    for name in names:
        if name not in patched_entries or name not in routed_entries:
            raise SystemExit(f"splice: net {name} is missing from a DEF")
        begin, end, old = patched_entries[name]
        new = routed_entries[name][2]
        if pins(old) != pins(new):
            raise SystemExit(f"splice: net {name} has other pins in the route")
        if "+ ROUTED" not in new:
            raise SystemExit(f"splice: net {name} has no wiring in the route")
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", new):
            if layer not in ("Metal1", "Metal2", "Metal3"):
                raise SystemExit(f"splice: net {name} is wired on {layer}")
        edits.append((begin, end, new))

    for begin, end, new in sorted(edits, reverse=True):
        patched = patched[:begin] + new + patched[end:]
    with open(args.out, "w") as out:
        out.write(patched)
    print(f"splice: {len(edits)} nets take the ECO route's wiring")


if __name__ == "__main__":
    sys.exit(main())
