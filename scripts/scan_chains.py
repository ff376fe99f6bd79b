#!/usr/bin/env python3

import argparse
import re
import sys

from ldp_netlist import Netlist, liberty_directions

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp_\d+$")
PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate\w+|inv)_\d+$")


def follow(netlist, net):
    """Scan inputs and scan outputs reached from net through buffers and inverters."""
    reached = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "<port>":
                reached.append((instance, pin, inversions))
                continue
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                reached.append((instance, pin, inversions))
            elif PASS_CELL.match(cell):
                output = netlist.net(instance, "Y" if "_inv_" in cell else "X")
                if output is not None:
                    stack.append((output, inversions + ("_inv_" in cell)))
    return reached


def trace(netlist, chain):
    source = f"scan_in[{chain}]"
    sink = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    starts = [(source, 0)]
    while True:
        reached = []
        for net, parity in starts:
            reached += [(instance, pin, steps + parity) for instance, pin, steps in follow(netlist, net)
                        if instance != "<port>" or pin.startswith("scan_out[")]
        if len(reached) != 1:
            names = ", ".join(f"{i}.{p}" if i != "<port>" else p for i, p, _ in reached) or "nothing"
            raise ValueError(f"chain {chain}: after {len(flops)} flops, {starts[0][0]} reaches {names}")
        instance, pin, steps = reached[0]
        inversions += steps
        if instance == "<port>":
            if pin != sink:
                raise ValueError(f"chain {chain} ends at {pin}, not {sink}")
            return flops, inversions % 2
        if instance in flops:
            raise ValueError(f"chain {chain} loops at {instance}")
        flops.append(instance)
        starts = [(net, parity) for net, parity in
                  ((netlist.net(instance, "Q"), 0), (netlist.net(instance, "Q_N"), 1)) if net is not None]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--header", required=True, help="SystemVerilog include written for the shift bench")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, liberty_directions(args.liberty))
    if netlist.unknown_cells:
        sys.exit(f"FAIL cells without Liberty: {' '.join(sorted(netlist.unknown_cells))}")

    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    lengths = []
    inverted = []
    on_chains = set()
    try:
        for chain in range(args.chains):
            flops, parity = trace(netlist, chain)
            lengths.append(len(flops))
            inverted.append(parity)
            clocks = {netlist.net(flop, "CLK") for flop in flops}
            on_chains.update(flops)
            print(f"chain {chain:2d}: {len(flops):5d} flops, inverted {parity}, {len(clocks)} clock nets")
    except ValueError as error:
        sys.exit(f"FAIL {error}")

    off_chains = scan_flops - on_chains
    print(f"{len(on_chains)} of {len(scan_flops)} scan flops on the chains, {len(off_chains)} off them")
    for name in sorted(off_chains)[:20]:
        print(f"  off chain: {name}")

    with open(args.header, "w") as header:
        header.write("// Written by scripts/scan_chains.py from " + args.netlist + "\n")
        header.write(f"localparam int CHAINS = {args.chains};\n")
        header.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        header.write("localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(map(str, inverted)) + "};\n")
        header.write(f"localparam int LONGEST = {max(lengths)};\n")


if __name__ == "__main__":
    main()
