#!/usr/bin/env python3
"""Area account of kvu_engine by unit and kind, and what the layout adds (runs/area.rst)"""

import argparse
import collections
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KINDS = ("flops", "mux", "buffer", "other")
KIND_TITLES = {"flops": "Flops", "mux": "Mux-type", "buffer": "Buffers", "other": "Other"}


class InputError(Exception):
    pass


def unparsed(path, number, line):
    raise InputError(f"{path}:{number}: cannot parse: {line.strip()[:160]}")


def open_input(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing input {path}")
    return path.open()


# Kit

def kit_settings():
    script = (f"source {{{ROOT / 'flow/settings.tcl'}}}\n"
              "puts [join $cell_lefs]\nputs [join $macro_lefs]\nputs $scan_flop_map\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != 3:
        raise InputError(f"cannot read the kit settings from flow/settings.tcl: {result.stderr.strip()}")
    words = lines[2].split()
    return lines[0].split() + lines[1].split(), dict(zip(words[::2], words[1::2]))


def read_lefs(paths):
    """Masters {name: {"area", "class", "pins": {pin: direction}}}"""
    masters = {}
    for path in paths:
        with open_input(path) as handle:
            macro = pin = None
            definitions = False
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or definitions:
                    definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO":
                    if len(words) != 2:
                        unparsed(path, number, line)
                    macro = {"area": None, "class": None, "pins": {}}
                    masters[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY":
                        unparsed(path, number, line)
                    macro["area"] = float(words[1]) * float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        if macro["area"] is None or macro["class"] is None:
                            raise InputError(f"{path}: macro {name} has no SIZE or CLASS")
                        macro = None
    return masters


def physical_only(master):
    return master["class"] in ("CORE WELLTAP", "CORE SPACER")


def is_macro(master):
    return master["class"].startswith("BLOCK")


# Cell kinds
# A complex AND-OR or OR-AND cell is mux-type when at least two of its groups have two or more
# inputs (AO22, AO32, AO222, OA332, OAI22). With one wide group (AO21, OA211, AOI21) it is other logic.

def base_name(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def cell_kind(master):
    name = base_name(master)
    if re.match(r"^(DFF|SDF)", name):
        return "flops"
    if re.match(r"^(BUF|INV|HB|CKINV)", name):
        return "buffer"
    complex_cell = re.match(r"^(AOI|AO|OAI|OA)(\d+)x", name)
    if complex_cell and sum(int(digit) >= 2 for digit in complex_cell.group(2)) >= 2:
        return "mux"
    return "other"


# Synthesis reports

CELLS_LINES = [
    ("skip", re.compile(r"^# generated-by: .*$")),
    ("module", re.compile(r"^=== (\S+) ===$")),
    ("skip", re.compile(r"^\s*$")),
    ("skip", re.compile(r"^\s*\d+\s+- (ports|port bits)$")),
    ("total", re.compile(r"^\s*(\d+)\s+([\d.]+)\s+cells$")),
    ("cell", re.compile(r"^\s*(\d+)\s+([\d.]+)\s+([A-Za-z_]\w*)$")),
    ("chip", re.compile(r"^\s*Chip area for module '\\?(\S+)': ([\d.]+)$")),
    ("skip", re.compile(r"^\s*of which used for sequential elements: [\d.]+ \([\d.]+%\)$")),
]


def read_cells(path):
    """Cell usage: module name, {master: [count, area]}"""
    module = None
    cells = {}
    total = None
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            for kind, pattern in CELLS_LINES:
                found = pattern.match(line)
                if found:
                    break
            else:
                unparsed(path, number, line)
            if kind == "module":
                module = found.group(1)
            elif kind == "total":
                total = (int(found.group(1)), float(found.group(2)))
            elif kind == "cell":
                cells[found.group(3)] = [int(found.group(1)), float(found.group(2))]
    if module is None or total is None or not cells:
        raise InputError(f"{path}: no module, total or cells")
    count = sum(item[0] for item in cells.values())
    area = sum(item[1] for item in cells.values())
    if count != total[0] or abs(area - total[1]) > 0.001 * len(cells) + 0.01:
        raise InputError(f"{path}: cells add up to {count} and {area:.3f}, the total line says {total[0]} and {total[1]}")
    return module, cells


def read_registers(path):
    """Register record: [(source, fate, instance)]"""
    rows = []
    header = False
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                header = header or line.startswith("# source\tfate\t")
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[1] not in ("kept", "removed", "joined", "constant"):
                unparsed(path, number, line)
            rows.append((fields[0], fields[1], fields[2]))
    if not header:
        raise InputError(f"{path}: no header line")
    return rows


# Netlists and layouts

def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def_components(path):
    """Components {name: master} of a DEF"""
    components = {}
    expected = None
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            if expected is None:
                found = re.match(r"^COMPONENTS (\d+) ;$", line)
                if found:
                    expected = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"^\s*- (\S+) (\S+)( \+ .*)? ;$", line)
            if not found:
                unparsed(path, number, line)
            components[unescape_def(found.group(1))] = found.group(2)
        else:
            raise InputError(f"{path}: no COMPONENTS section, or it does not end")
    if len(components) != expected:
        raise InputError(f"{path}: {len(components)} components, the header says {expected}")
    return components


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class LazyLine:
    """Line number of an offset, counted only when an error is printed"""

    def __init__(self, text, offset):
        self.text = text
        self.offset = offset

    def __str__(self):
        return str(self.text.count("\n", 0, self.offset) + 1)


def read_netlist(path):
    """Flat gate netlist: ports {name: direction}, instances {name: (master, {pin: net})}"""
    with open_input(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    offset = 0
    instance_pattern = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    ended = False
    for statement in text.split(";"):
        start = offset
        offset += len(statement) + 1
        body = statement.strip()
        if not body:
            continue
        line = LazyLine(text, start + len(statement) - len(statement.lstrip()))
        if body.startswith("module "):
            continue
        if body == "endmodule":
            ended = True
            continue
        if ended:
            unparsed(path, line, body)
        declaration = re.match(r"^(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?(.+)$", body, re.S)
        if declaration:
            if declaration.group(1) != "wire":
                for name in declaration.group(3).split(","):
                    bits = declaration.group(2)
                    if bits:
                        high, low = map(int, re.findall(r"\d+", bits))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{net_name(name)}[{bit}]"] = declaration.group(1)
                    else:
                        ports[net_name(name)] = declaration.group(1)
            continue
        instance = instance_pattern.match(body)
        if not instance:
            unparsed(path, line, body)
        pins_text = instance.group(3)
        pins = {}
        for pin, net in pin_pattern.findall(pins_text):
            net = net.strip()
            if net.startswith("{"):
                if not net.endswith("}"):
                    unparsed(path, line, body)
                bits = net[1:-1].split(",")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            else:
                pins[pin] = net_name(net)
        if pin_pattern.sub("", pins_text).replace(",", "").strip():
            unparsed(path, line, body)
        name = net_name(instance.group(2))
        if name in instances:
            raise InputError(f"{path}:{line}: instance {name} twice")
        instances[name] = (instance.group(1), pins)
    if not ended:
        raise InputError(f"{path}: no endmodule")
    if not instances:
        raise InputError(f"{path}: no instances")
    return ports, instances


# Unit synthesis

def owner(source, paths):
    """Unit that holds a register, by the longest unit path in front of its name"""
    holders = [path for path in paths if path != "top" and source.startswith(path + ".")]
    return max(holders, key=len) if holders else "top"


def kind_areas(cells, masters):
    areas = dict.fromkeys(KINDS, 0.0)
    count = 0
    for master, (number, area) in cells.items():
        if master not in masters:
            if area == 0:
                continue
            raise InputError(f"cell {master} of a cell list has no LEF")
        if is_macro(masters[master]):
            continue
        areas[cell_kind(master)] += area
        count += number
    return count, areas


def unit_parent(path):
    return "top" if "." not in path else path.rsplit(".", 1)[0]


def unit_order(paths, parent="top"):
    """Units, each followed by those below it, and the top level last"""
    order = []
    for path in sorted(path for path in paths if path != "top" and unit_parent(path) == parent):
        order.append(path)
        order.extend(unit_order(paths, path))
    return order + ["top"] if parent == "top" else order


# RTL structs

def rtl_files():
    with open_input(ROOT / "design.json") as handle:
        return [ROOT / name for name in json.load(handle)["files"]]


def evaluate(expression, constants):
    expression = expression.replace("$clog2", "clog2").strip()
    if not re.fullmatch(r"[\w\s+\-*/()<>]+", expression):
        raise InputError(f"cannot evaluate {expression}")
    names = dict(constants)
    names["clog2"] = lambda value: max(0, (int(value) - 1).bit_length())
    try:
        return int(eval(expression, {"__builtins__": {}}, names))
    except (SyntaxError, NameError, TypeError) as problem:
        raise InputError(f"cannot evaluate {expression}: {problem}")


def struct_layouts(module):
    """Packed structs of a module and the package, {variable: [(member, width)]} for the module's
    registers declared with such a type, members from the most significant bit"""
    constants = {}
    structs = {}
    module_text = None
    texts = []
    for path in rtl_files():
        with open_input(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        if re.search(r"^\s*package\s", text, re.M):
            texts.insert(0, text)
        if re.search(rf"^\s*module\s+{module}\b", text, re.M):
            module_text = text
            texts.append(text)
    if module_text is None:
        raise InputError(f"no RTL file holds module {module}")
    for text in texts:
        for name, expression in re.findall(r"(?:localparam|parameter)\s+int\s+(\w+)\s*=\s*([^;,\n]+)", text):
            while expression.count(")") > expression.count("("):
                expression = expression[:expression.rindex(")")]
            constants[name] = evaluate(expression, constants)
        for body, name in re.findall(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", text, re.S):
            members = []
            for member in body.split(";"):
                member = member.strip()
                if not member:
                    continue
                found = re.fullmatch(r"(logic|\w+_t)\s*(?:\[(.+):(.+)\])?\s*(\w+)", member, re.S)
                if not found:
                    raise InputError(f"cannot read member '{member}' of struct {name}")
                if found.group(1) == "logic":
                    width = 1
                    if found.group(2):
                        width = evaluate(found.group(2), constants) - evaluate(found.group(3), constants) + 1
                else:
                    width = sum(item[1] for item in structs[found.group(1)])
                members.append((found.group(4), width))
            structs[name] = members
    variables = {}
    for type_name, variable in re.findall(r"^\s*(\w+_t)\s+(\w+)\s*;", module_text, re.M):
        if type_name in structs:
            variables[variable] = structs[type_name]
    return variables


def member_of(layout, bit):
    position = sum(width for _, width in layout)
    for name, width in layout:
        position -= width
        if bit >= position:
            return name
    raise InputError(f"bit {bit} lies outside its struct")


# Tables

def table(headers, rows, aligns=None):
    cells = [list(map(str, headers))] + [list(map(str, row)) for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{value:{align}{width}}" for value, align, width in zip(row, aligns, widths)).rstrip()
    out = [rule, line(cells[0]), rule]
    out += [line(row) for row in cells[1:]]
    out.append(rule)
    return "\n".join(out)


def area(value):
    return f"{value:,.1f}"


def delta(value):
    return f"{value:+,.1f}"


def count(value):
    return f"{value:,}"


def prose(text):
    return textwrap.fill(text.strip(), 100, break_on_hyphens=False) + "\n"


def number_word(value):
    words = "zero one two three four five six seven eight nine ten".split()
    return words[value] if value < len(words) else count(value)


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


# Layout stages

ADDED_KINDS = [
    ("clock tree buffers", re.compile(r"^(clkbuf_\S+|sram_clock_\d+|port_clock_\d+)$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^scan_en_port\d*$")),
    ("rebuilt logic", re.compile(r"^remap\d+$")),
    ("ECO replacement cells", re.compile(r"^\S+_eco_[ay]$")),
]
TIE_KIND = "tie cells, one for each load"


def added_kind(name, master):
    if base_name(master).startswith("TIE") and re.match(r"^\S+_\d+$", name):
        return TIE_KIND
    for kind, pattern in ADDED_KINDS:
        if pattern.match(name):
            return kind
    raise InputError(f"cannot tell which step added instance {name} ({master})")


def logic_cells(components, masters, path):
    """Components without SRAMs, taps and fill"""
    cells = {}
    for name, master in components.items():
        if master not in masters:
            raise InputError(f"{path}: master {master} of {name} has no LEF")
        if is_macro(masters[master]) or physical_only(masters[master]):
            continue
        cells[name] = master
    return cells


def total_area(cells, masters):
    return sum(masters[master]["area"] for master in cells.values())


def compare(before, after, masters):
    """Changes from one set of cells to the next: added by kind, removed, resized"""
    added = collections.defaultdict(lambda: [0, 0.0])
    for name in after.keys() - before.keys():
        entry = added[added_kind(name, after[name])]
        entry[0] += 1
        entry[1] += masters[after[name]]["area"]
    removed = [0, 0.0]
    for name in before.keys() - after.keys():
        removed[0] += 1
        removed[1] += masters[before[name]]["area"]
    resized = {"up": [0, 0.0], "down": [0, 0.0], "threshold": [0, 0.0]}
    for name in before.keys() & after.keys():
        if before[name] == after[name]:
            continue
        change = masters[after[name]]["area"] - masters[before[name]]["area"]
        entry = resized["up" if change > 1e-9 else "down" if change < -1e-9 else "threshold"]
        entry[0] += 1
        entry[1] += change
    return added, removed, resized


def stage_rows(title, before, after, masters, rows):
    added, removed, resized = compare(before, after, masters)
    for kind in [kind for kind, _ in ADDED_KINDS] + [TIE_KIND]:
        if kind in added:
            rows.append([f"{title}: {kind}", f"+{count(added[kind][0])}", delta(added[kind][1]), ""])
    if removed[0]:
        rows.append([f"{title}: cells removed", f"-{count(removed[0])}", delta(-removed[1]), ""])
    resize_count = sum(entry[0] for entry in resized.values())
    if resize_count:
        detail = ", ".join(f"{entry[0]:,} {name}" for name, entry in resized.items() if entry[0])
        rows.append([f"{title}: resized ({detail})", "", delta(sum(entry[1] for entry in resized.values())), ""])


# Hold buffers

def is_buffer(master):
    return re.match(r"^(BUF|HB)", base_name(master)) is not None


def hold_analysis(ports, instances, masters):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in masters:
            raise InputError(f"netlist master {master} has no LEF")
        for pin, net in pins.items():
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                raise InputError(f"pin {pin} of {master} is not in its LEF")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            elif direction == "INPUT":
                loads[net].append((name, pin))

    def output_net(name):
        master, pins = instances[name]
        return next(net for pin, net in pins.items() if masters[master]["pins"][pin] == "OUTPUT")

    holds = [name for name in instances if re.match(r"^hold\d+$", name)]

    # Ends of each hold buffer's chain of buffers
    ends = {}
    for hold in holds:
        found = set()
        pending = [output_net(hold)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if ports.get(net) == "output":
                found.add("port")
            for name, pin in loads[net]:
                master = instances[name][0]
                if is_buffer(master):
                    pending.append(output_net(name))
                elif base_name(master).startswith("SDFH"):
                    found.add("scan input" if pin == "SI" else "flop data input")
                elif is_macro(masters[master]):
                    found.add("SRAM input")
                else:
                    found.add("other logic")
        ends[hold] = found

    # Scan hops, back from each scan input through buffers and inverters. Repair has moved some scan
    # inputs onto the inverter that gives a flop's true output to its logic.
    # Spare flops are on no chain: their scan inputs are tied low until a fix uses them.
    flops = [name for name, (master, _) in instances.items()
             if base_name(master).startswith("SDFH") and not name.startswith("spare_")]

    def leaf(flop):
        net = instances[flop][1]["CLK"]
        return drivers[net][0] if net in drivers else f"port {net}"

    hops = []
    for flop in flops:
        net = instances[flop][1].get("SI")
        if net is None:
            raise InputError(f"scan flop {flop} has no SI")
        buffers = []
        source = None
        while True:
            if net in drivers:
                name, pin = drivers[net]
                master = instances[name][0]
                if is_buffer(master) or base_name(master).startswith("INV"):
                    buffers.append(name)
                    net = instances[name][1]["A"]
                    continue
                if not base_name(master).startswith("SDFH"):
                    raise InputError(f"the scan input of {flop} comes from {name} ({master})")
                source = name
            elif not net.startswith("scan_in["):
                raise InputError(f"the scan input of {flop} comes from the port or net {net}")
            break
        hops.append((source, flop, buffers))
    return holds, ends, hops, leaf


def hold_report(label, ports, instances, masters, out):
    holds, ends, hops, leaf = hold_analysis(ports, instances, masters)
    hold_area = {name: masters[instances[name][0]]["area"] for name in holds}

    on_hop = set()
    rows = collections.OrderedDict()
    for key in ("flop to flop, same leaf", "flop to flop, different leaves", "from a scan_in port"):
        rows[key] = [0, 0, 0, 0.0]
    for source, sink, buffers in hops:
        if source is None:
            key = "from a scan_in port"
        elif leaf(source) == leaf(sink):
            key = "flop to flop, same leaf"
        else:
            key = "flop to flop, different leaves"
        hop_holds = [name for name in buffers if name in hold_area]
        on_hop.update(hop_holds)
        entry = rows[key]
        entry[0] += 1
        entry[1] += bool(hop_holds)
        entry[2] += len(hop_holds)
        entry[3] += sum(hold_area[name] for name in hop_holds)

    by_end = collections.Counter()
    end_area = collections.Counter()
    for hold in holds:
        found = ends[hold]
        key = "scan input" if found == {"scan input"} else " and ".join(sorted(found)) if found else "no load"
        by_end[key] += 1
        end_area[key] += hold_area[hold]

    functional = [name for name in holds if name not in on_hop]
    shared = [name for name in on_hop if ends[name] != {"scan input"}]
    out.append(f"{label}\n{'~' * len(label)}\n")
    out.append(prose(f"The database holds {count(len(holds))} hold buffers ({area(sum(hold_area.values()))} um2). "
               f"{count(len(on_hop))} of them lie on a scan hop ({area(sum(hold_area[name] for name in on_hop))} um2) "
               f"and {count(len(functional))} are functional "
               f"({area(sum(hold_area[name] for name in functional))} um2). On a hop, "
               f"{count(len(shared))} {'buffer drives' if len(shared) == 1 else 'buffers drive'} another pin "
               f"besides a scan input.\n"))
    out.append(table(["Pins that a hold buffer's chain of buffers ends on", "Buffers", "Area um2"],
                     [[key, count(by_end[key]), area(end_area[key])] for key in sorted(by_end, key=lambda k: -by_end[k])]))
    out.append("")
    out.append(table(["Scan hops", "Hops", "With hold buffers", "Hold buffers", "Area um2"],
                     [[key] + [count(entry[0]), count(entry[1]), count(entry[2]), area(entry[3])]
                      for key, entry in rows.items()]
                     + [["all hops", count(sum(e[0] for e in rows.values())), count(sum(e[1] for e in rows.values())),
                         count(sum(e[2] for e in rows.values())), area(sum(e[3] for e in rows.values()))]]))
    out.append("")
    return {"holds": len(holds), "on_hop": len(on_hop), "functional": len(functional), "rows": rows}


# Report

def build_commit():
    result = subprocess.run(["git", "-C", str(ROOT), "log", "-1", "--format=%h"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise InputError("cannot read the commit of the working copy")
    return result.stdout.strip()


def field_pattern(source):
    return re.sub(r"\[\d+\]", "[*]", source)


def field_shape(indexes):
    width = len({item[-1] for item in indexes})
    entries = len({item[:-1] for item in indexes})
    return f"{entries} x {width}" if entries > 1 else count(width)


def account(args):
    lef_paths, scan_flop_map = kit_settings()
    masters = read_lefs(lef_paths)
    build = Path(args.build)
    unit_dir = Path(args.unit_dir)
    out = []

    # Flat synthesis
    flat_module, flat_cells = read_cells(build / "synth/cells.txt")
    flat_count, flat_kinds = kind_areas(flat_cells, masters)
    flat_total = sum(flat_kinds.values())
    macro_area = sum(entry[1] for master, entry in flat_cells.items() if is_macro(masters[master]))
    macro_count = sum(entry[0] for master, entry in flat_cells.items() if is_macro(masters[master]))
    flat_registers = read_registers(build / "synth/registers.tsv")
    _, synth_instances = read_netlist(build / "synth/kvu_engine.v")
    synth = {name: master for name, (master, _) in synth_instances.items() if not is_macro(masters[master])}
    synth_lef_area = total_area(synth, masters)
    if len(synth) != flat_count:
        raise InputError(f"the synthesized netlist has {len(synth)} cells, its cell list {flat_count}")
    kept = [row for row in flat_registers if row[1] == "kept"]
    for source, _, instance in kept:
        if instance not in synth:
            raise InputError(f"register {instance} of the register record is not in the netlist")

    # Units
    paths = args.units
    if "top" not in paths:
        raise InputError("the units must include top, the top level's own logic")
    units = {}
    for path in paths:
        module, cells = read_cells(unit_dir / path / "cells.txt")
        registers = read_registers(unit_dir / path / "registers.tsv")
        number, kinds = kind_areas(cells, masters)
        units[path] = {"module": module, "cells": cells, "count": number, "kinds": kinds,
                       "registers": sum(row[1] == "kept" for row in registers)}
    for path in paths:
        boxes = {master for master in units[path]["cells"] if master not in masters}
        children = {units[child]["module"] for child in paths if child != "top" and unit_parent(child) == path}
        if boxes != children:
            raise InputError(f"unit {path} has the black boxes {sorted(boxes)}, its units are {sorted(children)}")
    flat_by_unit = collections.Counter(owner(source, paths) for source, _, _ in kept)
    for path in flat_by_unit:
        if path not in units:
            raise InputError(f"registers of {path} in the flat netlist, but no unit run")

    commit = build_commit()
    out.append(f".. Generated by scripts/area_account.py from the build of commit {commit}; do not edit.\n")
    out.append("Area account\n============\n")
    out.append(prose(f"The synthesized netlist of ``{flat_module}`` holds {count(flat_count)} standard cells of "
               f"{area(flat_total)} um2 and {count(macro_count)} SRAMs of {area(macro_area)} um2. "
               f"{count(len(kept))} of the cells are registers. Areas are those of the Liberty files for "
               f"synthesis and of the LEF cells for the netlists and the layout, which agree "
               f"({area(synth_lef_area)} um2 by LEF for the same netlist). SRAMs are left out throughout, and so "
               f"are taps and fill in the layout.\n"))

    # By unit and kind
    out.append("By unit and kind\n----------------\n")
    out.append(prose("Each unit was synthesized alone with the settings of the full run (libraries, dont-use list, "
               "registers kept with their polarity, the clocks, margins and derates of the functional "
               "constraints), with the units below it as black boxes, so a parent's row holds only its own "
               "logic. Each port of a unit leaves 30% of the period to the far side. Flops are DFF and scan "
               "flop cells. Mux-type cells are the AND-OR and OR-AND cells (AO, AOI, OA, OAI) with at least "
               "two groups of two or more inputs, such as AO22, AO32, AO222, OA332 and OAI22. Buffers include "
               "the inverters. The clock gates (ICG) and AO21-like cells count as other logic. Areas are in "
               "um2.\n"))
    rows = []
    sums = dict.fromkeys(KINDS, 0.0)
    sum_count = 0
    sum_registers = 0
    unit_total = sum(sum(unit["kinds"].values()) for unit in units.values())
    order = unit_order(paths)
    if sorted(order) != sorted(paths):
        raise InputError(f"units without their parent unit: {sorted(set(paths) - set(order))}")
    def unit_row(label, module, group):
        kinds = {kind: sum(units[path]["kinds"][kind] for path in group) for kind in KINDS}
        total = sum(kinds.values())
        registers = f"{sum(units[path]['registers'] for path in group):,} / {sum(flat_by_unit[path] for path in group):,}"
        return ([label, module, count(sum(units[path]["count"] for path in group)), registers]
                + [area(kinds[kind]) for kind in KINDS] + [area(total), percent(total, unit_total)])

    for index, path in enumerate(order):
        unit = units[path]
        below = [child for child in order if child.startswith(path + ".")]
        rows.append(unit_row(f"{path} (own logic)" if below or path == "top" else path, unit["module"], [path]))
        for kind in KINDS:
            sums[kind] += unit["kinds"][kind]
        sum_count += unit["count"]
        sum_registers += unit["registers"]
        parent = path.split(".")[0]
        last = index + 1 == len(order) or not order[index + 1].startswith(parent + ".")
        if "." in path and last:
            rows.append(unit_row(f"{parent} in all", units[parent]["module"], [parent] + [child for child in order if child.startswith(parent + ".")]))
    rows.append(["sum of units", "", count(sum_count), f"{sum_registers:,} / {len(kept):,}"]
                + [area(sums[kind]) for kind in KINDS] + [area(unit_total), ""])
    rows.append(["flat synthesis", flat_module, count(flat_count), f"{len(kept):,}"]
                + [area(flat_kinds[kind]) for kind in KINDS] + [area(flat_total), ""])
    rows.append(["difference", "", f"{sum_count - flat_count:+,}", f"{sum_registers - len(kept):+,}"]
                + [delta(sums[kind] - flat_kinds[kind]) for kind in KINDS]
                + [delta(unit_total - flat_total), f"{100.0 * (unit_total - flat_total) / flat_total:+.2f}%"])
    out.append(table(["Unit", "Module", "Cells", "Registers alone / flat"]
                     + [KIND_TITLES[kind] for kind in KINDS] + ["Total", "Share"],
                     rows, ["<", "<"] + [">"] * 8))
    out.append("")
    flops_flat = flat_kinds["flops"]
    out.append(prose(f"The units add up to {area(unit_total)} um2, {delta(unit_total - flat_total)} um2 "
               f"({100.0 * (unit_total - flat_total) / flat_total:+.2f}%) against the flat run. A unit alone "
               f"keeps every register that drives one of its outputs, {sum_registers - len(kept):+,} in all, "
               f"which the flat run removes where nothing reads them, and the flat run also shares and "
               f"simplifies logic across the unit borders. Flops take {percent(flops_flat, flat_total)} of "
               f"the flat area, mux-type cells {percent(flat_kinds['mux'], flat_total)}, buffers and "
               f"inverters {percent(flat_kinds['buffer'], flat_total)} and other logic "
               f"{percent(flat_kinds['other'], flat_total)}.\n"))

    # Register fields
    out.append("Register fields\n---------------\n")
    fields = collections.defaultdict(list)
    field_flops = collections.defaultdict(list)
    field_area = collections.Counter()
    for source, _, instance in kept:
        pattern = field_pattern(source)
        fields[pattern].append(tuple(int(value) for value in re.findall(r"\[(\d+)\]", source)) or (0,))
        field_flops[pattern].append(instance)
        field_area[pattern] += masters[synth[instance]]["area"]
    flop_area = sum(field_area.values())
    top_fields = sorted(fields, key=lambda key: -len(fields[key]))[:args.fields]
    out.append(prose(f"The register names of the flat netlist give each flop's field. These {len(top_fields)} fields "
               f"of {len(fields)} hold {count(sum(len(fields[key]) for key in top_fields))} of the "
               f"{count(len(kept))} flops. A shape of entries x bits counts the distinct indexes in front of the "
               f"last one.\n"))
    out.append(table(["Field", "Bits", "Shape", "Area um2", "Share of flops"],
                     [[f"``{key}``", count(len(fields[key])), field_shape(fields[key]), area(field_area[key]),
                       percent(field_area[key], flop_area)] for key in top_fields]))
    out.append("")

    unit_flops = collections.Counter()
    for source, _, instance in kept:
        unit_flops[owner(source, paths)] += masters[synth[instance]]["area"]
    biggest = [path for path, _ in unit_flops.most_common(args.biggest)]
    out.append(prose(f"The {number_word(len(biggest))} units with the most flop area are broken down by field below. A field "
               f"of a packed struct is split into its members, which are read from the unit's RTL.\n"))
    for path in biggest:
        layouts = struct_layouts(units[path]["module"])
        unit_fields = sorted((key for key in fields if owner(key, paths) == path), key=lambda key: -len(fields[key]))
        shown = unit_fields[:args.unit_fields]
        rows = []
        for key in shown:
            short = key[len(path) + 1:]
            rows.append([f"``{short}``", count(len(fields[key])), field_shape(fields[key]), area(field_area[key])])
            variable = re.sub(r"\[\*\]", "", short.rsplit(".", 1)[-1])
            if variable not in layouts:
                continue
            members = collections.defaultdict(lambda: [0, 0.0])
            for indexes, flop in zip(fields[key], field_flops[key]):
                entry = members[member_of(layouts[variable], indexes[-1])]
                entry[0] += 1
                entry[1] += masters[synth[flop]]["area"]
            entries = len({item[:-1] for item in fields[key]})
            for name, _ in layouts[variable]:
                if name in members:
                    bits, value = members[name]
                    shape = f"{entries} x {bits // entries}" if entries > 1 else count(bits)
                    rows.append([f"``{variable}.{name}``", count(bits), shape, area(value)])
        rest = unit_fields[len(shown):]
        if rest:
            rows.append([f"{len(rest)} other fields", count(sum(len(fields[key]) for key in rest)), "",
                         area(sum(field_area[key] for key in rest))])
        rows.append(["all flops", count(sum(len(fields[key]) for key in unit_fields)), "", area(unit_flops[path])])
        out.append(f"``{path}`` ({units[path]['module']}):\n")
        out.append(table(["Field", "Bits", "Shape", "Area um2"], rows))
        out.append("")

    # Layout
    floorplan = logic_cells(read_def_components(build / "flow/floorplan.def"), masters, "floorplan.def")
    place = logic_cells(read_def_components(build / "flow/place.def"), masters, "place.def")
    final_components = read_def_components(build / "flow/final.def")
    final = logic_cells(final_components, masters, "final.def")
    eco_components = read_def_components(build / "eco/final.def")
    eco = logic_cells(eco_components, masters, "eco/final.def")
    final_ports, final_instances = read_netlist(build / "flow/kvu_engine.v")
    eco_ports, eco_instances = read_netlist(build / "eco/kvu_engine.v")
    for label, cells, instances in (("flow", final, final_instances), ("eco", eco, eco_instances)):
        netlist_cells = {name: master for name, (master, _) in instances.items() if not is_macro(masters[master])}
        if netlist_cells != cells:
            raise InputError(f"build/{label}/kvu_engine.v and build/{label}/final.def hold different cells")

    swapped = {}
    for name, master in synth.items():
        if cell_kind(master) == "flops":
            found = re.match(r"^(\w+?)_ASAP7_75t_(L|R|SL)$", master)
            if not found or found.group(1) not in scan_flop_map:
                raise InputError(f"flop {name} ({master}) has no scan twin")
            master = f"{scan_flop_map[found.group(1)]}_ASAP7_75t_{found.group(2)}"
            if master not in masters:
                raise InputError(f"scan twin {master} has no LEF")
        swapped[name] = master
    physical = collections.Counter()
    for name, master in final_components.items():
        if physical_only(masters[master]):
            physical["tap" if "WELLTAP" in masters[master]["class"] else "fill"] += 1

    out.append("What the layout adds\n--------------------\n")
    out.append(prose("Each step is counted from the cells of the database after it, by the names that the flow "
               "gives new instances and by the masters of instances that keep their name. The floorplan, "
               "placement and final DEFs are read, and the scan swap is reckoned from the synthesized flops "
               "and their scan twins. The clock tree stage and routing have no DEF of their own, so their "
               "changes are told apart by name: ``clkbuf_``, ``sram_clock_`` and ``port_clock_`` for the "
               "clock tree, ``hold`` for hold buffers, and ``rebuffer``, ``load_slew`` and ``remap`` for the "
               "repair after the tree and on global routes. Resizing counts an instance whose master changed, "
               "up or down in area or in threshold alone.\n"))
    rows = [["synthesized netlist", count(len(synth)), "", area(synth_lef_area)]]
    if floorplan != synth:
        raise InputError("the floorplan's cells differ from the synthesized netlist")
    rows.append(["floorplan (taps left out)", count(len(floorplan)), delta(0.0), area(total_area(floorplan, masters))])
    swap_delta = total_area(swapped, masters) - synth_lef_area
    rows.append([f"scan swap: {count(sum(cell_kind(m) == 'flops' for m in synth.values()))} flops to their scan twins",
                 "", delta(swap_delta), area(total_area(swapped, masters))])
    stage_rows("placement", swapped, place, masters, rows)
    rows.append(["after placement", count(len(place)), "", area(total_area(place, masters))])
    stage_rows("tree and routing", place, final, masters, rows)
    frozen_total = total_area(final, masters)
    rows.append(["frozen database", count(len(final)), "", area(frozen_total)])
    stage_rows("ECO", final, eco, masters, rows)
    eco_total = total_area(eco, masters)
    rows.append(["ECO database", count(len(eco)), "", area(eco_total)])
    out.append(table(["Step", "Cells", "Change um2", "Area um2"], rows))
    out.append("")
    checks = []
    for label, components, cells, report in (("frozen", final_components, final, build / "flow/reports/final_area.txt"),
                                             ("ECO", eco_components, eco, build / "eco/reports/eco_area.txt")):
        with open_input(report) as handle:
            found = re.match(r"^Design area ([\d.]+) um\^2 ", handle.readline())
        if not found:
            raise InputError(f"{report}: no design area on its first line")
        others = sum(masters[master]["area"] for master in components.values()
                     if is_macro(masters[master]) or "WELLTAP" in masters[master]["class"])
        reckoned = total_area(cells, masters) + others
        if abs(reckoned - float(found.group(1))) > 1.0:
            raise InputError(f"{report} gives {found.group(1)} um2, the {label} cells, SRAMs and taps {reckoned:.1f}")
        checks.append(f"{count(round(float(found.group(1))))} um2 for the {label} database")
    out.append(prose(f"The frozen database holds {count(physical['tap'])} taps and {count(physical['fill'])} fill cells "
               f"beside these, which are not counted. With the SRAMs and taps by their LEF outlines, the totals "
               f"agree with the design area that the flow reports ({' and '.join(checks)}).\n"))

    # By kind against synthesis
    out.append("By kind, against the synthesized netlist\n~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~\n")
    out.append(prose("Here each database is compared with the synthesized netlist directly. The flops count at "
               "their scan twins, and a synthesized cell counts as resized when its master differs from the "
               "twin or from the synthesized one.\n"))
    columns = []
    for cells in (final, eco):
        added, removed, resized = compare(swapped, cells, masters)
        column = collections.OrderedDict()
        column["synthesized cells, synthesized masters"] = (len(synth), synth_lef_area)
        column["scan swap"] = (None, swap_delta)
        column["synthesized cells removed"] = (-removed[0], -removed[1])
        for name, entry in resized.items():
            column[f"resized, {name}"] = (entry[0], entry[1])
        for kind in [kind for kind, _ in ADDED_KINDS] + [TIE_KIND]:
            column[kind] = tuple(added.get(kind, (0, 0.0)))
        column["total"] = (len(cells), total_area(cells, masters))
        columns.append(column)
    rows = []
    for key in columns[0]:
        row = [key]
        for column in columns:
            number, value = column[key]
            row += ["" if number is None else count(number), area(value) if key.startswith(("synthesized cells,", "total")) else delta(value)]
        rows.append(row)
    rows.append(["growth over synthesis", "", delta(frozen_total - synth_lef_area), "", delta(eco_total - synth_lef_area)])
    rows.append(["growth, share of synthesis", "", percent(frozen_total - synth_lef_area, synth_lef_area), "",
                 percent(eco_total - synth_lef_area, synth_lef_area)])
    out.append(table(["Kind", "Frozen cells", "Frozen um2", "ECO cells", "ECO um2"], rows))
    out.append("")

    # Hold buffers
    out.append("Hold buffers and scan hops\n--------------------------\n")
    out.append(prose("A hold buffer lies on a scan hop when it is among the buffers between a scan flop's scan input "
               "(SI) and the flop or port that drives it. A hop runs between two scan flops, or from a chain's "
               "scan_in port. The leaf of a flop is the cell that drives its clock net, a leaf buffer of the "
               "clock tree for nearly every flop. Each hold buffer is also counted by the pins that its chain "
               "of buffers ends on, as in *Scan chain order by clock arrival*.\n"))
    hold_report("Frozen database", final_ports, final_instances, masters, out)
    hold_report("ECO database", eco_ports, eco_instances, masters, out)
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="build folder with synth/, flow/ and eco/")
    parser.add_argument("--unit-dir", required=True, help="folder of the unit synthesis runs")
    parser.add_argument("--units", nargs="+", required=True, help="unit paths, top among them")
    parser.add_argument("--output", required=True)
    parser.add_argument("--fields", type=int, default=16, help="register fields in the design table")
    parser.add_argument("--biggest", type=int, default=3, help="units broken down by field")
    parser.add_argument("--unit-fields", type=int, default=8, help="fields shown for each of them")
    args = parser.parse_args()
    try:
        text = account(args)
    except (InputError, OSError, KeyError, ValueError) as problem:
        sys.exit(f"area_account: FAIL {problem}")
    Path(args.output).write_text(text)
    print(f"area_account: wrote {args.output}")


if __name__ == "__main__":
    main()
