#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

from ldp_netlist import Netlist, liberty_directions, liberty_flops

PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate\w+|inv)_\d+$")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp_\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--roots", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--min-share", type=float, required=True, help="percent")
    args = parser.parse_args()

    directions = liberty_directions(args.liberty)
    flop_cells = liberty_flops(args.liberty)
    netlist = Netlist(args.netlist, directions)
    if netlist.unknown_cells:
        sys.exit(f"FAIL cells without Liberty: {' '.join(sorted(netlist.unknown_cells))}")
    for root in args.roots:
        if netlist.ports.get(root) != "input":
            sys.exit(f"FAIL clock root {root} is no input port")

    # Each net on a clock path resolves to (root, gate cells passed), walking back
    # through buffers and inverters. A cell with several inputs is a gate, and the
    # walk continues on whichever of its inputs comes from a root.
    memo = {}

    def walk(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = (None, ())
        result = (None, ())
        driver = netlist.drivers.get(net)
        if depth > 200 or driver is None:
            pass
        elif driver[0] == "<port>":
            if driver[1] in args.roots:
                result = (driver[1], ())
        else:
            instance = driver[0]
            cell = netlist.cells[instance]
            inputs = [(pin, nets[0]) for pin, nets in netlist.pins[instance].items()
                      if directions[cell].get(pin) == "input" and len(nets) == 1]
            if GATE_CELL.match(cell):
                inputs = [item for item in inputs if item[0] == "CLK"]
            for pin, source in inputs:
                root, gates = walk(source, depth + 1)
                if root is not None:
                    if PASS_CELL.match(cell):
                        result = (root, gates)
                    else:
                        result = (root, gates + (cell,))
                    break
        memo[net] = result
        return result

    total = Counter()
    gated = Counter()
    first_gate = Counter()
    unclocked = []
    for instance, cell in netlist.cells.items():
        if cell not in flop_cells:
            continue
        root, gates = walk(netlist.net(instance, "CLK"))
        if root is None:
            unclocked.append(instance)
            continue
        total[root] += 1
        if gates:
            gated[root] += 1
            first_gate[re.sub(r"_\d+$", "", gates[-1])] += 1

    flops = sum(total.values()) + len(unclocked)
    share = 100.0 * sum(gated.values()) / flops if flops else 0.0
    for root in args.roots:
        part = 100.0 * gated[root] / total[root] if total[root] else 0.0
        print(f"{root:5s}: {total[root]:6d} flops, {gated[root]:6d} behind a gate ({part:.1f}%)")
    for cell, count in first_gate.most_common():
        print(f"  nearest gate {cell}: {count} flops")
    if unclocked:
        print(f"{len(unclocked)} flops with no path to a clock root, counted as not gated, such as {unclocked[0]}")
    print(f"clock gate share {share:.2f}% of {flops} flops (limit {args.min_share:.0f}%)")
    if flops == 0:
        sys.exit("FAIL no flops found")
    if share < args.min_share:
        print(f"FAIL clock gate share {share:.2f}% below {args.min_share:.0f}%")
        sys.exit(1)
    print("PASS clock gate share")


if __name__ == "__main__":
    main()
