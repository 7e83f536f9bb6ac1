#!/usr/bin/env python3
"""Port slacks under the hand-off SDC against the project's, for each timer, mode and corner."""

import argparse
import sys
from pathlib import Path

from readback import read_table, number


def compare(folder, mode, corner):
    """Rows of the comparison and the failures of one timer, mode and corner."""
    name = f"ports_{mode}_{corner.lower()}"
    project = read_table(folder / f"{name}_project.tsv")
    handoff = read_table(folder / f"{name}_handoff.tsv")
    rows, failures = [], []
    if set(project) != set(handoff):
        return rows, [f"{mode} {corner}: the port lists differ"]
    for check, column in (("setup", 2), ("hold", 5)):
        count, worst_project, worst_handoff, gap, where = 0, None, None, 0.0, "-"
        for port in sorted(project):
            before, after = number(project[port][column]), number(handoff[port][column])
            if (before is None) != (after is None):
                failures.append(f"{mode} {corner} {check} {port}: timed under one SDC only")
                continue
            if before is None:
                continue
            count += 1
            worst_project = before if worst_project is None else min(worst_project, before)
            worst_handoff = after if worst_handoff is None else min(worst_handoff, after)
            if abs(after - before) >= abs(gap):
                gap, where = after - before, port
        if not count:
            failures.append(f"{mode} {corner} {check}: no timed port")
            continue
        rows.append((mode, corner, check, count, worst_project, worst_handoff, gap, where))
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--judge", required=True, help="the timer whose differences decide")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference in ps")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = ["# timer\tmode\tcorner\tcheck\tports\tworst_project_ps\tworst_handoff_ps\tlargest_difference_ps\tport"]
    failures, notes = [], []
    for timer, folder in args.timer:
        largest = 0.0
        for mode in args.modes:
            for corner in args.corners:
                rows, broken = compare(Path(folder), mode, corner)
                failures.extend(f"{timer} {failure}" for failure in broken)
                for mode_, corner_, check, count, before, after, gap, where in rows:
                    lines.append(f"{timer}\t{mode_}\t{corner_}\t{check}\t{count}\t{before:.1f}\t{after:.1f}\t{gap:+.1f}\t{where}")
                    largest = max(largest, abs(gap))
                    if timer == args.judge and abs(gap) > args.tolerance:
                        failures.append(f"{timer} {mode_} {corner_} {check} {where}: {gap:+.1f} ps")
        if timer != args.judge:
            notes.append(f"NOTE {timer}: largest difference {largest:.1f} ps, not judged")
    lines.extend(notes)
    lines.extend(f"FAIL {failure}" for failure in failures)
    if not failures:
        lines.append(f"PASS every port slack of the hand-off SDC within {args.tolerance:g} ps of the project's ({args.judge})")
    Path(args.output).write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
