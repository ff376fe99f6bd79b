#!/usr/bin/env python3
"""List the worst setup and hold paths of full path reports, each with the kind of path."""

import argparse
import os
import re
import sys

SRAM_MASTER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
CLOCK_GATE_MASTER = re.compile(r"^sg13g2_slgcp_")
SCAN_OUT_PORT = re.compile(r"^scan_out(\[\d+\])?$")
PIN_LINE = re.compile(r"\s[\^v]\s+(\S+)\s+\(([^)]+)\)\s*$")
CLOCK = re.compile(r"clocked by (\S+?)\)|clock (\S+?)\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack\s+\((MET|VIOLATED)\)")
NO_PATHS = re.compile(r"^No paths found", re.MULTILINE)


class Failure(Exception):
    pass


# PATH BLOCKS
def blocks(text, name):
    starts = [match.start() for match in re.finditer(r"^Startpoint: ", text, re.MULTILINE)]
    if not starts:
        raise Failure(f"{name}: no full path in the report")
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(text)
        yield text[start:end]


def field(block, label, name):
    match = re.search(rf"^{label}: (\S+)(.*)$", block, re.MULTILINE)
    if match is None:
        raise Failure(f"{name}: a path without '{label}'")
    return match.group(1), match.group(2)


def side(block, label, name):
    point, rest = field(block, label, name)
    following = block[block.index(f"{label}: "):].splitlines()[1:2]
    detail = rest + " " + (following[0] if following and following[0].startswith(" ") else "")
    clock = CLOCK.search(detail)
    port = "input port" in detail or "output port" in detail
    return point, (clock.group(1) or clock.group(2)) if clock else None, port


def parse_path(block, mode, name):
    start, start_clock, start_port = side(block, "Startpoint", name)
    end, end_clock, end_port = side(block, "Endpoint", name)
    group, _ = field(block, "Path Group", name)
    if group == "path":
        group = "path delay"
    kind, _ = field(block, "Path Type", name)
    slack = None
    pins = []
    arrival_seen = False
    for line in block.splitlines():
        if "data arrival time" in line:
            arrival_seen = True
        match = PIN_LINE.search(line)
        if match and not arrival_seen:
            pins.append(match.groups())
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if slack is None or not pins or not arrival_seen:
        raise Failure(f"{name}: path {start} to {end} has no slack or no data path")
    start_cells = [cell for pin, cell in pins if pin == start or pin.startswith(start + "/")]
    end_pin, end_cell = pins[-1]
    return {
        "mode": mode, "start": start, "end": end, "end_pin": end_pin, "group": group,
        "type": kind, "slack": slack,
        "start_cell": start_cells[0] if start_cells else None, "end_cell": end_cell,
        "start_clock": start_clock, "end_clock": end_clock,
        "start_port": start_port, "end_port": end_port,
    }


# CLASS OF A PATH
def path_class(path):
    pin = path["end_pin"].rsplit("/", 1)[-1]
    if path["group"] == "asynchronous":
        return "reset recovery" if path["type"] == "max" else "reset removal"
    if path["start_clock"] and path["end_clock"] and path["start_clock"] != path["end_clock"]:
        return "crossing"
    if pin == "SCD" or (path["end_port"] and SCAN_OUT_PORT.match(path["end"])):
        return "scan shift"
    if path["start_cell"] == SRAM_MASTER:
        return "SRAM read"
    if path["end_cell"] == SRAM_MASTER:
        return "SRAM input"
    if path["start_port"]:
        return "input port"
    if path["end_port"]:
        return "output port"
    if CLOCK_GATE_MASTER.match(path["end_cell"]):
        return "clock gate enable"
    return "register to register"


def read_paths(items, kind, database):
    paths = []
    for item in items:
        mode, _, name = item.rpartition("=")
        if not mode:
            raise Failure(f"{item}: give MODE=REPORT")
        if not os.path.exists(name):
            raise Failure(f"{name}: missing")
        if database and os.path.getmtime(name) < os.path.getmtime(database):
            raise Failure(f"{name} is older than {database}")
        text = open(name).read()
        found = [parse_path(block, mode, name) for block in blocks(text, name)]
        found = [path for path in found if path["type"] == kind]
        if not found:
            raise Failure(f"{name}: no {kind} path")
        paths.extend(found)

    # One line for each start and end, at its worst slack, with every mode that lists it
    merged = {}
    for path in sorted(paths, key=lambda p: p["slack"]):
        key = (path["start"], path["end_pin"])
        if key in merged:
            if path["mode"] not in merged[key]["modes"]:
                merged[key]["modes"].append(path["mode"])
            continue
        merged[key] = dict(path, modes=[path["mode"]])
    return sorted(merged.values(), key=lambda p: p["slack"])


def print_table(title, paths, count):
    print(title)
    print(f"  {'slack ns':>9s}  {'mode':11s} {'class':20s} start -> end")
    for path in paths[:count]:
        print(f"  {path['slack']:+9.4f}  {','.join(path['modes']):11s} {path_class(path):20s} "
              f"{path['start']} -> {path['end_pin']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", nargs="+", required=True, metavar="MODE=REPORT",
                        help="path reports of the slow corner")
    parser.add_argument("--hold", nargs="+", required=True, metavar="MODE=REPORT",
                        help="path reports of the fast corner")
    parser.add_argument("--database", help="fail if a report is older than this database")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    try:
        setup = read_paths(args.setup, "max", args.database)
        hold = read_paths(args.hold, "min", args.database)
    except (Failure, OSError) as failure:
        print(f"FAIL {failure}")
        return 1
    print_table("worst setup paths, slow corner", setup, args.count)
    print_table("worst hold paths, fast corner", hold, args.count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
