#!/usr/bin/env python3
"""Outline, pins and SRAM places of a layout against an earlier one: same die area, every pin with
the same layer, shape, place and orientation (so the same edge and order), and every SRAM with the
same master, place and orientation.

python3 scripts/check_outline.py EARLIER.def LAYOUT.def
"""

import re
import sys

DIE = re.compile(r"^DIEAREA (.*) ;$", re.M)
PINS = re.compile(r"^PINS \d+ ;\n(.*?)^END PINS", re.M | re.S)
COMPONENTS = re.compile(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", re.M | re.S)
MACRO = re.compile(r"^-\s+(\S+)\s+(fakeram\S*)\s+.*?\+\s+(FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read(path):
    text = open(path).read()
    die = DIE.search(text)
    pins = PINS.search(text)
    components = COMPONENTS.search(text)
    if not die or not pins or not components:
        sys.exit(f"FAIL {path}: no DIEAREA, PINS or COMPONENTS section")
    pin_shapes = {}
    for block in re.split(r"\n(?=\s*- )", pins.group(1).strip("\n")):
        words = " ".join(block.split())
        name = words.split()[1]
        pin_shapes[name] = words
    macros = {}
    for statement in components.group(1).split(";"):
        match = MACRO.match(" ".join(statement.split()))
        if match:
            name, master, status, x, y, orient = match.groups()
            macros[name] = (master, status, int(x), int(y), orient)
    if not pin_shapes or not macros:
        sys.exit(f"FAIL {path}: no pins or no SRAM")
    return die.group(1), pin_shapes, macros


earlier = read(sys.argv[1])
layout = read(sys.argv[2])
faults = []
if earlier[0] != layout[0]:
    faults.append(f"die area was {earlier[0]}, now {layout[0]}")
for kind, before, after in (("pin", earlier[1], layout[1]), ("SRAM", earlier[2], layout[2])):
    for name in sorted(set(before) | set(after)):
        if name not in after:
            faults.append(f"{kind} {name} missing")
        elif name not in before:
            faults.append(f"{kind} {name} added")
        elif before[name] != after[name]:
            faults.append(f"{kind} {name} was {before[name]}, now {after[name]}")
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
print(f"PASS die {layout[0]}, {len(layout[1])} pins and {len(layout[2])} SRAMs as in {sys.argv[1]}")
