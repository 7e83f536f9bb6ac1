#!/usr/bin/env python3
"""Verdict of one eqcheck job folder: passes only on exit 0 with every point proved."""
import json
import sys
from pathlib import Path

EXITS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "could not run",
    124: "stopped by the time limit",
}

folder = Path(sys.argv[1])
name = folder.name
status = int((folder / "status").read_text())
report_file = folder / "report.json"
report = json.loads(report_file.read_text()) if report_file.exists() else {}

points = [design.get("compare_points", {}) for design in report.get("designs", [])]
compared = report.get("comparison", {}).get("compare_points_compared", 0)
open_points = sum(p.get("open", 0) + p.get("agreed_open", 0) + p.get("broken", 0) for p in points)
resources = report.get("resources", {})
wall = resources.get("wall_s", 0.0)
memory = resources.get("peak_rss_mb", 0) / 1024

passed = status == 0 and report.get("verdict") == "EQUIVALENT" and compared > 0 and open_points == 0
word = "PASS" if passed else "FAIL"
print(f"{word} equiv {name}: exit {status} ({EXITS.get(status, 'unknown')}), "
      f"verdict {report.get('verdict', 'none')}, {compared} points compared, {open_points} undecided, "
      f"{wall:.0f} s, {memory:.1f} GB peak")

if report.get("claim"):
    print(f"  claim: {report['claim']}")
if report.get("why"):
    print(f"  why: {report['why']}")
for difference in report.get("comparison", {}).get("differences", [])[:8]:
    print(f"  difference: {json.dumps(difference)[:300]}")

sys.exit(0 if passed else 1)
