#!/usr/bin/env python3
"""Checks the block's LEF abstract against its database and netlist."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

SUPPLY_LAYERS = {"M8", "M9"}


def parse(path, macro):
    """Pins {name: {"use": USE, "layers": {layer: Region}}}, obstructions {layer: Region} and size of the macro."""
    pins, obstructions, size = {}, {}, None
    section, layer, inside = None, None, False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = words[1]
            pins[section] = {"use": None, "layers": {}}
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "END" and len(words) > 1 and words[1] in (section, macro):
            section = None
            if words[1] == macro:
                break
        elif words[0] == "END" and section == "OBS" and len(words) == 1:
            section = None
        elif words[0] == "USE" and section in pins:
            pins[section]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section:
            try:
                box = kdb.Box(*[round(float(value) * 1000) for value in words[1:5]])
            except (ValueError, TypeError):
                sys.exit(f"check_lef: {path}:{number}: unparsed RECT")
            target = obstructions if section == "OBS" else pins[section]["layers"]
            target.setdefault(layer, kdb.Region()).insert(box)
    if size is None:
        sys.exit(f"check_lef: {path}: no MACRO {macro} with a SIZE")
    return pins, obstructions, size


def ports_of(netlist, module):
    names, inside = set(), False
    for line in Path(netlist).read_text().splitlines():
        if re.match(rf"^module\s+{module}\b", line):
            inside = True
            continue
        match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if inside and match:
            _, msb, lsb, name = match.groups()
            if msb is None:
                names.add(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                names.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        elif inside and names and not line.strip().startswith(("input", "output", "inout")):
            break
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", default="kvu_engine")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--obstructions", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()

    pins, obstructions, size = parse(args.lef, args.macro)
    die = kdb.Region(kdb.Box(0, 0, round(size[0] * 1000), round(size[1] * 1000)))
    failures, lines = [], []

    # Obstructions of the database
    wanted = [line.split() for line in Path(args.obstructions).read_text().splitlines() if line.strip()]
    if not wanted:
        failures.append("the database lists no obstruction to compare")
    for layer, *box in wanted:
        region = kdb.Region(kdb.Box(*[int(value) for value in box]))
        missing = (region - obstructions.get(layer, kdb.Region())).area()
        if missing:
            failures.append(f"obstruction on {layer} {box} is not covered ({missing / 1e6:.3f} um2 open)")
    for layer in sorted(obstructions, key=lambda name: (not name.startswith("M"), name)):
        merged = obstructions[layer].merged()
        lines.append(f"OBS {layer}: {obstructions[layer].count()} rectangles, {100 * merged.area() / die.area():.1f}% of the die")

    # Supply pins on the top straps only
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            failures.append(f"no PIN {name}")
            continue
        if pin["use"] != use:
            failures.append(f"PIN {name} has USE {pin['use']}, not {use}")
        layers = set(pin["layers"])
        if layers != SUPPLY_LAYERS:
            failures.append(f"PIN {name} is on {sorted(layers)}, not {sorted(SUPPLY_LAYERS)}")
        for layer, region in sorted(pin["layers"].items()):
            if (region - die).area():
                failures.append(f"PIN {name} reaches outside the die on {layer}")
            lines.append(f"PIN {name} {layer}: {region.count()} straps, {region.merged().area() / 1e6:.1f} um2")

    # Signal pins, one for each port of the netlist
    ports = ports_of(args.netlist, args.macro)
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not ports:
        failures.append(f"no ports of {args.macro} in {args.netlist}")
    for name in sorted(ports - signals)[:10]:
        failures.append(f"port {name} has no PIN")
    for name in sorted(signals - ports)[:10]:
        failures.append(f"PIN {name} is no port of the netlist")
    for name in sorted(signals & ports):
        if not pins[name]["layers"]:
            failures.append(f"PIN {name} has no shape")
    lines.append(f"signal pins: {len(signals)} for {len(ports)} ports")

    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {args.lef}: obstructions of the database covered, VDD and VSS on M8 and M9 only, every port a pin")


if __name__ == "__main__":
    main()
