#!/usr/bin/env python3
"""Hold the routed design to its slack and router markers, less what tb/pending lists."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

def pending_keys(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def read_slack(report):
    text = report.read_text()
    figures = {}
    for kind, name in (("max", "setup"), ("min", "hold")):
        match = re.search(rf"^worst slack {kind} (\S+)$", text, re.MULTILINE)
        if match is None:
            return None
        figures[name] = float(match.group(1))
    return figures


def count_markers(report):
    text = report.read_text()
    markers = len(re.findall(r"violation type", text, re.IGNORECASE))
    if text.strip() and markers == 0:
        return None
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", nargs="+", required=True, help="STAGE_MODE_CORNER_timing.rpt files")
    parser.add_argument("--drc", nargs="+", required=True, help="router marker reports")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--design", default="lensel_ldp", help="name of the sign-off configuration, as pending rows key it")
    args = parser.parse_args()
    design = args.design

    keys = pending_keys(Path(args.pending))
    failures = []

    # SLACK BY MODE AND CORNER
    for name in args.timing:
        report = Path(name)
        match = re.search(r"_(func|shift)_(slow|fast)_timing\.rpt$", report.name)
        if not report.exists() or match is None:
            failures.append(f"{name}: missing or not named MODE_CORNER")
            continue
        mode, corner = match.groups()
        figures = read_slack(report)
        if figures is None:
            failures.append(f"{name}: no worst slack lines")
            continue
        for check, slack in figures.items():
            key = f"{design}:slack:{check}/{mode}/{corner}"
            state = "ok"
            if slack < 0:
                state = "pending" if listed(key, keys) else "FAIL"
                if state == "FAIL":
                    failures.append(f"{key}: {slack:+.3f} ns")
            print(f"{state:8s} {check:5s} {mode:5s} {corner:4s} {slack:+.3f} ns")

    # ROUTER MARKERS
    for name in args.drc:
        report = Path(name)
        if not report.exists():
            failures.append(f"{name}: missing")
            continue
        markers = count_markers(report)
        if markers is None:
            failures.append(f"{name}: unreadable marker report")
            continue
        key = f"{design}:routing:rules/*"
        state = "ok"
        if markers > 0:
            state = "pending" if listed(key, keys) or listed(f"{design}:routing", keys) else "FAIL"
            if state == "FAIL":
                failures.append(f"{name}: {markers} router markers")
        print(f"{state:8s} router markers {markers} in {report.name}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("route check:", "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
