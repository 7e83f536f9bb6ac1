#!/usr/bin/env python3
# Placement picture of kvu_engine with the standard cells coloured by unit

import argparse
import collections
import fnmatch
import io
import os
import re
import sys

import numpy
import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as pyplot
from matplotlib.patches import Rectangle
from PIL import Image

UNITS = [
    ("Hash", "#4e79a7", ["u_front.u_hash."]),
    ("Bucket cache, slot select", "#f28e2b", ["u_lookup.u_cache.", "u_lookup.u_select."]),
    ("In-flight table", "#e15759", ["u_lookup.u_table."]),
    ("Retry queue", "#76b7b2", ["u_lookup.u_retry."]),
    ("Persist queue", "#59a14f", ["u_lookup.u_persist."]),
    ("Log writer, value staging", "#edc948", ["u_front.u_log.", "u_front.u_staging."]),
    ("AXI master", "#b07aa1", ["u_front.u_axi."]),
    ("Ingress, completion", "#ff9da7", ["u_front.u_ingress.", "u_front.u_cpl."]),
    ("Configuration ring, core", "#9c755f", ["u_ring.", "u_front.u_config."]),
    ("Arbiter, fill, key check, commit", "#bcbd22",
     ["u_lookup.u_arbiter.", "u_lookup.u_fill.", "u_lookup.u_keycheck.", "u_lookup.u_commit.", "u_lookup."]),
]
NEUTRAL_NAME = "Clock tree, scan enable, resets"
NEUTRAL_COLOUR = "#a0a0a0"
MACRO_COLOUR = "#f4f4f4"
KEEPOUT_COLOUR = "#8b1a1a"
PIN_COLOUR = "#1a1a1a"
PORT_UNITS = [("req_", "Ingress, completion"), ("cpl_", "Ingress, completion"),
              ("m_axi_", "AXI master"), ("ring_", "Configuration ring, core")]
SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# The kit's cell LEFs give no pin directions, so outputs are known by name.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "SN", "CON", "H", "L"}
CLOCK_PINS = {"CLK", "clk"}
TEST_PINS = {"SI", "SE"}

CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
SIDES = ("west", "east", "south", "north")
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# 900 pixels wide, each shade bin three rows tall
DPI = 100
BIN = 0.81


def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "block": False, "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def def_items(lines):
    """Yields the statements of a DEF section, each as one list of words up to its ';'."""
    words = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        words.extend(stripped.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path):
    design = {"name": None, "components": {}, "pins": {}, "blockages": [], "nets": [], "die": None, "dbu": None}
    declared = {}
    ended = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            section = words[0]
            if section in ("COMPONENTS", "PINS", "NETS"):
                declared[section] = int(words[1])
            if section == "DESIGN":
                design["name"] = words[1]
            elif section == "UNITS":
                design["dbu"] = float(words[3])
            elif section == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif section == "COMPONENTS":
                for item in def_items(source):
                    read_component(item, design["components"])
            elif section == "PINS":
                for item in def_items(source):
                    read_pin(item, design["pins"])
            elif section == "BLOCKAGES":
                for item in def_items(source):
                    read_blockage(item, design["blockages"])
            elif section == "NETS":
                read_nets(source, design["nets"])
            elif section == "END" and words[1:] == ["DESIGN"]:
                ended = True

    # A cut or damaged file must not give a picture.
    if not ended:
        sys.exit(f"{path}: no END DESIGN")
    if design["dbu"] is None or design["die"] is None:
        sys.exit(f"{path}: no UNITS or DIEAREA line")
    found = {"COMPONENTS": len(design["components"]), "PINS": len(design["pins"]), "NETS": len(design["nets"])}
    for section, count in found.items():
        if declared.get(section) != count:
            sys.exit(f"{path}: {section} declares {declared.get(section)}, read {count}")
    return design


