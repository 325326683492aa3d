#!/usr/bin/env python3
"""Release nets that gained a pin in an ECO, their capacitance and slew before and after.

Reads two files of scripts/net_figures.tcl (the release database, then the ECO's). Fails where a release net
gained more than the limit of capacitance, and on anything it cannot read.
"""
import argparse
import sys


def read(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit(f"eco_nets: {path}:{number} cannot be read")
            try:
                nets[fields[0]] = (float(fields[1]), float(fields[2]), set(fields[3:]))
            except ValueError:
                sys.exit(f"eco_nets: {path}:{number} cannot be read")
    if not nets:
        sys.exit(f"eco_nets: {path} holds no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release")
    parser.add_argument("eco")
    parser.add_argument("--limit-ff", type=float, default=2.0)
    args = parser.parse_args()
    before, after = read(args.release), read(args.eco)

    rows = []
    for name, (cap, slew, pins) in before.items():
        if name not in after:
            continue
        new_cap, new_slew, new_pins = after[name]
        gained = sorted(new_pins - pins)
        if gained:
            rows.append((new_cap - cap, name, cap, new_cap, slew, new_slew, len(pins - new_pins), gained))
    removed = sorted(set(before) - set(after))

    print(f"release nets {len(before)}, ECO nets {len(after)}, release nets removed {len(removed)}")
    print(f"release nets that gained a pin: {len(rows)} (capacitance and slew at SS on extracted wires)")
    print(f"{'gain fF':>8} {'cap fF':>15} {'slew ps':>15} {'lost':>4}  net: pins gained")
    failed = 0
    for gain, name, cap, new_cap, slew, new_slew, lost, gained in sorted(rows, reverse=True):
        over = gain > args.limit_ff
        failed += over
        print(f"{gain:8.3f} {cap:7.3f}>{new_cap:7.3f} {slew:7.1f}>{new_slew:7.1f} {lost:4d}  {name}: "
              f"{' '.join(gained)}{'  OVER' if over else ''}")
    for name in removed:
        print(f"removed: {name}")
    if failed or removed:
        print(f"eco_nets: FAIL, {failed} release nets gained more than {args.limit_ff} fF, {len(removed)} removed")
        return 1
    print(f"eco_nets: PASS, no release net gained more than {args.limit_ff} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
