#!/usr/bin/env python3
"""Writes the changed kit files (banned cells, M2 to M4 capacitance at 1.12x) from the installed kit."""

import argparse
import gzip
import itertools
import os
import re
import subprocess
import sys

CAP_FACTOR = 1.12
CAP_LAYERS = (2, 3, 4)


def fail(message):
    sys.exit(f"kit_update: {message}")


def kit_paths(settings):
    # The flow's own settings give the Liberty files, so every flavour and corner it reads is covered
    script = (f"source {{{settings}}}\n"
              "puts [join [concat [kit_libs SS] [kit_libs TT] [kit_libs FF]]]\n"
              "puts $rc_file\nputs $rcx_rules\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != 3:
        fail(f"cannot read the kit settings from {settings}: {result.stderr.strip()}")
    return lines[0].split(), lines[1], lines[2]


# Liberty
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_cells(path):
    cells = {}
    cell = pin = None
    depth = pin_depth = 0
    with open_text(path) as stream:
        for line in stream:
            found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)', line)
            if found:
                cell = cells.setdefault(found.group(1), {})
            found = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)', line)
            if found and cell is not None:
                pin = cell.setdefault(found.group(1), {})
                pin_depth = depth + 1
            found = re.match(r'\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
            if found and pin is not None and depth == pin_depth:
                pin[found.group(1)] = found.group(2).strip()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
    return cells


def tokenize(function):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\s+", function)
    if "".join(tokens) != function:
        raise ValueError(function)
    # Blanks between operands mean AND
    result = []
    for token in tokens:
        if token.isspace():
            continue
        if result and re.match(r"[\w(!]", token) and re.match(r"[\w)']", result[-1]):
            result.append("*")
        result.append(token)
    return result


def evaluate(tokens, values):
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return not factor()
        if token == "(":
            value = sum_of_terms()
            if take() != ")":
                raise ValueError("missing )")
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def xor_term():
        value = factor()
        while peek() == "^":
            take()
            value = value != factor()
        return value

    def product():
        value = xor_term()
        while peek() in ("*", "&"):
            take()
            value = xor_term() and value
        return value

    def sum_of_terms():
        value = product()
        while peek() in ("+", "|"):
            take()
            value = product() or value
        return value

    value = sum_of_terms()
    if position != len(tokens):
        raise ValueError("trailing tokens")
    return value


def truth_table(function, inputs):
    tokens = tokenize(function)
    return tuple(evaluate(tokens, dict(zip(inputs, bits)))
                 for bits in itertools.product((False, True), repeat=len(inputs)))


def classify(pins):
    outputs = [pin for pin in pins.values() if pin.get("direction") == "output"]
    inputs = sorted(name for name, pin in pins.items() if pin.get("direction") == "input")
    if len(outputs) != 1 or "function" not in outputs[0]:
        return None
    # Flops and latches name their internal state (IQ, IQN) and are never banned
    names = set(re.findall(r"[A-Za-z_][\w\[\]]*", outputs[0]["function"]))
    if not names <= set(inputs):
        return None
    table = truth_table(outputs[0]["function"], inputs)
    patterns = {}
    if len(inputs) == 2:
        patterns["XOR2"] = [lambda a, b: a != b]
        patterns["XNOR2"] = [lambda a, b: a == b]
    if len(inputs) == 3:
        patterns["AOI3"] = [lambda *v, p=p: not ((v[p[0]] and v[p[1]]) or v[p[2]])
                            for p in itertools.permutations(range(3))]
        patterns["OAI3"] = [lambda *v, p=p: not ((v[p[0]] or v[p[1]]) and v[p[2]])
                            for p in itertools.permutations(range(3))]
    for kind, candidates in patterns.items():
        for candidate in candidates:
            bits = itertools.product((False, True), repeat=len(inputs))
            if table == tuple(candidate(*values) for values in bits):
                return kind
    return None


def fractional_drive(name):
    # Drive is the x term at the end of the base name (AOI21xp33, NAND2x1p5): any p means below a whole step
    found = re.fullmatch(r"(.*?)x(\d*p\d+|\d+)[a-z]*", name.split("_ASAP7")[0])
    return found is not None and "p" in found.group(2)


def banned_cells(lib_files):
    banned = {}
    for path in lib_files:
        for name, pins in read_cells(path).items():
            try:
                kind = classify(pins)
            except (ValueError, KeyError) as error:
                fail(f"{path}: cell {name}: cannot evaluate function ({error})")
            if kind in ("XOR2", "XNOR2") or (kind in ("AOI3", "OAI3") and fractional_drive(name)):
                if banned.setdefault(name, kind) != kind:
                    fail(f"cell {name} changes kind between corners")
    return banned


def write_banned(out_dir, banned, lib_files):
    kinds = {kind: sum(1 for value in banned.values() if value == kind)
             for kind in ("AOI3", "OAI3", "XOR2", "XNOR2")}
    header = [f"{len(banned)} banned cells from {len(lib_files)} Liberty files",
              "fractional three-input AOI {AOI3}, OAI {OAI3}, XOR2 {XOR2}, XNOR2 {XNOR2}".format(**kinds)]
    names = sorted(banned)
    with open(os.path.join(out_dir, "banned_cells.txt"), "w") as stream:
        stream.writelines(f"# {line}\n" for line in header)
        stream.writelines(f"{name}\n" for name in names)
    with open(os.path.join(out_dir, "banned_cells.tcl"), "w") as stream:
        stream.writelines(f"# {line}\n" for line in header)
        stream.write("set banned_cells {\n")
        stream.writelines(f"    {name}\n" for name in names)
        stream.write("}\n")
    for line in header:
        print(line)
    for name in names:
        print(f"  {name}")
    return header


# Extraction rules
# A table row is: distance, coupling, fringe, resistance. Coupling and fringe are capacitance and both
# are scaled for wires on M2 to M4 (sections "Metal 2..4", every kind but RESOVER). RESOVER rows are
# resistance tables whose first three columns are distances, so they are copied unchanged.
RULES_HEADERS = r"(Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate .*|" \
                r"DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:.*|DIST count .*|END DIST)"


def scale_rules(source, target):
    counts = {layer: 0 for layer in CAP_LAYERS}
    metal, kind = 0, ""
    with open(source) as stream:
        lines = stream.readlines()
    for number, line in enumerate(lines):
        text = line.strip()
        header = re.match(r"Metal (\d+) (\w+)", text)
        if header:
            metal, kind = int(header.group(1)), header.group(2)
            continue
        if not text or re.fullmatch(RULES_HEADERS, text):
            continue
        parts = re.split(r"(\s+)", line.rstrip("\n"))
        if len([part for part in parts if part and not part.isspace()]) != 4:
            fail(f"{source}:{number + 1}: unexpected line: {text}")
        if metal in CAP_LAYERS and kind != "RESOVER":
            fields = [index for index, part in enumerate(parts) if part and not part.isspace()]
            for index in fields[1:3]:
                value = float(parts[index])
                if value != 0:
                    parts[index] = f"{value * CAP_FACTOR:g}"
                    counts[metal] += 1
            lines[number] = "".join(parts) + "\n"
    with open(target, "w") as stream:
        stream.writelines(lines)
    return counts


# Layer RC
def scale_layer_rc(source, target):
    counts = {}
    with open(source) as stream:
        lines = stream.readlines()
    for number, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            fail(f"{source}:{number + 1}: unexpected line: {line.strip()}")
        if words[0] != "set_layer_rc" or "-layer" not in words:
            continue
        layer = words[words.index("-layer") + 1]
        if layer not in [f"M{index}" for index in CAP_LAYERS]:
            continue
        if "-capacitance" not in words:
            fail(f"{source}:{number + 1}: no capacitance for {layer}")
        old = words[words.index("-capacitance") + 1]
        mantissa = re.fullmatch(r"-?\d+\.(\d+)[eE][-+]?\d+", old)
        if not mantissa:
            fail(f"{source}:{number + 1}: unexpected number {old}")
        new = f"{float(old) * CAP_FACTOR:.{len(mantissa.group(1))}E}"
        lines[number] = re.sub(rf"(-capacitance\s+){re.escape(old)}(?!\S)", rf"\g<1>{new}", line)
        counts[layer] = (old, new)
    if sorted(counts) != [f"M{index}" for index in CAP_LAYERS]:
        fail(f"{source}: M2, M3 and M4 not each found once")
    with open(target, "w") as stream:
        stream.writelines(lines)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lib_files, rc_file, rcx_rules = kit_paths(args.settings)
    missing = [path for path in lib_files + [rc_file, rcx_rules] if not os.path.isfile(path)]
    if missing:
        fail(f"missing kit files: {' '.join(missing)}")

    banned = banned_cells(lib_files)
    if not banned:
        fail("no banned cells found")
    header = write_banned(args.out, banned, lib_files)

    rules_counts = scale_rules(rcx_rules, os.path.join(args.out, "rcx_patterns.rules"))
    layer_rc = scale_layer_rc(rc_file, os.path.join(args.out, "setRC.tcl"))

    summary = [f"Kit update of {os.path.dirname(rc_file)}", ""]
    summary += header + [""]
    summary.append(f"Capacitance of M2, M3 and M4 times {CAP_FACTOR}; resistance and every other layer unchanged.")
    summary.append("rcx_patterns.rules, coupling and fringe values scaled (zeros left as they are):")
    summary += [f"  M{layer}: {count}" for layer, count in rules_counts.items()]
    summary.append("setRC.tcl, set_layer_rc -capacitance:")
    summary += [f"  {layer}: {old} -> {new}" for layer, (old, new) in layer_rc.items()]
    with open(os.path.join(args.out, "kit_update.txt"), "w") as stream:
        stream.write("\n".join(summary) + "\n")
    print("\n".join(summary[len(header) + 3:]))


if __name__ == "__main__":
    main()