def read_component(words, components):
    name, master = words[1], words[2]
    for status in ("PLACED", "FIXED", "FIRM", "COVER"):
        if status in words:
            at = words.index(status)
            components[name] = (master, float(words[at + 2]), float(words[at + 3]), words[at + 5])
            return
    sys.exit(f"component {name} is not placed")


def read_pin(words, pins):
    name = words[1]
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            pins[name] = (direction, float(words[at + 2]), float(words[at + 3]))
            return


def read_blockage(words, blockages):
    # Soft placement blockages only steer the global placement and are not drawn
    if "SOFT" in words:
        return
    kind = words[2] if words[1] == "LAYER" else words[1]
    at = words.index("RECT")
    box = [float(words[at + index]) for index in (2, 3, 6, 7)]
    blockages.append((kind, box))


def read_nets(source, nets):
    # Only the connections before a net's first '+' are read; the wiring after it is skipped.
    current = None
    connecting = False
    for line in source:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            words = stripped.split()
            current = {"name": words[1], "pins": [], "clock": False}
            nets.append(current)
            connecting = True
            words = words[2:]
        elif connecting:
            words = stripped.split()
        else:
            if current is not None and "USE CLOCK" in stripped:
                current["clock"] = True
            continue
        for index, word in enumerate(words):
            if word == "(":
                current["pins"].append((words[index + 1], words[index + 2]))
            elif word in ("+", ";"):
                connecting = False
                rest = " ".join(words[index:])
                if "USE CLOCK" in rest:
                    current["clock"] = True
                break


def plain(name):
    return name.replace("\\", "")


def unit_of_name(name):
    text = plain(name)
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(text.startswith(prefix) for prefix in prefixes):
            return index
    return None


def unit_of_port(name):
    for prefix, unit_name in PORT_UNITS:
        if name.startswith(prefix):
            return [entry[0] for entry in UNITS].index(unit_name)
    return None


def majority(votes):
    counts = collections.Counter(votes)
    best = max(counts.values())
    return min(unit for unit, count in counts.items() if count == best)


def attribute(design, masters):
    """Unit of every placed cell: by its name, else through the nets to the registers it drives."""
    components = design["components"]
    unit = {}
    named = set()
    top_level = set()
    for name, (master, *_) in components.items():
        index = unit_of_name(name)
        if index is not None:
            unit[name] = index
            named.add(name)
        elif plain(name).startswith("u_"):
            top_level.add(name)

    # Drivers and loads of every net
    drives = collections.defaultdict(list)
    loads_of_net = []
    driver_of_net = []
    inputs_of = collections.defaultdict(list)
    for number, net in enumerate(design["nets"]):
        driver = None
        loads = []
        for instance, pin in net["pins"]:
            if instance == "PIN":
                direction = design["pins"].get(pin, ("INPUT",))[0]
                if direction == "INPUT":
                    driver = ("PIN", pin)
                else:
                    loads.append(("PIN", pin))
                continue
            master = components[instance][0]
            description = masters[master]
            is_output = pin in description["outputs"] if description["block"] else pin in OUTPUT_PINS
            if is_output:
                driver = (instance, pin)
            else:
                loads.append((instance, pin))
                inputs_of[instance].append((number, pin))
        driver_of_net.append(driver)
        loads_of_net.append(loads)
        if driver is not None and driver[0] != "PIN":
            drives[driver[0]].append(number)
    undriven = sum(1 for number, loads in enumerate(loads_of_net) if loads and driver_of_net[number] is None)
    if undriven > len(loads_of_net) // 100:
        sys.exit(f"{undriven} nets have loads but no driver: pin directions not understood")

    # Clock tree: unnamed cells whose loads are clock pins or other clock tree cells
    clock = set()
    changed = True
    while changed:
        changed = False
        for instance, nets in drives.items():
            if instance in unit or instance in clock:
                continue
            loads = [load for number in nets for load in loads_of_net[number]]
            if loads and all(load[0] != "PIN" and (load[1] in CLOCK_PINS or load[0] in clock) for load in loads) \
                    or any(design["nets"][number]["clock"] for number in nets):
                clock.add(instance)
                changed = True

    def functional(number, pin):
        return not design["nets"][number]["clock"] and pin not in CLOCK_PINS and pin not in TEST_PINS

    open_cells = sorted(name for name in components
                        if name not in unit and name not in clock and name not in top_level)

    # Backward: the unit most of a cell's nearest labelled loads belong to
    while open_cells:
        found = {}
        for instance in open_cells:
            votes = []
            for number in drives.get(instance, []):
                for load, pin in loads_of_net[number]:
                    if load == "PIN":
                        port_unit = unit_of_port(pin)
                        if port_unit is not None:
                            votes.append(port_unit)
                    elif load in unit and functional(number, pin):
                        votes.append(unit[load])
            if votes:
                found[instance] = majority(votes)
        if not found:
            break
        unit.update(found)
        open_cells = [instance for instance in open_cells if instance not in found]

    # Forward, for cells that feed no register of a unit (scan paths, output ports)
    while open_cells:
        found = {}
        for instance in open_cells:
            votes = []
            for number, pin in inputs_of.get(instance, []):
                if not functional(number, pin):
                    continue
                driver = driver_of_net[number]
                if driver is None:
                    continue
                if driver[0] == "PIN":
                    port_unit = unit_of_port(driver[1])
                    if port_unit is not None:
                        votes.append(port_unit)
                elif driver[0] in unit:
                    votes.append(unit[driver[0]])
            if votes:
                found[instance] = majority(votes)
        if not found:
            break
        unit.update(found)
        open_cells = [instance for instance in open_cells if instance not in found]

    return unit, named


