#!/usr/bin/env python3

import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"(-?[\d.]+(?:e[-+]?\d+)?)"
ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}")


def read_report(path):
    """Group -> (internal, switching, leakage, total) in watts, from the first power table."""
    groups = {}
    annotation = {}
    with open(path) as report:
        for line in report:
            match = ROW.match(line.strip())
            if match and match.group(1) in GROUPS and match.group(1) not in groups:
                groups[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
            match = re.match(r"^(saif|unannotated)\s+(\d+)\s*$", line.strip())
            if match:
                annotation[match.group(1)] = int(match.group(2))
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        sys.exit(f"FAIL {path}: no {', '.join(missing)} row in the power table")
    if set(annotation) != {"saif", "unannotated"}:
        sys.exit(f"FAIL {path}: no activity annotation counts")
    return groups, annotation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle", required=True)
    parser.add_argument("--half", required=True)
    parser.add_argument("--full", required=True)
    parser.add_argument("--idle-max", type=float, required=True, help="percent of full-rate power")
    parser.add_argument("--half-max", type=float, required=True, help="percent of full-rate power")
    args = parser.parse_args()

    cells = {}
    shares = {}
    print(f"{'run':10s} {'cells mW':>10s} {'clock mW':>10s} {'seq mW':>10s} {'comb mW':>10s} {'SRAM mW':>10s}")
    for name, path in (("idle", args.idle), ("half_rate", args.half), ("workload", args.full)):
        groups, annotation = read_report(path)
        standard = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
        cells[name] = standard
        print(f"{name:10s} {standard * 1e3:10.3f} {groups['Clock'][3] * 1e3:10.3f} "
              f"{groups['Sequential'][3] * 1e3:10.3f} {groups['Combinational'][3] * 1e3:10.3f} "
              f"{groups['Macro'][3] * 1e3:10.3f}")
        pins = annotation["saif"] + annotation["unannotated"]
        share = 100.0 * annotation["saif"] / pins if pins else 0.0
        shares[name] = share

    print("pins annotated from the activity: " + ", ".join(f"{name} {share:.1f}%" for name, share in shares.items()))
    if min(shares.values()) < 95.0:
        sys.exit("FAIL under 95% of the pins have activity from the run")
    if cells["workload"] <= 0:
        sys.exit("FAIL full-rate power is not positive")
    idle = 100.0 * cells["idle"] / cells["workload"]
    half = 100.0 * cells["half_rate"] / cells["workload"]
    print(f"idle / full {idle:.1f}% (limit {args.idle_max:.0f}%)")
    print(f"half / full {half:.1f}% (limit {args.half_max:.0f}%)")
    failed = False
    if idle > args.idle_max:
        print(f"FAIL idle power {idle:.1f}% of full rate, over {args.idle_max:.0f}%")
        failed = True
    if half > args.half_max:
        print(f"FAIL half-rate power {half:.1f}% of full rate, over {args.half_max:.0f}%")
        failed = True
    if failed:
        sys.exit(1)
    print("PASS power ratios")


if __name__ == "__main__":
    main()
