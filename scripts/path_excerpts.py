#!/usr/bin/env python3
"""Worst paths of a sign-off run, cut from its timing reports.

python3 scripts/path_excerpts.py SIGNOFF_OUT > runs/FILE.txt
"""

import re
import sys
from pathlib import Path

PORT_GROUPS = [("req", "req_"), ("cpl", "cpl_"), ("m_axi", "m_axi_"), ("ring", "ring_")]


def paths(report):
    text = report.read_text()
    blocks = [b for b in re.split(r"\n(?=Startpoint: )", text) if b.startswith("Startpoint: ")]
    if not blocks:
        sys.exit(f"no path in {report}")
    return blocks


def short(block):
    """Header, the data path from the launch pin and the slack line"""
    lines = block.rstrip().splitlines()
    kept = []
    for line in lines:
        if re.search(r"[v^] (clkbuf_|sram_clock_|port_clock_)\S+/Y|[v^] (ring_)?clk \(in\)", line):
            continue
        if line.startswith(("Startpoint", "Endpoint", "Path Group", "Path Type")) or line.startswith("  ") and "(" in line[:14]:
            kept.append(line)
        elif re.search(r"[v^] \S+/\S+ \(\S+\)$", line) or re.search(r"[v^] \S+ \((in|out)\)", line):
            kept.append(line)
        elif re.search(r"data (arrival|required) time$|slack \(|library (setup|hold) time|clock uncertainty|output external delay|input external delay|max_delay|clock reconvergence", line):
            kept.append(line)
    return "\n".join(kept)


def worst(report, group, count):
    chosen = []
    for block in paths(report):
        found = re.search(r"^Path Group: (\S+)", block, re.M)
        if found and found.group(1) == group:
            chosen.append(block)
    if len(chosen) < count:
        sys.exit(f"{report}: {len(chosen)} paths of group {group}, wanted {count}")
    return chosen[:count]


def slacks(table, side):
    rows = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            rows.append((float(fields[4]), fields[2], fields[5], fields[6]))
    if not rows:
        sys.exit(f"no {side} slack in {table}")
    return rows


def main():
    out = Path(sys.argv[1])
    timing = out / "timing"
    print(f"# Worst paths of the sign-off run in {out.name}, cut by scripts/path_excerpts.py; times in ns")

    print("\n## Setup, func at SS: the three worst paths of clk\n")
    for block in worst(timing / "func/SS/setup.rpt", "clk", 3):
        print(short(block) + "\n")

    for mode, corner in (("func", "FF"), ("func", "SS"), ("shift", "FF")):
        print(f"\n## Hold, {mode} at {corner}: the worst path of clk\n")
        print(short(worst(timing / f"{mode}/{corner}/hold.rpt", "clk", 1)[0]) + "\n")

    print("\n## Port groups, func: the worst setup (SS) and hold (FF) endpoint of each\n")
    print(f"{'group':6} {'check':6} {'slack':>8}  endpoint <- startpoint")
    for side, corner in (("max", "SS"), ("min", "FF")):
        rows = slacks(timing / f"func/{corner}/sta.tsv", side)
        for name, prefix in PORT_GROUPS:
            mine = [r for r in rows if r[2].startswith(prefix) or r[3].startswith(prefix)]
            if not mine:
                sys.exit(f"no {side} path of port group {name} in func/{corner}")
            slack, check, end, start = min(mine)
            label = "setup" if side == "max" else "hold"
            print(f"{name:6} {label:6} {slack:8.4f}  {end} <- {start}")


main()
