#!/usr/bin/env python3
# Power of sign-off runs by group of instances, from each run's power/instances.tsv

import argparse
import collections
import csv
import pathlib
import re
import sys

GROUPS = ["clock leaf buffers", "clock trunk buffers", "clock gates", "SRAM clock buffers",
          "port clock buffers", "flops", "hold buffers", "spares", "SRAMs", "other logic"]


def group(name, master):
    if name.startswith("spare_"):
        return "spares"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    if "clkbuf_leaf" in name:
        return "clock leaf buffers"
    if "clkbuf" in name:
        return "clock trunk buffers"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith("sram_clock"):
        return "SRAM clock buffers"
    if name.startswith("port_clock"):
        return "port clock buffers"
    if master.startswith("SDFH"):
        return "flops"
    if master.startswith("fakeram"):
        return "SRAMs"
    return "other logic"


def read_run(folder):
    path = pathlib.Path(folder) / "power" / "instances.tsv"
    if not path.is_file():
        sys.exit(f"power_groups: {path} is missing")
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_groups: {path}: unexpected header")
        for row in reader:
            entry = sums[group(row["instance"], row["cell"])]
            entry[0] += 1
            for index, key in enumerate(["internal_w", "switching_w", "leakage_w"], 1):
                entry[index] += float(row[key]) * 1e3
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run")
    arguments = parser.parse_args()
    runs = [(item.split("=", 1)[0], read_run(item.split("=", 1)[1])) for item in arguments.runs]
    print("Group, mW (internal + switching + leakage)".ljust(28) + "".join(label.rjust(16) for label, _ in runs))
    for name in GROUPS + ["total"]:
        cells = []
        for _, sums in runs:
            values = [sum(entry[index] for entry in sums.values()) for index in range(4)] if name == "total" else sums.get(name, [0, 0.0, 0.0, 0.0])
            cells.append(f"{values[1] + values[2] + values[3]:.3f}".rjust(16))
        print(name.ljust(28) + "".join(cells))
    print("switching only".ljust(28) + "".join(f"{sum(entry[2] for entry in sums.values()):.3f}".rjust(16) for _, sums in runs))


if __name__ == "__main__":
    main()
