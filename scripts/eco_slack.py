#!/usr/bin/env python3
"""Slack figures of the ECO against release 1.0, from the endpoint tables of both sign-off runs.

Reads timing/MODE/CORNER/sta.tsv of the two runs (each endpoint with its worst slack and that path's start). Fails
where a path that starts or ends at a new cell keeps less than a tenth of the period at func SS, where the worst
release path of a mode and corner is more than 2 ps worse than release 1.0's, where a new status bit's crossing in
shift mode is tighter than the release's status bits, or where m_axis_tdata[22] lost more than 5 ps at func SS.
"""
import argparse
import functools
import re
import sys

from scan_chains import read_stage_chains

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


@functools.cache
def endpoints(run, mode, corner):
    path = f"{run}/timing/{mode}/{corner}/sta.tsv"
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"eco_slack: FAIL, {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"eco_slack: FAIL, {path}: cannot read {line!r}")
        side, _, _, value, end, start = fields[1:]
        entry = (float(value) * 1000, start)
        if (side, end) not in table or entry < table[(side, end)]:
            table[(side, end)] = entry
    if not table:
        sys.exit(f"eco_slack: FAIL, {path} holds no endpoint")
    return table


def instance(pin):
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release_run")
    parser.add_argument("eco_run")
    parser.add_argument("patch")
    parser.add_argument("chains")
    parser.add_argument("--period-ps", type=float, default=813.8)
    args = parser.parse_args()

    new, rewired = set(), set()
    for line in open(args.patch):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("flop", "gate"):
            new.add(fields[1])
        elif fields[0] == "rewire":
            rewired.add(f"{fields[1]}/{fields[2]}")
    if not any(name for name in new if "$" in name):
        sys.exit("eco_slack: FAIL, the patch adds no register")
    # the registers that a new register drives in its chain
    successors = set()
    for _, names in read_stage_chains(args.chains).values():
        for previous, following in zip(names, names[1:]):
            if previous in new and following not in new:
                successors.add(f"{following}/SI")
    if not successors:
        sys.exit("eco_slack: FAIL, no chain successor of a new register found")

    def is_new(pin):
        return instance(pin) in new

    failed = 0
    print(f"{'mode':6} {'corner':6} {'check':6} {'release 1.0':>12} {'ECO release':>12} {'change':>8}   worst release path of the ECO")
    for mode in MODES:
        for corner in CORNERS:
            before, after = endpoints(args.release_run, mode, corner), endpoints(args.eco_run, mode, corner)
            for side, check in (("max", "setup"), ("min", "hold")):
                old = min(value for (s, end), (value, start) in before.items() if s == side)
                rows = [(value, end, start) for (s, end), (value, start) in after.items()
                        if s == side and not is_new(end) and not is_new(start) and end not in rewired
                        and end not in successors]
                value, end, start = min(rows)
                bad = value < old - 2.0
                failed += bad
                print(f"{mode:6} {corner:6} {check:6} {old:12.1f} {value:12.1f} {value - old:+8.1f}   "
                      f"{start} -> {end}{'  FAIL' if bad else ''}")

    after = endpoints(args.eco_run, "func", "SS")
    touched = [(value, end, start) for (side, end), (value, start) in after.items()
               if side == "max" and (is_new(end) or is_new(start) or end in rewired or end in successors)]
    value, end, start = min(touched)
    limit = args.period_ps / 10
    bad = value < limit
    failed += bad
    print(f"paths that start or end at a new cell, or end where new cells feed: {len(touched)} endpoints, worst setup "
          f"{value:.1f} ps at func SS ({start} -> {end}), at least {limit:.1f}{'  FAIL' if bad else ''}")

    shift = endpoints(args.eco_run, "shift", "SS")
    status = {}
    for (side, end), (value, start) in shift.items():
        found = re.match(r"u_control\.u_status_xfer\.status_ahb\[(\d+)\]\S*/D$", end)
        if side == "max" and found:
            status.setdefault(int(found.group(1)) >= 84, []).append((value, end))
    if len(status) != 2:
        sys.exit("eco_slack: FAIL, the status bits' crossing endpoints are missing in shift SS")
    new_worst, release_worst = min(status[True]), min(status[False])
    bad = new_worst[0] < release_worst[0]
    failed += bad
    print(f"status crossing at shift SS (worst setup of status_ahb): new bits {new_worst[0]:.1f} ps ({new_worst[1]}), release bits "
          f"{release_worst[0]:.1f} ps ({release_worst[1]}){'  FAIL' if bad else ''}")

    port = "m_axis_tdata[22]"
    old = endpoints(args.release_run, "func", "SS")[("max", port)][0]
    value = after[("max", port)][0]
    bad = value < old - 5.0
    failed += bad
    print(f"{port} output setup at func SS: release 1.0 {old:.1f} ps, ECO release {value:.1f} ps ({value - old:+.1f})"
          f"{'  FAIL' if bad else ''}")

    if failed:
        sys.exit(f"eco_slack: FAIL, {failed} figures")
    print("eco_slack: PASS")


if __name__ == "__main__":
    main()
