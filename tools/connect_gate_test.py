#!/usr/bin/env python3
"""Copy a flat netlist with the test enable of every tied-off clock gate moved to the scan enable."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    parser.add_argument("--pin", default="SCE")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--tie", default="sg13g2_tielo")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # NETS HELD LOW BY TIE CELLS
    tie_nets = set()
    for body in re.findall(r"^\s*" + re.escape(args.tie) + r"\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        tie_nets.update(net.strip() for net in re.findall(r"\.\w+\(([^()]*)\)", body))

    # GATES WITH A TIED TEST PIN
    moved = 0

    def reconnect(match):
        nonlocal moved
        body = match.group(0)
        pin = re.search(r"\." + args.pin + r"\(([^()]*)\)", body)
        if pin and pin.group(1).strip() in tie_nets:
            moved += 1
            return body[:pin.start(1)] + args.enable + body[pin.end(1):]
        return body

    text = re.sub(r"^\s*" + re.escape(args.cell) + r"\s+\S+\s*\(.*?\);", reconnect, text, flags=re.M | re.S)

    sys.stdout.write(text)
    print(f"connect_gate_test: {moved} {args.cell} moved to {args.enable}", file=sys.stderr)


if __name__ == "__main__":
    main()
