#!/usr/bin/env python3
"""Worst hold slack of each mode and corner in a sign-off report, against the hold bar."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run with the slack check")
    parser.add_argument("--bar", type=float, required=True, help="least hold slack, ns")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", required=True, help="corner names, such as fast_1p32V_m40C")
    parser.add_argument("--setup", default="func:slow_1p08V_125C", help="mode:corner whose setup slack is printed too")
    parser.add_argument("--setup-bar", type=float, help="least setup slack there, ns (optional)")
    args = parser.parse_args()

    # exit 1 on a miss, 2 on a report that cannot be read
    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"hold bar: cannot read {args.report}: {error}")
        return 2

    missing = []
    worst = None
    for mode in args.modes:
        for corner in args.corners:
            key = f"hold_slack_{mode}_{corner}_ns"
            value = figures.get(key)
            if not isinstance(value, (int, float)):
                missing.append(key)
                continue
            print(f"hold {mode} {corner}: {value:+.4f} ns")
            if worst is None or value < worst[0]:
                worst = (value, mode, corner)
    setup_mode, setup_corner = args.setup.split(":")
    setup = figures.get(f"setup_slack_{setup_mode}_{setup_corner}_ns")
    if isinstance(setup, (int, float)):
        print(f"setup {setup_mode} {setup_corner}: {setup:+.4f} ns")
    else:
        missing.append(f"setup_slack_{setup_mode}_{setup_corner}_ns")
    if missing:
        print("hold bar: the report has no " + ", ".join(missing))
        return 2

    status = 0
    if args.setup_bar is not None:
        if setup < args.setup_bar:
            print(f"setup bar: {setup:+.4f} ns in {setup_mode} at {setup_corner}, under {args.setup_bar:+.3f} ns")
            status = 1
        else:
            print(f"setup bar: {setup:+.4f} ns in {setup_mode} at {setup_corner}, met ({args.setup_bar:+.3f} ns)")
    value, mode, corner = worst
    if value < args.bar:
        print(f"hold bar: {value:+.4f} ns in {mode} at {corner}, under {args.bar:+.3f} ns")
        return 1
    print(f"hold bar: worst {value:+.4f} ns in {mode} at {corner}, met ({args.bar:+.3f} ns)")
    return status


if __name__ == "__main__":
    sys.exit(main())