def placed_box(design, masters, name):
    master, x, y, orientation = design["components"][name]
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return x / dbu, y / dbu, width, height


def short_macro_name(name):
    # Indexed instances stand alone; others keep their parent.
    parts = [part for part in plain(name).split(".") if part not in ("u_macro", "u_sram")]
    last = parts[-1]
    if last.startswith("g_") or not re.search(r"\d", last):
        return parts[-2:]
    return [last]


def pin_side(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(SIDES, key=lambda side: distances[side])


def pin_patterns(settings_path):
    """Pin name patterns of each side, as flow/settings.tcl gives them."""
    patterns = {}
    if not os.path.exists(settings_path):
        return patterns
    with open(settings_path) as settings:
        for line in settings:
            match = re.match(r"\s*set\s+(west|east|south|north)_pins\s+\{([^}]*)\}", line)
            if match:
                patterns[match.group(1)] = match.group(2).split()
    return patterns


def side_label(names, patterns):
    used = [pattern for pattern in patterns if any(fnmatch.fnmatchcase(name, pattern) for name in names)]
    others = sorted(name for name in names if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    return ", ".join(used + others[:3] + (["..."] if len(others) > 3 else []))


def density_image(design, masters, cells, unit, die, step):
    """Per bin of step by step um: the unit that fills most of it, and how full it is."""
    columns = int(numpy.ceil((die[2] - die[0]) / step))
    rows = int(numpy.ceil((die[3] - die[1]) / step))
    count = len(UNITS) + 1
    filled = numpy.zeros((count, rows, columns))
    xs, ys, labels = [], [], []
    for name in cells:
        x, y, width, height = placed_box(design, masters, name)
        across = max(1, int(round(width / SITE_WIDTH)))
        up = max(1, int(round(height / ROW_HEIGHT)))
        grid_x = x + (numpy.arange(across) + 0.5) * width / across
        grid_y = y + (numpy.arange(up) + 0.5) * height / up
        px, py = numpy.meshgrid(grid_x, grid_y)
        xs.append(px.ravel())
        ys.append(py.ravel())
        labels.append(numpy.full(px.size, unit.get(name, len(UNITS))))
    xs = numpy.concatenate(xs)
    ys = numpy.concatenate(ys)
    labels = numpy.concatenate(labels)
    bin_x = numpy.clip(((xs - die[0]) / step).astype(int), 0, columns - 1)
    bin_y = numpy.clip(((ys - die[1]) / step).astype(int), 0, rows - 1)
    numpy.add.at(filled, (labels, bin_y, bin_x), 1.0)
    capacity = (step / SITE_WIDTH) * (step / ROW_HEIGHT)
    return filled.argmax(axis=0), filled.sum(axis=0) / capacity


def colour_array(hex_colour):
    return numpy.array([int(hex_colour[index:index + 2], 16) / 255.0 for index in (1, 3, 5)])


def key_patch(axes, x, y, **style):
    axes.add_patch(Rectangle((x, y - 0.07), 0.022, 0.14, **style))


def draw(design, masters, unit, named, output, title, settings_path):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    components = design["components"]
    cells = sorted(name for name, (master, *_) in components.items()
                   if not masters[master]["block"] and not SKIPPED_MASTERS.match(master))
    macros = sorted(name for name, (master, *_) in components.items() if masters[master]["block"])

    pyplot.rcParams.update({
        "font.family": "DejaVu Sans", "font.size": 10, "axes.linewidth": 0.8,
        "hatch.linewidth": 0.8, "savefig.facecolor": "white", "path.simplify": False,
    })
    figure = pyplot.figure(figsize=(9.0, 7.6), dpi=DPI)
    die_axes = figure.add_axes([0.0, 0.215, 1.0, 0.745])
    key_axes = figure.add_axes([0.03, 0.005, 0.95, 0.205])
    key_axes.set_axis_off()
    figure.text(0.03, 0.985, title, fontsize=11, va="top")

    # Cells
    owner, fullness = density_image(design, masters, cells, unit, die, BIN)
    palette = numpy.array([colour_array(colour) for _, colour, _ in UNITS] + [colour_array(NEUTRAL_COLOUR)])
    strength = numpy.clip(fullness / 0.55, 0.0, 1.0)[..., None]
    picture = 1.0 - strength * (1.0 - palette[owner])
    die_axes.imshow(picture, origin="lower", extent=(die[0], die[2], die[1], die[3]),
                    interpolation="antialiased", zorder=1)

    # Keep-out
    for kind, box in design["blockages"]:
        if kind != "PLACEMENT":
            continue
        x0, y0, x1, y1 = (value / dbu for value in box)
        layers = sorted({other_kind for other_kind, other in design["blockages"]
                         if other_kind != "PLACEMENT" and other == box},
                        key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
        die_axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor="white", edgecolor=KEEPOUT_COLOUR,
                                     hatch="///", linewidth=1.2, zorder=3))
        text = "keep-out"
        if layers:
            text += f"\n{layers[0]}–{layers[-1]} blocked" if len(layers) > 1 else f"\n{layers[0]} blocked"
        die_axes.text((x0 + x1) / 2, (y0 + y1) / 2, text, ha="center", va="center", fontsize=9,
                      color=KEEPOUT_COLOUR, zorder=4, linespacing=1.2,
                      bbox={"facecolor": "white", "edgecolor": "none", "pad": 2.0})

    # SRAMs
    for name in macros:
        x, y, macro_width, macro_height = placed_box(design, masters, name)
        die_axes.add_patch(Rectangle((x, y), macro_width, macro_height, facecolor=MACRO_COLOUR,
                                     edgecolor="black", linewidth=0.9, zorder=3))
        upright = macro_height > macro_width
        size = 8.5 if min(macro_width, macro_height) > 12.0 else 7.0
        label = "\n".join(short_macro_name(name) + [components[name][0]])
        die_axes.text(x + macro_width / 2, y + macro_height / 2, label, ha="center", va="center",
                      rotation=90 if upright else 0, fontsize=size, linespacing=1.1, zorder=4)

    # Pins
    patterns = pin_patterns(settings_path)
    by_side = collections.defaultdict(list)
    for name, (_, x, y) in sorted(design["pins"].items()):
        by_side[pin_side(x / dbu, y / dbu, die)].append((name, x / dbu, y / dbu))
    tick = 0.012 * width
    gap = 1.8 * tick
    for side in SIDES:
        pins = by_side.get(side)
        if not pins:
            continue
        for _, x, y in pins:
            if side == "west":
                line = ([die[0] - tick, die[0]], [y, y])
            elif side == "east":
                line = ([die[2], die[2] + tick], [y, y])
            elif side == "south":
                line = ([x, x], [die[1] - tick, die[1]])
            else:
                line = ([x, x], [die[3], die[3] + tick])
            die_axes.plot(*line, color=PIN_COLOUR, linewidth=0.6, solid_capstyle="butt", zorder=5)
        label = f"{side_label([name for name, _, _ in pins], patterns.get(side, []))}  ({len(pins)} pins)"
        low_x, high_x = min(x for _, x, _ in pins), max(x for _, x, _ in pins)
        low_y, high_y = min(y for _, _, y in pins), max(y for _, _, y in pins)
        if side == "west":
            die_axes.text(die[0] - gap, (low_y + high_y) / 2, label, rotation=90, ha="right", va="center",
                          fontsize=9.5)
        elif side == "east":
            die_axes.text(die[2] + gap, (low_y + high_y) / 2, label, rotation=270, ha="left", va="center",
                          fontsize=9.5)
        elif side == "south":
            die_axes.text((low_x + high_x) / 2, die[1] - gap, label, ha="center", va="top", fontsize=9.5)
        else:
            die_axes.text((low_x + high_x) / 2, die[3] + gap, label, ha="center", va="bottom", fontsize=9.5)

    die_axes.add_patch(Rectangle((die[0], die[1]), width, height, facecolor="none",
                                 edgecolor="black", linewidth=1.0, zorder=6))
    die_axes.set_xlim(die[0] - 0.055 * width, die[2] + 0.055 * width)
    die_axes.set_ylim(die[1] - 0.075 * height, die[3] + 0.02 * height)
    die_axes.set_aspect("equal")
    die_axes.set_axis_off()

    # Key, in columns as wide as their longest line
    counts = collections.Counter(unit.get(name, len(UNITS)) for name in cells)
    entries = [(name, colour, counts[index]) for index, (name, colour, _) in enumerate(UNITS)]
    entries.append((NEUTRAL_NAME, NEUTRAL_COLOUR, counts[len(UNITS)]))
    key_axes.set_xlim(0, 1)
    key_axes.set_ylim(0, 1)

    def unit_symbol(colour):
        return lambda x, y: key_patch(key_axes, x, y, facecolor=colour, edgecolor="none")

    def pin_symbol(x, y):
        for offset in (0.004, 0.011, 0.018):
            key_axes.plot([x + offset, x + offset], [y - 0.07, y + 0.07], color=PIN_COLOUR, linewidth=0.8)

    rows = [(unit_symbol(colour), name, f"{count:,}") for name, colour, count in entries]
    rows += [
        (lambda x, y: key_patch(key_axes, x, y, facecolor=MACRO_COLOUR, edgecolor="black", linewidth=0.9),
         "SRAM: instance, master", ""),
        (lambda x, y: key_patch(key_axes, x, y, facecolor="white", edgecolor=KEEPOUT_COLOUR, hatch="///",
                                linewidth=1.0), "keep-out", ""),
        (pin_symbol, "pins", ""),
    ]
    heights = [0.93 - 0.165 * row for row in range(5)]
    renderer = figure.canvas.get_renderer()
    axes_width = key_axes.get_window_extent(renderer).width
    columns = []
    for first in range(0, len(rows), 5):
        column = []
        for (symbol, name, count), y in zip(rows[first:first + 5], heights):
            name_text = key_axes.text(0, y, name, fontsize=9, va="center")
            count_text = key_axes.text(0, y, count, fontsize=9, va="center", ha="right")
            column.append((symbol, y, name_text, count_text))
        columns.append(column)

    def widest(texts):
        return max(text.get_window_extent(renderer).width for text in texts) / axes_width

    symbol_width, count_gap = 0.03, 0.015
    layouts = []
    for column in columns:
        name_width = widest([name_text for _, _, name_text, _ in column])
        count_width = widest([count_text for _, _, _, count_text in column])
        layouts.append((name_width, count_width, symbol_width + name_width + count_gap + count_width))
    spacing = (1.0 - sum(width for _, _, width in layouts)) / max(1, len(columns) - 1)
    x = 0.0
    for column, (name_width, count_width, width) in zip(columns, layouts):
        for symbol, y, name_text, count_text in column:
            symbol(x, y)
            name_text.set_x(x + symbol_width)
            count_text.set_x(x + symbol_width + name_width + count_gap + count_width)
        x += width + spacing

    by_name = sum(1 for name in cells if name in named)
    key_axes.text(0.0, 0.0,
                  f"Standard cells by unit, {len(cells):,} in all without fill, tap and decap cells. "
                  f"{by_name:,} carry their unit in their name. The other logic and\n"
                  "the repair and hold buffers take the unit of the registers they drive, else of their drivers. "
                  f"Shade shows how full each {BIN:g} µm square is.",
                  fontsize=7.6, va="bottom", color="#303030", linespacing=1.3)

    # A palette of 256 colours keeps the file near a third of its size, with no visible change.
    rendered = io.BytesIO()
    figure.savefig(rendered, format="png", dpi=DPI)
    pyplot.close(figure)
    rendered.seek(0)
    image = Image.open(rendered).convert("RGB")
    image = image.quantize(colors=256, method=Image.Quantize.MEDIANCUT, dither=Image.Dither.NONE)
    image.save(output, optimize=True)
    return entries, by_name, by_side


def main():
    parser = argparse.ArgumentParser(description="Placement picture of kvu_engine, cells coloured by unit")
    parser.add_argument("def_file", nargs="?", default="build/flow/final.def")
    parser.add_argument("png_file", nargs="?", default="doc/images/kvu_engine_placed.png")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    masters = {}
    lef_dir = os.path.join(arguments.platform, "lef")
    for name in CELL_LEFS:
        path = os.path.join(lef_dir, name)
        if not os.path.exists(path):
            sys.exit(f"no cell LEF {path}")
        read_lef(path, masters)
    design = read_def(arguments.def_file)
    for master in sorted({master for master, *_ in design["components"].values()}):
        if master not in masters:
            path = os.path.join(lef_dir, master + ".lef")
            if not os.path.exists(path):
                sys.exit(f"no LEF for {master}")
            read_lef(path, masters)
        if masters[master]["size"] is None:
            sys.exit(f"{master} has no SIZE")

    unit, named = attribute(design, masters)
    die = [value / design["dbu"] for value in design["die"]]
    title = (f"{design['name']} placement from {os.path.basename(arguments.def_file)}, "
             f"die {die[2] - die[0]:.2f} × {die[3] - die[1]:.2f} µm")
    entries, by_name, by_side = draw(design, masters, unit, named, arguments.png_file, title, arguments.settings)
    for name, _, count in entries:
        print(f"{count:8d}  {name}")
    print(f"{by_name:8d}  cells named by their unit, the others attributed through their nets")
    for side in SIDES:
        pins = by_side.get(side, [])
        if pins:
            along = [y for _, _, y in pins] if side in ("west", "east") else [x for _, x, _ in pins]
            print(f"{len(pins):8d}  pins on the {side} edge, from {min(along):.2f} to {max(along):.2f} um")
    print(f"wrote {arguments.png_file}")


if __name__ == "__main__":
    main()
