#!/usr/bin/env python3
"""Compares two builds of the small views: equal text, and Liberty numbers within 1% or 0.5 ps."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def liberty_gap(first, second):
    """The first place where two Liberty texts differ beyond the margin, or None."""
    for number, (left, right) in enumerate(zip(first.splitlines(), second.splitlines()), 1):
        if left == right:
            continue
        if NUMBER.sub("#", left) != NUMBER.sub("#", right):
            return f"line {number} differs in text"
        for a, b in zip(NUMBER.findall(left), NUMBER.findall(right)):
            a, b = float(a), float(b)
            if abs(a - b) > max(0.5, 0.01 * max(abs(a), abs(b))):
                return f"line {number}: {a} against {b}"
    if len(first.splitlines()) != len(second.splitlines()):
        return "the line counts differ"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()

    failures = 0
    for name in args.names:
        first, second = Path(args.first) / name, Path(args.second) / name
        if not first.is_file() or not second.is_file():
            print(f"FAIL {name}: missing in one build")
            failures += 1
            continue
        left, right = first.read_text(), second.read_text()
        if left == right:
            print(f"PASS {name}: identical")
        elif name.endswith(".lib") and liberty_gap(left, right) is None:
            print(f"PASS {name}: numbers within 1% or 0.5 ps")
        else:
            reason = liberty_gap(left, right) if name.endswith(".lib") else "text differs"
            print(f"FAIL {name}: {reason}")
            failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
