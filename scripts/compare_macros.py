#!/usr/bin/env python3
"""Macro places of two DEFs: every memory in the same place and orientation, and no memory added or lost.

usage: compare_macros.py REFERENCE.def LAYOUT.def [PATTERN]
"""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macros(path, pattern):
    found = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("-"):
                continue
            fields = line.split()
            if len(fields) < 3 or not re.match(pattern, fields[2]):
                continue
            match = COMPONENT.match(line)
            if not match:
                sys.exit(f"compare-macros: FAIL, unread component line in {path}: {line.strip()}")
            name, master, status, x, y, orient = match.groups()
            found[name] = (master, status, int(x), int(y), orient)
    if not inside:
        sys.exit(f"compare-macros: FAIL, {path} has no COMPONENTS section")
    return found


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    pattern = sys.argv[3] if len(sys.argv) == 4 else r"fakeram"
    reference = macros(sys.argv[1], pattern)
    layout = macros(sys.argv[2], pattern)
    if not reference:
        sys.exit(f"compare-macros: FAIL, no macro matches {pattern} in {sys.argv[1]}")
    faults = []
    for name in sorted(set(reference) | set(layout)):
        if name not in layout:
            faults.append(f"{name} is missing")
        elif name not in reference:
            faults.append(f"{name} is new")
        elif reference[name] != layout[name]:
            faults.append(f"{name} {reference[name]} became {layout[name]}")
    for fault in faults:
        print(f"  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"compare-macros: {verdict}, {len(reference)} macros of the reference, {len(faults)} differ")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
