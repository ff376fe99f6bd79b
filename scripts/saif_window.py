#!/usr/bin/env python3

import argparse
import os
import re
import sys

NET = re.compile(r"^(\s*)\((\S+)((?: \([A-Z][A-Z0-9] \d+\))+)\)\s*$")
COUNT = re.compile(r"\(([A-Z][A-Z0-9]) (\d+)\)")
INSTANCE = re.compile(r"^(\s*)\(INSTANCE (\S+)\s*$")
TIMESCALE = re.compile(r"^\s*\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)\s*$")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")
OPEN = re.compile(r"^\s*\((SAIFILE|NET)\s*$")
HEADER = re.compile(r"^\s*\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VERSION|DATE|VENDOR|DIVIDER)\b.*\)\s*$")
FEMTOSECONDS = {"fs": 1, "ps": 10**3, "ns": 10**6, "us": 10**9}


def plain(name, number):
    """The name without its escapes, since sta's read_saif matches only that form."""
    name = re.sub(r"\\(.)", r"\1", name)
    if re.search(r"[\s()\\]", name):
        sys.exit(f"FAIL line {number}: name {name} can't be written plainly")
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True, help="activity of the window as the simulator wrote it")
    parser.add_argument("--from-ns", type=int, required=True)
    parser.add_argument("--to-ns", type=int, required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, such as tb/dut")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    scope = args.scope.split("/")
    unit = None
    duration = None
    groups = []                                 # open groups, an instance name or None
    nets = 0
    toggles = 0
    unknown = 0
    partial = args.output + ".part"
    with open(args.trace) as trace, open(partial, "w") as out:
        for number, line in enumerate(trace, 1):
            match = TIMESCALE.match(line)
            if match:
                unit = int(match.group(1)) * FEMTOSECONDS[match.group(2)]
                out.write(line)
                continue
            match = DURATION.match(line)
            if match:
                duration = int(match.group(1))
                if unit is None:
                    sys.exit(f"FAIL line {number}: duration before the time scale")
                window = (args.to_ns - args.from_ns) * FEMTOSECONDS["ns"]
                if duration * unit != window:
                    sys.exit(f"FAIL the trace lasts {duration * unit / 1e6:.3f} ns, "
                             f"the window {args.from_ns} to {args.to_ns} ns")
                out.write(line)
                continue
            match = INSTANCE.match(line)
            if match:
                groups.append(plain(match.group(2), number))
                out.write(f"{match.group(1)}(INSTANCE {groups[-1]}\n")
                continue
            match = NET.match(line)
            if match:
                if duration is None:
                    sys.exit(f"FAIL line {number}: net before the duration")
                counts = {key: int(value) for key, value in COUNT.findall(match.group(3))}
                if not {"T0", "T1", "TC"} <= set(counts):
                    sys.exit(f"FAIL line {number}: net without T0, T1 or TC")
                if counts["T0"] + counts["T1"] + counts.get("TX", 0) + counts.get("TZ", 0) != duration:
                    sys.exit(f"FAIL line {number}: the times of net {match.group(2)} don't add up to the duration")
                path = [group for group in groups if group is not None]
                if path[:len(scope)] == scope:
                    nets += 1
                    toggles += counts["TC"]
                    unknown += counts.get("TX", 0) > 0
                out.write(f"{match.group(1)}({plain(match.group(2), number)}{match.group(3)})\n")
                continue
            if OPEN.match(line):
                groups.append(None)
                out.write(line)
                continue
            if line.strip() == ")":
                if not groups:
                    sys.exit(f"FAIL line {number}: a group closes that was never opened")
                groups.pop()
                out.write(line)
                continue
            if HEADER.match(line) or not line.strip():
                out.write(line)
                continue
            sys.exit(f"FAIL line {number}: unparsed: {line.strip()[:60]}")
    if duration is None:
        sys.exit(f"FAIL {args.trace} has no duration")
    if groups:
        sys.exit(f"FAIL {args.trace} ends inside a group")
    if nets == 0:
        sys.exit(f"FAIL no nets under {args.scope}")
    os.replace(partial, args.output)
    print(f"{args.output}: {nets} nets under {args.scope}, {toggles} toggles, {unknown} nets unknown for a time, "
          f"window {args.from_ns} to {args.to_ns} ns")


if __name__ == "__main__":
    main()
