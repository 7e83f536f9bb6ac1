#!/usr/bin/env python3
# Spare cells of a DEF against the plan of spares/flow/settings.tcl

import argparse
import collections
import os
import re
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy

SPARE_NAME = re.compile(r"^(spare_c\d\d_r\d\d)_(\w+)$")
SUPPLY_USES = ("POWER", "GROUND")
SKIPPED_SECTIONS = ("VIAS", "PINS", "PINPROPERTIES", "SPECIALNETS", "REGIONS", "GROUPS", "FILLS", "SLOTS",
                    "NONDEFAULTRULES", "STYLES", "SCANCHAINS", "PROPERTYDEFINITIONS")


class ParseError(Exception):
    pass


def read_settings(path):
    with open(path) as settings:
        text = settings.read()
    patterns = {
        "mix": r"^\s*set\s+spare_mix\s+\{([^}]*)\}",
        "pitch": r"^\s*set\s+spare_pitch\s+([0-9.]+)\s*$",
        "min_rows": r"^\s*set\s+spare_min_rows\s+([0-9.]+)\s*$",
        "clearance": r"^\s*set\s+spare_clearance\s+([0-9.]+)\s*$",
        "flavor": r"^\s*set\s+spare_flavor\s+(\w+)\s*$",
    }
    plan = {}
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise ParseError(f"{path}: no spare_{key} setting")
        plan[key] = match.group(1)
    words = plan["mix"].split()
    if not words or len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        raise ParseError(f"{path}: spare_mix is not a list of cell and count pairs")
    plan["mix"] = [(name, int(count)) for name, count in zip(words[0::2], words[1::2])]
    plan["pitch"] = float(plan["pitch"])
    plan["min_rows"] = float(plan["min_rows"])
    plan["clearance"] = float(plan["clearance"])
    return plan


