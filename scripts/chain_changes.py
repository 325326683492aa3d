#!/usr/bin/env python3
"""Scan chain changes between two releases' chp_scan_chains.txt.

usage: chain_changes.py OLD_DESCRIPTION NEW_DESCRIPTION
"""

import sys


def read_chains(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if line.startswith("chain "):
            current = chains[int(words[1])] = {"ports": (words[2], words[3]), "clock": words[4], "registers": []}
        else:
            current["registers"].append(words[0])
    return chains


# consecutive positions as runs of (first, last)
def runs(positions):
    found = []
    for position in sorted(positions):
        if found and position == found[-1][1] + 1:
            found[-1][1] = position
        else:
            found.append([position, position])
    return found


def neighbour(registers, index, ports):
    if index < 0:
        return ports[0]
    if index >= len(registers):
        return ports[1]
    return registers[index]


def describe(label, registers, ports, positions):
    lines = []
    for first, last in runs(positions):
        where = f"{first + 1}" if first == last else f"{first + 1} to {last + 1}"
        lines.append(f"  {label} at {where}, between {neighbour(registers, first - 1, ports)} "
                     f"and {neighbour(registers, last + 1, ports)}:")
        lines += [f"    {registers[index]}" for index in range(first, last + 1)]
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    old, new = read_chains(sys.argv[1]), read_chains(sys.argv[2])
    print(f"old {sys.argv[1]}\nnew {sys.argv[2]}")
    print("positions count in shift order from the scan input, 1 being the register next to it\n")
    print(f"{'chain':>5}  {'clock':<5}  {'old':>5}  {'new':>5}  {'added':>5}  {'removed':>7}")
    lines = []
    for chain in sorted(set(old) | set(new)):
        before, after = old.get(chain), new.get(chain)
        if before is None or after is None:
            lines.append(f"chain {chain} only in the {'new' if before is None else 'old'} release")
            continue
        old_registers, new_registers = before["registers"], after["registers"]
        old_set, new_set = set(old_registers), set(new_registers)
        added = [index for index, name in enumerate(new_registers) if name not in old_set]
        removed = [index for index, name in enumerate(old_registers) if name not in new_set]
        print(f"{chain:>5}  {after['clock']:<5}  {len(old_registers):>5}  {len(new_registers):>5}  {len(added):>5}  {len(removed):>7}")

        kept_old = [name for name in old_registers if name in new_set]
        kept_new = [name for name in new_registers if name in old_set]
        notes = []
        if before["ports"] != after["ports"] or before["clock"] != after["clock"]:
            notes.append(f"  ports or clock {' '.join(before['ports'])} {before['clock']} -> "
                         f"{' '.join(after['ports'])} {after['clock']}")
        if kept_old != kept_new:
            moved = sum(1 for first, second in zip(kept_old, kept_new) if first != second)
            notes.append(f"  the registers of both releases stand in another order, {moved} positions differ")
        notes += describe("added", new_registers, after["ports"], added)
        notes += describe("removed", old_registers, before["ports"], removed)
        if notes:
            lines += [f"chain {chain}: {len(old_registers)} -> {len(new_registers)}"] + notes
    print()
    print("\n".join(lines) if lines else "no chain changed")


if __name__ == "__main__":
    main()
