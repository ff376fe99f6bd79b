#!/usr/bin/env python3
"""Idle and half-rate standard-cell power as shares of full-rate power."""

import argparse
import json
import sys
from pathlib import Path


def cell_power(report_path):
    report = json.loads(Path(report_path).read_text())
    check = report["checks"]["power"]
    if check["status"] != "pass":
        raise ValueError(f"{report_path}: the power check did not pass ({check['status']})")
    figures = {name: entry["value"] for name, entry in check["figures"].items()}
    total = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    return total, figures["macro_power_mw"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle", required=True, help="report.json of the idle run")
    parser.add_argument("--half", required=True, help="report.json of the half-rate run")
    parser.add_argument("--full", required=True, help="report.json of the full-rate run")
    parser.add_argument("--idle-max-pct", type=float, default=15.0)
    parser.add_argument("--half-max-pct", type=float, default=65.0)
    args = parser.parse_args()

    try:
        idle, idle_sram = cell_power(args.idle)
        half, half_sram = cell_power(args.half)
        full, full_sram = cell_power(args.full)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL power figures unreadable: {error}")
        return 1
    if full <= 0:
        print("FAIL full-rate power is not positive")
        return 1

    print(f"{'run':10s} {'cells mW':>9s} {'SRAM mW':>9s} {'share':>7s}")
    print(f"{'full rate':10s} {full:9.3f} {full_sram:9.3f} {100.0:6.1f}%")
    failed = False
    for name, cells, sram, limit in (("half rate", half, half_sram, args.half_max_pct),
                                     ("idle", idle, idle_sram, args.idle_max_pct)):
        share = 100.0 * cells / full
        verdict = "ok" if share <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{name:10s} {cells:9.3f} {sram:9.3f} {share:6.1f}%  limit {limit:.0f}%  {verdict}")
    print("power ratios:", "FAILED" if failed else "passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