def read_lef(path, masters, sites):
    macro = site = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                masters[macro] = {"size": None, "block": False, "pins": {}}
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif site is not None:
                if words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "END":
                    site = None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                masters[macro]["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[macro]["pins"][pin][0] = words[1]
            elif words[0] == "USE" and pin is not None:
                masters[macro]["pins"][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


def statements(source, section):
    words = []
    for line in source:
        stripped = line.split()
        if not words and stripped[:2] == ["END", section]:
            return
        words.extend(stripped)
        if words and words[-1] == ";":
            yield words
            words = []
    raise ParseError(f"no END {section}")


def skip_section(source, section):
    for line in source:
        if line.lstrip().startswith("END ") and line.split()[:2] == ["END", section]:
            return
    raise ParseError(f"no END {section}")


def read_component(words, components):
    if words[0] != "-" or len(words) < 4:
        raise ParseError(f"component statement {' '.join(words[:6])}")
    name, master = words[1], words[2]
    status, x, y, orientation = "UNPLACED", None, None, None
    for index, word in enumerate(words[3:], 3):
        if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index - 1] == "+":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise ParseError(f"component {name}: location")
            status, x, y, orientation = word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
            break
    components[name] = (master, status, x, y, orientation)


def read_row(words, rows):
    if len(words) < 7:
        raise ParseError(f"row {' '.join(words)}")
    name, site, x, y, orientation = words[1], words[2], int(words[3]), int(words[4]), words[5]
    across, up, step_x, step_y = 1, 1, 0, 0
    if "DO" in words:
        at = words.index("DO")
        across, up = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            step_x, step_y = int(words[at + 5]), int(words[at + 6])
    rows.append((name, site, x, y, orientation, across, up, step_x, step_y))


def read_blockage(words, design):
    if words[1] != "PLACEMENT":
        return
    if "POLYGON" in words:
        raise ParseError("placement blockage given as a polygon")
    for index, word in enumerate(words):
        if word == "RECT":
            x0, y0, x1, y1 = (int(words[index + offset]) for offset in (2, 3, 6, 7))
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            design["blockages"].append(box)
            if "SOFT" not in words and "PARTIAL" not in words:
                design["hard_blockages"].append(box)


def read_nets(source, design):
    # Connections come before a net's first '+'. The wiring after it is skipped line by line up
    # to the ';', so a routed DEF costs little more than a placed one.
    components = design["components"]
    if not components:
        raise ParseError("NETS before COMPONENTS")
    count = 0
    name = None
    skipping = False
    item = None
    pins = []
    for line in source:
        if skipping:
            if ";" in line:
                skipping = False
            continue
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "END":
                if words[1:2] != ["NETS"]:
                    raise ParseError(f"unexpected {line.strip()} in NETS")
                return count
            if words[0] != "-" or len(words) < 2:
                raise ParseError(f"net statement {line.strip()[:80]}")
            name, pins, words = words[1], [], words[2:]
        for index, word in enumerate(words):
            if item is not None:
                if word == ")":
                    if len(item) < 2 or item[0] == "MUSTJOIN":
                        raise ParseError(f"net {name}: connection {' '.join(item)}")
                    pins.append((item[0], item[1]))
                    item = None
                else:
                    item.append(word)
            elif word == "(":
                item = []
            elif word in ("+", ";"):
                count += 1
                keep_net(design, name, pins)
                skipping = ";" not in words[index:]
                name = None
                break
            else:
                raise ParseError(f"net {name}: unexpected {word}")
    raise ParseError("no END NETS")


def keep_net(design, name, pins):
    components = design["components"]
    spare = name.startswith("spare_")
    for instance, pin in pins:
        if instance == "PIN":
            continue
        if instance not in components:
            design["problems"].append(f"net {name} has a pin on {instance}, which is no component")
        elif instance.startswith("spare_"):
            spare = True
            design["pin_nets"][(instance, pin)].append(name)
    if spare:
        design["nets"][name] = pins


def read_def(path):
    design = {"dbu": None, "die": None, "rows": [], "blockages": [], "hard_blockages": [], "components": {}, "nets": {},
              "pin_nets": collections.defaultdict(list), "problems": []}
    declared, found = {}, {}
    ended = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                design["dbu"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif keyword == "ROW":
                read_row(words, design["rows"])
            elif keyword == "COMPONENTS":
                declared[keyword] = int(words[1])
                for item in statements(source, keyword):
                    read_component(item, design["components"])
                found[keyword] = len(design["components"])
            elif keyword == "BLOCKAGES":
                declared[keyword] = int(words[1])
                found[keyword] = 0
                for item in statements(source, keyword):
                    read_blockage(item, design)
                    found[keyword] += 1
            elif keyword == "NETS":
                declared[keyword] = int(words[1])
                found[keyword] = read_nets(source, design)
            elif keyword in SKIPPED_SECTIONS:
                skip_section(source, keyword)
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                ended = True
            elif keyword in ("-", "+", "("):
                raise ParseError(f"statement outside a section: {line.strip()[:80]}")

    if not ended:
        raise ParseError("no END DESIGN")
    if design["dbu"] is None or design["die"] is None or not design["rows"]:
        raise ParseError("no UNITS, DIEAREA or ROW")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise ParseError(f"no {section} section")
    for section, count in declared.items():
        if found[section] != count:
            raise ParseError(f"{section} declares {count}, read {found[section]}")
    return design


def row_boxes(design, sites):
    boxes = []
    dbu = design["dbu"]
    for name, site, x, y, orientation, across, up, step_x, step_y in design["rows"]:
        if site not in sites:
            raise ParseError(f"row {name}: site {site} is in no LEF")
        width, height = (round(value * dbu) for value in sites[site])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    return boxes


def cell_box(component, masters, dbu):
    master, _, x, y, orientation = component
    width, height = (round(value * dbu) for value in masters[master]["size"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def in_blockage(blockages, x, y, margin=0):
    return any(x0 - margin <= x < x1 + margin and y0 - margin <= y < y1 + margin for x0, y0, x1, y1 in blockages)


def planned_modules(rows, blockages, core, side, site, min_rows, clearance):
    """Squares of the grid that get a module, by the rule of spares/flow/spares.tcl."""
    planned = {}
    column = 0
    while core[0] + column * side < core[2]:
        row = 0
        while core[1] + row * side < core[3]:
            x0, y0 = core[0] + column * side, core[1] + row * side
            area = 0
            free = False
            for xmin, ymin, xmax, ymax in rows:
                if ymin < y0 or ymax > y0 + side:
                    continue
                left, right = max(xmin, x0), min(xmax, x0 + side)
                if right <= left:
                    continue
                area += (right - left) * (ymax - ymin)
                # A sample point lies on its own row, so only a blockage within the clearance can take it
                y = (ymin + ymax) // 2
                if not free:
                    free = any(not in_blockage(blockages, x, y, clearance) for x in range(left, right, 4 * site))
            if free and area >= min_rows * side * side:
                planned[f"spare_c{column:02d}_r{row:02d}"] = (x0, y0)
            row += 1
        column += 1
    return planned


def reach_points(rows, blockages, dbu):
    xs, ys = [], []
    for xmin, ymin, xmax, ymax in rows:
        x = numpy.arange(xmin, xmax, dbu)
        y = numpy.full(x.size, (ymin + ymax) // 2)
        keep = numpy.ones(x.size, dtype=bool)
        for x0, y0, x1, y1 in blockages:
            keep &= ~((x >= x0) & (x < x1) & (y >= y0) & (y < y1))
        xs.append(x[keep])
        ys.append(y[keep])
    return numpy.concatenate(xs) / dbu, numpy.concatenate(ys) / dbu


def nearest_distance(points, centres):
    """Manhattan distance from every point to its nearest centre."""
    px, py = points
    cx, cy = numpy.array([c[0] for c in centres]), numpy.array([c[1] for c in centres])
    nearest = numpy.empty(px.size)
    for start in range(0, px.size, 2048):
        stop = start + 2048
        distance = numpy.abs(px[start:stop, None] - cx) + numpy.abs(py[start:stop, None] - cy)
        nearest[start:stop] = distance.min(axis=1)
    return nearest


def check(design, masters, sites, plan, reach):
    dbu = design["dbu"]
    findings = []
    components = design["components"]
    flavor = plan["flavor"]
    tie_low, tie_high = f"TIELOx1_ASAP7_75t_{flavor}", f"TIEHIx1_ASAP7_75t_{flavor}"
    expected_cells = {"tielo": tie_low, "tiehi": tie_high}
    for name, count in plan["mix"]:
        for index in range(count):
            expected_cells[f"{name.lower()}_{index}"] = f"{name}_ASAP7_75t_{flavor}"
    for master in expected_cells.values():
        if master not in masters or masters[master]["size"] is None:
            raise ParseError(f"{master} is in no LEF")

    # Planned modules
    rows = row_boxes(design, sites)
    core = (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))
    side = round(plan["pitch"] * dbu)
    site = round(sites[design["rows"][0][1]][0] * dbu)
    clearance = round(plan["clearance"] * dbu)
    planned = planned_modules(rows, design["blockages"], core, side, site, plan["min_rows"], clearance)

    if not planned:
        raise ParseError("no square of the grid holds enough free rows for a module")
    spares = {name: value for name, value in components.items() if name.startswith("spare_")}
    for name in sorted(spares):
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in planned or match.group(2) not in expected_cells:
            findings.append(("modules", f"{name} is not a planned spare"))
        elif spares[name][0] != expected_cells[match.group(2)]:
            findings.append(("modules", f"{name} is {spares[name][0]}, planned {expected_cells[match.group(2)]}"))
    for module in sorted(planned):
        for cell in expected_cells:
            if f"{module}_{cell}" not in spares:
                findings.append(("modules", f"{module}_{cell} is missing"))

    # Status and place
    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if component[1] != "FIXED":
            findings.append(("placement", f"{name} is {component[1]}, not FIXED"))
            continue
        if not match or match.group(1) not in planned or component[0] not in masters:
            continue
        x0, y0 = planned[match.group(1)]
        box = cell_box(component, masters, dbu)
        if box[0] < x0 - side or box[1] < y0 - side or box[2] > x0 + 2 * side or box[3] > y0 + 2 * side:
            findings.append(("placement", f"{name} at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) is more than "
                                          f"a pitch outside its square"))

    # Inputs on the module's zero net, outputs open
    nets, pin_nets = design["nets"], design["pin_nets"]
    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match or component[0] not in masters:
            continue
        zero = f"{match.group(1)}_zero"
        for pin, (direction, use) in sorted(masters[component[0]]["pins"].items()):
            if use in SUPPLY_USES:
                continue
            on = pin_nets.get((name, pin), [])
            if len(on) > 1:
                findings.append(("connections", f"{name}/{pin} is on {len(on)} nets"))
            elif direction == "INPUT" and on != [zero]:
                findings.append(("inputs", f"{name}/{pin} is on {on[0] if on else 'no net'}, not {zero}"))
            elif direction != "INPUT" and component[0] == tie_low:
                if on != [zero]:
                    findings.append(("inputs", f"{name}/{pin} drives {on[0] if on else 'no net'}, not {zero}"))
            elif direction != "INPUT" and on and len(nets[on[0]]) > 1:
                findings.append(("outputs", f"{name}/{pin} is connected on {on[0]} "
                                            f"({len(nets[on[0]])} pins)"))
    for instance, pin in sorted(pin_nets):
        master = components[instance][0]
        if master in masters and pin not in masters[master]["pins"]:
            findings.append(("connections", f"{instance}/{pin} is on a net, but {master} has no pin {pin}"))
    for module in sorted(planned):
        zero = f"{module}_zero"
        tie = f"{module}_tielo"
        if zero not in nets:
            findings.append(("inputs", f"net {zero} is missing"))
            continue
        for instance, pin in nets[zero]:
            master = components.get(instance, (None,))[0]
            direction = masters.get(master, {"pins": {}})["pins"].get(pin, ("unknown",))[0]
            if instance == tie and direction == "OUTPUT":
                continue
            if not instance.startswith(module + "_"):
                findings.append(("inputs", f"net {zero} reaches {instance}/{pin} outside its module"))
            elif direction != "INPUT":
                findings.append(("inputs", f"net {zero} has a second driver {instance}/{pin}"))

    # Reach
    points = reach_points(rows, design["blockages"], dbu)
    centres = collections.defaultdict(list)
    for name, component in spares.items():
        if component[0] in masters:
            box = cell_box(component, masters, dbu)
            centres[component[0]].append(((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu))
    report = []
    for master in dict.fromkeys(expected_cells.values()):
        if not centres[master]:
            findings.append(("reach", f"no spare {master}"))
            continue
        nearest = nearest_distance(points, centres[master])
        worst = int(nearest.argmax())
        distance, x, y = nearest[worst], points[0][worst], points[1][worst]
        report.append((master, distance, x, y, len(centres[master])))
        if distance > reach:
            over = int((nearest > reach).sum())
            findings.append(("reach", f"{master} is {distance:.2f} um from ({x:.2f}, {y:.2f}), and {over} of "
                                      f"{nearest.size} row points are over {reach:g} um"))
    summary = {"modules": len(planned), "cells": len(spares), "points": points[0].size, "core": core}
    return findings, report, summary


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a DEF against the plan in the settings")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="spares/flow/settings.tcl")
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance in um to a spare of each cell")
    parser.add_argument("--lef", action="append", help="cell LEF, by default the kit's LEF of the spare flavour")
    arguments = parser.parse_args()

    try:
        plan = read_settings(arguments.settings)
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = arguments.lef or [os.path.join(lef_dir, f"asap7sc7p5t_28_{plan['flavor']}_1x_220121a.lef")]
        masters, sites = {}, {}
        for path in lefs:
            read_lef(path, masters, sites)
        design = read_def(arguments.def_file)
        findings, report, summary = check(design, masters, sites, plan, arguments.reach)
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL spares: cannot check {arguments.def_file}: {error}")
        sys.exit(1)

    for problem in design["problems"]:
        findings.append(("connections", problem))
    core = [value / design["dbu"] for value in summary["core"]]
    print(f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, pitch {plan['pitch']:g} um, "
          f"{summary['modules']} modules planned, {summary['cells']} spare cells")
    for master, distance, x, y, count in report:
        print(f"reach {master:22s} {count:4d} cells, worst {distance:6.2f} um at ({x:.2f}, {y:.2f})")
    for kind, text in findings:
        print(f"FAIL {kind}: {text}")

    if findings:
        kinds = collections.Counter(kind for kind, _ in findings)
        print(f"FAIL spares: {len(findings)} findings (" + ", ".join(f"{kind} {count}" for kind, count in kinds.items())
              + f") in {arguments.def_file}")
        sys.exit(1)
    worst = max(report, key=lambda entry: entry[1])
    print(f"PASS spares: {summary['modules']} modules of {summary['cells'] // summary['modules']} cells as planned, "
          f"fixed, inputs tied low, outputs open, every cell within {worst[1]:.2f} um ({worst[0]}) of "
          f"{summary['points']} row points, limit {arguments.reach:g} um")


if __name__ == "__main__":
    main()
