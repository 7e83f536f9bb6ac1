#!/usr/bin/env python3
"""Compares the changed kit files with the installed ones: only M2 to M4 capacitance may differ, by 1.12x."""

import argparse
import gzip
import math
import os
import re
import subprocess
import sys

CAP_FACTOR = 1.12
CAP_LAYERS = (2, 3, 4)
errors = []


def error(message):
    errors.append(message)
    if len(errors) <= 20:
        print(f"  {message}")


def kit_paths(settings):
    script = (f"source {{{settings}}}\n"
              "puts [join [concat [kit_libs SS] [kit_libs TT] [kit_libs FF]]]\n"
              "puts $rc_file\nputs $rcx_rules\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != 3:
        sys.exit(f"check_kit_update: FAIL, cannot read the kit settings from {settings}")
    return lines[0].split(), lines[1], lines[2]


def read_lines(path):
    if not os.path.isfile(path):
        sys.exit(f"check_kit_update: FAIL, missing {path}")
    with open(path) as stream:
        return stream.read().split("\n")


def is_number(text):
    try:
        float(text)
        return True
    except ValueError:
        return False


def compare_value(where, old, new, scaled):
    if not scaled or float(old) == 0:
        if new != old:
            error(f"{where}: {old} changed to {new}")
        return 0
    if not is_number(new):
        error(f"{where}: {new} is not a number")
        return 0
    expected = float(old) * CAP_FACTOR
    # Half a unit of the sixth significant digit, which both files print
    tolerance = 0.5 * 10 ** (math.floor(math.log10(abs(expected))) - 5) * 1.001
    if abs(float(new) - expected) > tolerance:
        error(f"{where}: {new} is {float(new) / float(old):.6f} times {old}, not {CAP_FACTOR}")
    return 1


def compare_files(name, old_lines, new_lines, is_scaled):
    """is_scaled(line_number, words, index) tells whether a number may change."""
    counts = {}
    if len(old_lines) != len(new_lines):
        error(f"{name}: {len(new_lines)} lines, installed has {len(old_lines)}")
        return counts
    for number, (old, new) in enumerate(zip(old_lines, new_lines)):
        old_parts, new_parts = re.split(r"(\s+)", old), re.split(r"(\s+)", new)
        if len(old_parts) != len(new_parts):
            error(f"{name}:{number + 1}: fields differ: {new}")
            continue
        words = old.split()
        word_index = -1
        for old_part, new_part in zip(old_parts, new_parts):
            if old_part.isspace() or not old_part:
                if new_part != old_part:
                    error(f"{name}:{number + 1}: spacing differs")
                continue
            word_index += 1
            layer = is_scaled(number, words, word_index)
            if layer and is_number(old_part):
                counts[layer] = counts.get(layer, 0) + compare_value(
                    f"{name}:{number + 1}", old_part, new_part, True)
            else:
                compare_value(f"{name}:{number + 1}", old_part, new_part, False)
    return counts


# Extraction rules: rows are distance, coupling, fringe, resistance; RESOVER rows hold resistance only
def rules_scaled(lines):
    scaled = {}
    metal, kind, in_table = 0, "", False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            metal, kind = int(words[1]), words[2]
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table:
            if len(words) != 4 or not all(is_number(word) for word in words):
                sys.exit(f"check_kit_update: FAIL, unparsed table row {number + 1}: {line}")
            if metal in CAP_LAYERS and kind != "RESOVER":
                scaled[number] = f"M{metal}"
        elif words and not re.match(r"(Extraction|DIAGMODEL|LayerCount|DensityRate|DensityModel|END|WIDTH)", words[0]):
            sys.exit(f"check_kit_update: FAIL, unparsed line {number + 1}: {line}")
    return lambda number, words, index: scaled.get(number) if index in (1, 2) else None


# Layer RC: only the value after -capacitance on set_layer_rc -layer M2..M4
def layer_rc_scaled(number, words, index):
    if words[:1] != ["set_layer_rc"] or "-layer" not in words or index == 0:
        return None
    layer = words[words.index("-layer") + 1]
    if layer in [f"M{metal}" for metal in CAP_LAYERS] and words[index - 1] == "-capacitance":
        return layer
    return None


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return set(re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)', stream.read(), re.M))


def check_banned(kit_dir, lib_files):
    names = [line.strip() for line in read_lines(os.path.join(kit_dir, "banned_cells.txt"))
             if line.strip() and not line.startswith("#")]
    tcl = read_lines(os.path.join(kit_dir, "banned_cells.tcl"))
    tcl_names = [line.strip() for line in tcl if line.startswith("    ")]
    if not names:
        error("banned_cells.txt lists no cell")
    if len(set(names)) != len(names):
        error("banned_cells.txt lists a cell twice")
    if sorted(tcl_names) != sorted(names):
        error("banned_cells.tcl and banned_cells.txt differ")
    corners = {}
    for path in lib_files:
        corner = re.search(r"_(SS|TT|FF)_", os.path.basename(path)).group(1)
        corners.setdefault(corner, set()).update(liberty_cells(path))
    for name in names:
        absent = [corner for corner, cells in sorted(corners.items()) if name not in cells]
        if absent:
            error(f"banned cell {name} not in the installed Liberty ({' '.join(absent)})")
    return len(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()
    lib_files, rc_file, rcx_rules = kit_paths(args.settings)

    old_rules = read_lines(rcx_rules)
    rules_counts = compare_files("rcx_patterns.rules", old_rules,
                                 read_lines(os.path.join(args.kit, "rcx_patterns.rules")), rules_scaled(old_rules))
    rc_counts = compare_files("setRC.tcl", read_lines(rc_file),
                              read_lines(os.path.join(args.kit, "setRC.tcl")), layer_rc_scaled)
    banned_count = check_banned(args.kit, lib_files)

    # Every layer must have been seen, or a renamed section would pass unscaled
    for layer in [f"M{metal}" for metal in CAP_LAYERS]:
        if not rules_counts.get(layer):
            error(f"rcx_patterns.rules: no capacitance of {layer} found")
        if rc_counts.get(layer) != 1:
            error(f"setRC.tcl: capacitance of {layer} found {rc_counts.get(layer, 0)} times")

    scaled = ", ".join(f"{layer} {count}" for layer, count in sorted(rules_counts.items()))
    print(f"rcx_patterns.rules: values at {CAP_FACTOR}x: {scaled}")
    print(f"setRC.tcl: capacitance at {CAP_FACTOR}x: {', '.join(sorted(rc_counts))}")
    print(f"banned_cells.txt: {banned_count} cells, each in the installed Liberty")
    if errors:
        print(f"check_kit_update: FAIL, {len(errors)} differences in {args.kit}")
        sys.exit(1)
    print(f"check_kit_update: PASS, {args.kit}")


if __name__ == "__main__":
    main()
