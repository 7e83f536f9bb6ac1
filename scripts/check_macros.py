#!/usr/bin/env python3
"""Macro placement of a layout against the frozen one: same instances, masters, places and orientations.

python3 scripts/check_macros.py FROZEN.def LAYOUT.def
"""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macros(path):
    found = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            pending = ""
            if match and match.group(2).startswith("fakeram"):
                name, master, status, x, y, orient = match.groups()
                found[name] = (master, status, int(x), int(y), orient)
    if not found:
        sys.exit(f"FAIL no SRAM macro found in {path}")
    return found


frozen = macros(sys.argv[1])
layout = macros(sys.argv[2])
faults = []
for name in sorted(set(frozen) | set(layout)):
    if name not in layout:
        faults.append(f"{name} missing")
    elif name not in frozen:
        faults.append(f"{name} added")
    elif frozen[name] != layout[name]:
        faults.append(f"{name} was {frozen[name]}, now {layout[name]}")
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
print(f"PASS {len(layout)} SRAMs with the frozen masters, places and orientations")
