#!/usr/bin/env python3
"""Holds the typed goals of the ECO's sign-off configuration to release 1.0's figures.

Each figure below must have one goal in the configuration, whose bound is release 1.0's figure (from that run's
report.json) less or plus the tolerance of the plan, Release 1.1.1. Fails on a missing report, figure or goal, and
on a bound that is not the release figure with its tolerance.
"""
import argparse
import json
import sys
import tomllib

SLACK_PS = 2.0
TOLERANCES = {f"{kind}_slack_{mode}_{corner}_ns": ("min", -SLACK_PS / 1000)
              for kind in ("setup", "hold") for mode in ("func", "shift") for corner in ("SS", "TT", "FF")}
TOLERANCES.update({"clock_slew_ps": ("max", 5.0), "clock_skew_ns": ("max", 0.002), "port_skew_ns": ("max", 0.002)})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("release_report")
    args = parser.parse_args()
    try:
        figures = json.load(open(args.release_report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"eco-release-goals: FAIL, {args.release_report} cannot be read: {error}")
    goals = tomllib.load(open(args.config, "rb")).get("goal", [])
    failed = 0
    for figure, (side, tolerance) in TOLERANCES.items():
        found = [goal for goal in goals if goal.get("figure") == figure]
        if figure not in figures:
            print(f"{figure}: FAIL, not in {args.release_report}")
            failed += 1
            continue
        want = figures[figure] + tolerance
        if len(found) != 1 or side not in found[0]:
            print(f"{figure}: FAIL, {len(found)} goals with a {side} bound in {args.config}")
            failed += 1
            continue
        bound = found[0][side]
        ok = abs(bound - want) <= 2e-6
        failed += not ok
        print(f"{figure}: release 1.0 {figures[figure]:.6f}, {side} {bound:.6f}, expected {want:.6f} {'ok' if ok else 'FAIL'}")
    if failed:
        sys.exit(f"eco-release-goals: FAIL, {failed} of {len(TOLERANCES)} goals")
    print(f"eco-release-goals: PASS, {len(TOLERANCES)} goals follow release 1.0")


if __name__ == "__main__":
    main()
