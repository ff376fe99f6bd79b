#!/usr/bin/env python3

import argparse
import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")
OPEN = re.compile(r"^\s*\((INSTANCE \S+|NET)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--until-end", required=True, help="trace from time 0 to the window's end")
    parser.add_argument("--until-start", required=True, help="trace from time 0 to the window's start")
    parser.add_argument("--output", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, such as tb/dut")
    args = parser.parse_args()

    scope = args.scope.split("/")
    nets = 0
    toggles = 0
    window = 0
    path = []                                   # open groups: (instance or None for NET, written, inside)
    inside = False
    with open(args.until_end) as end, open(args.until_start) as start, open(args.output, "w") as out:
        for number, (line, early) in enumerate(zip(end, start), 1):
            duration = DURATION.match(line)
            if duration:
                early_duration = DURATION.match(early)
                if not early_duration:
                    sys.exit(f"FAIL line {number}: the traces differ in their header")
                window = int(duration.group(1)) - int(early_duration.group(1))
                if window <= 0:
                    sys.exit("FAIL the window is empty")
                out.write(f"(DURATION {window})\n")
                continue
            late = NET.match(line)
            if not late:
                if line.strip() != early.strip():
                    sys.exit(f"FAIL line {number}: the traces differ: {line.strip()[:60]} / {early.strip()[:60]}")
                group = OPEN.match(line)
                if group:
                    name = None if group.group(1) == "NET" else group.group(1)[9:]
                    names = [entry[0] for entry in path if entry[0] is not None] + ([name] if name else [])
                    inside = names[:len(scope)] == scope
                    # ancestors of the design keep their INSTANCE line and lose their nets
                    written = inside or (name is not None and scope[:len(names)] == names)
                    path.append((name, written, inside))
                    if written:
                        out.write(line)
                elif line.strip() == ")" and path:
                    _, written, _ = path.pop()
                    inside = path[-1][2] if path else False
                    if written:
                        out.write(line)
                elif not path:
                    out.write(line)
                continue
            first = NET.match(early)
            if not first or first.group(2) != late.group(2):
                sys.exit(f"FAIL line {number}: net {late.group(2)} has no partner in the early trace")
            if not inside:
                continue
            values = [int(a) - int(b) for a, b in zip(late.groups()[2:], first.groups()[2:])]
            if min(values) < 0:
                sys.exit(f"FAIL line {number}: net {late.group(2)} counts less at the end than at the start")
            t0, t1, tz, tx, tb, tc = values
            nets += 1
            toggles += tc
            out.write(f"{late.group(1)}({late.group(2)} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))\n")
        if end.readline() or start.readline():
            sys.exit("FAIL the traces differ in length")
    if nets == 0:
        sys.exit(f"FAIL no nets under {args.scope}")
    print(f"{args.output}: {nets} nets, {toggles} toggles, window {window} time units")


if __name__ == "__main__":
    main()
