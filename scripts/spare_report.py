#!/usr/bin/env python3
# Spare cell list and map of a DEF

import argparse
import collections
import csv
import os
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as pyplot
from matplotlib.patches import Rectangle

from check_spares import SPARE_NAME, ParseError, cell_box, read_def, read_lef, read_settings, row_boxes

MACRO_COLOUR = "#c8c8c8"
KEEPOUT_COLOUR = "#8b1a1a"
GRID_COLOUR = "#d0d8e8"
SPARE_COLOUR = "#e15759"
DPI = 100


def tie_of(name, component, design, masters):
    """The tie cell whose output holds the cell's inputs."""
    for pin, (direction, _) in sorted(masters[component[0]]["pins"].items()):
        if direction != "INPUT":
            continue
        for net in design["pin_nets"].get((name, pin), []):
            for instance, other in design["nets"][net]:
                master = design["components"].get(instance, ("",))[0]
                if master.startswith("TIE") and masters[master]["pins"][other][0] == "OUTPUT":
                    return instance
    return ""


def draw(design, masters, modules, core, side, output, title):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    pyplot.rcParams.update({"font.family": "DejaVu Sans", "font.size": 10, "axes.linewidth": 0.8,
                            "hatch.linewidth": 0.8, "savefig.facecolor": "white"})
    figure = pyplot.figure(figsize=(9.0, 9.0 * height / width + 0.9), dpi=DPI)
    axes = figure.add_axes([0.02, 0.06, 0.96, 0.86])
    figure.text(0.03, 0.985, title, fontsize=11, va="top")

    # Grid of squares over the core
    x = core[0]
    while x < core[2]:
        axes.plot([x / dbu] * 2, [core[1] / dbu, core[3] / dbu], color=GRID_COLOUR, linewidth=0.5, zorder=1)
        x += side
    y = core[1]
    while y < core[3]:
        axes.plot([core[0] / dbu, core[2] / dbu], [y / dbu] * 2, color=GRID_COLOUR, linewidth=0.5, zorder=1)
        y += side

    # SRAMs and keep-out
    for name, component in design["components"].items():
        if masters.get(component[0], {}).get("block"):
            x0, y0, x1, y1 = (value / dbu for value in cell_box(component, masters, dbu))
            axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor=MACRO_COLOUR, edgecolor="black",
                                     linewidth=0.8, zorder=2))
    for x0, y0, x1, y1 in design["hard_blockages"]:
        axes.add_patch(Rectangle((x0 / dbu, y0 / dbu), (x1 - x0) / dbu, (y1 - y0) / dbu, facecolor="white",
                                 edgecolor=KEEPOUT_COLOUR, hatch="///", linewidth=1.0, zorder=2))

    # Modules at the centre of their cells
    xs = [sum(x for x, _ in centres) / len(centres) for centres in modules.values()]
    ys = [sum(y for _, y in centres) / len(centres) for centres in modules.values()]
    axes.scatter(xs, ys, s=14, color=SPARE_COLOUR, edgecolors="black", linewidths=0.4, zorder=3)

    axes.add_patch(Rectangle((die[0], die[1]), width, height, facecolor="none", edgecolor="black",
                             linewidth=1.0, zorder=4))
    axes.set_xlim(die[0] - 0.01 * width, die[2] + 0.01 * width)
    axes.set_ylim(die[1] - 0.01 * height, die[3] + 0.01 * height)
    axes.set_aspect("equal")
    axes.set_axis_off()
    figure.text(0.03, 0.015, f"{len(modules)} spare modules (dots) on squares of {side / dbu:g} µm, "
                             "SRAMs in grey, the keep-out hatched.", fontsize=8.5, color="#303030")
    figure.savefig(output, dpi=DPI)
    pyplot.close(figure)


def main():
    parser = argparse.ArgumentParser(description="Spare cell list and map of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("png_file")
    parser.add_argument("--title")
    parser.add_argument("--settings", default="spares/flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    arguments = parser.parse_args()

    try:
        plan = read_settings(arguments.settings)
        lef_dir = os.path.join(arguments.platform, "lef")
        masters, sites = {}, {}
        read_lef(os.path.join(lef_dir, f"asap7sc7p5t_28_{plan['flavor']}_1x_220121a.lef"), masters, sites)
        design = read_def(arguments.def_file)
        for master in sorted({component[0] for component in design["components"].values()} - set(masters)):
            path = os.path.join(lef_dir, master + ".lef")
            if os.path.exists(path):
                read_lef(path, masters, sites)
        boxes = row_boxes(design, sites)
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"cannot read {arguments.def_file}: {error}")
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))

    # List
    dbu = design["dbu"]
    spares = sorted(name for name in design["components"] if SPARE_NAME.match(name))
    if not spares:
        sys.exit(f"no spare cells in {arguments.def_file}")
    modules = collections.defaultdict(list)
    with open(arguments.csv_file, "w", newline="") as listing:
        listing.write(f"# generated by scripts/spare_report.py from {os.path.basename(arguments.def_file)}\n")
        writer = csv.writer(listing, lineterminator="\n")
        writer.writerow(["instance", "master", "x_um", "y_um", "tie_cell"])
        for name in spares:
            component = design["components"][name]
            if component[2] is None or component[0] not in masters:
                sys.exit(f"{name} is unplaced or its master {component[0]} is in no LEF")
            writer.writerow([name, component[0], f"{component[2] / dbu:.3f}", f"{component[3] / dbu:.3f}",
                             tie_of(name, component, design, masters)])
            box = cell_box(component, masters, dbu)
            modules[SPARE_NAME.match(name).group(1)].append(((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu))

    side = round(plan["pitch"] * dbu)
    title = arguments.title or f"Spare modules of {os.path.basename(arguments.def_file)}"
    draw(design, masters, modules, core, side, arguments.png_file, title)
    print(f"{len(spares)} spare cells in {len(modules)} modules, wrote {arguments.csv_file} and {arguments.png_file}")


if __name__ == "__main__":
    main()
