#!/usr/bin/env python3
"""Counts the banned cells placed in a DEF and fails if there is any."""

import argparse
import os
import re
import sys
from collections import Counter


def fail(message):
    print(f"check_banned: FAIL, {message}")
    sys.exit(1)


def read_banned(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as stream:
        names = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
    if not names:
        fail(f"{path} lists no cell")
    return names


def read_components(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    masters = Counter()
    declared = None
    with open(path) as stream:
        for line in stream:
            if declared is None:
                found = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.strip().startswith("END COMPONENTS"):
                break
            # A component starts with "- name master"; its other statements may run on further lines
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                masters[found.group(2)] += 1
        else:
            fail(f"{path} has no complete COMPONENTS section")
    if sum(masters.values()) != declared:
        fail(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/eco/final.def")
    parser.add_argument("--banned", default="build/kit/banned_cells.txt")
    args = parser.parse_args()

    banned = read_banned(args.banned)
    masters = read_components(args.def_file)
    found = {name: count for name, count in masters.items() if name in banned}
    total = sum(found.values())

    print(f"{args.def_file}: {sum(masters.values())} components, {len(banned)} banned masters")
    for name, count in sorted(found.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {name:28s} {count:6d}")
    if total:
        fail(f"{total} banned instances of {len(found)} masters")
    print("check_banned: PASS, no banned instance")


if __name__ == "__main__":
    main()
