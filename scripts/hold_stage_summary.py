#!/usr/bin/env python3
"""Summary of scripts/hold_stage_probe.tcl's table: the listed hops' hold slack at each step

python3 scripts/hold_stage_summary.py TABLE > runs/hold_stage.txt
"""

import collections
import statistics
import sys

MARGIN = 5.0


def main():
    if len(sys.argv) != 2:
        sys.exit("hold_stage_summary: usage: hold_stage_summary.py TABLE")
    steps = collections.OrderedDict()
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        sys.exit(f"hold_stage_summary: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        if len(words) != 4 or "-" in words[2:]:
            sys.exit(f"hold_stage_summary: {sys.argv[1]}:{number}: cannot parse or no path: {line[:120]}")
        steps.setdefault(words[0], []).append((float(words[2]), float(words[3])))
    if not steps:
        sys.exit(f"hold_stage_summary: {sys.argv[1]} is empty")
    print("Hold slack of the listed scan hops during the clock-tree stage of the compact layout, ps,")
    print("written by make hold-stage (scripts/hold_stage_probe.tcl, scripts/hold_stage_summary.py); do not edit.")
    print(f"{'Step':<28} {'hops':>5} {'FF min':>7} {'FF median':>10} {'FF < 5':>7} {'SS min':>7} {'SS < 5':>7}")
    for step, values in steps.items():
        ff = [v[0] for v in values]
        ss = [v[1] for v in values]
        print(f"{step:<28} {len(values):>5} {min(ff):>7.1f} {statistics.median(ff):>10.1f} "
              f"{sum(v < MARGIN for v in ff):>7} {min(ss):>7.1f} {sum(v < MARGIN for v in ss):>7}")


if __name__ == "__main__":
    main()
