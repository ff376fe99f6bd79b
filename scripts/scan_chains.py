#!/usr/bin/env python3

import argparse
import re
import sys

from ldp_netlist import Netlist, liberty_directions

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp_\d+$")
PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate\w+|inv)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")

# DESCRIPTION FILE
# One row for each scan flop, in shift order. Position 0 is the flop next to scan_in, so after
# n shift cycles the flop at position p holds the bit shifted in at cycle n - 1 - p. The chain's
# own columns repeat on each of its rows.
COLUMNS = ("chain", "scan_in", "scan_out", "clock", "length", "out_inverted",
           "position", "instance", "cell", "scan_data_pin", "scan_out_pin", "inverted")
TITLE = "# lensel_ldp scan chains in shift order"


class DescriptionError(Exception):
    pass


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


def clock_port(netlist, instance):
    """The clock port that reaches a flop's CLK through the tree's buffers, inverters and gates."""
    net = netlist.net(instance, "CLK")
    for _ in range(200):
        if net is None or net not in netlist.drivers:
            break
        driver, pin = netlist.drivers[net]
        if driver == "<port>":
            return pin
        cell = netlist.cells[driver]
        if CLOCK_GATE.match(cell):
            net = netlist.net(driver, "CLK")
        elif PASS_CELL.match(cell):
            net = netlist.net(driver, "A")
        else:
            raise ValueError(f"{instance}: clock driven by {driver} ({cell}), which is no buffer, inverter or gate")
    raise ValueError(f"{instance}: no clock port found behind CLK")


def trace(netlist, chain):
    """Flops of one chain from scan_in to scan_out: (instance, output pin, inverted at SCD)."""
    source = f"scan_in[{chain}]"
    sink = f"scan_out[{chain}]"
    flops = []
    names = set()
    inversions = 0
    starts = [(source, 0, None)]
    while True:
        reached = []
        for net, parity, pin_out in starts:
            reached += [(instance, pin, steps + parity, pin_out) for instance, pin, steps in follow(netlist, net)
                        if instance != "<port>" or pin.startswith("scan_out[")]
        if len(reached) != 1:
            found = ", ".join(f"{i}.{p}" if i != "<port>" else p for i, p, _, _ in reached) or "nothing"
            raise ValueError(f"chain {chain}: after {len(flops)} flops, {starts[0][0]} reaches {found}")
        instance, pin, steps, pin_out = reached[0]
        if flops:
            flops[-1][1] = pin_out
        inversions += steps
        if instance == "<port>":
            if pin != sink:
                raise ValueError(f"chain {chain} ends at {pin}, not {sink}")
            return [tuple(flop) for flop in flops], inversions % 2
        if instance in names:
            raise ValueError(f"chain {chain} loops at {instance}")
        names.add(instance)
        flops.append([instance, None, inversions % 2])
        starts = [(net, parity, name) for net, parity, name in
                  ((netlist.net(instance, "Q"), 0, "Q"), (netlist.net(instance, "Q_N"), 1, "Q_N")) if net is not None]


def trace_chains(netlist, count):
    """Every chain as the description holds it, traced through the netlist."""
    chains = {}
    for chain in range(count):
        flops, parity = trace(netlist, chain)
        clocks = {clock_port(netlist, instance) for instance, _, _ in flops}
        if len(clocks) != 1:
            raise ValueError(f"chain {chain} has flops on clocks {' '.join(sorted(clocks))}")
        chains[chain] = {
            "scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]", "clock": clocks.pop(),
            "length": len(flops), "out_inverted": parity,
            "flops": [(instance, netlist.cells[instance], "SCD", pin_out, inverted)
                      for instance, pin_out, inverted in flops],
        }
    return chains


def write_description(chains, path, netlist_path):
    with open(path, "w") as output:
        output.write(f"{TITLE}, traced from scan_in to scan_out in {netlist_path} by scripts/scan_chains.py\n")
        output.write("# position 0 is next to scan_in; inverted: the flop takes the scan_in bit inverted\n")
        output.write("\t".join(COLUMNS) + "\n")
        for chain, entry in sorted(chains.items()):
            head = [chain, entry["scan_in"], entry["scan_out"], entry["clock"], entry["length"], entry["out_inverted"]]
            for position, flop in enumerate(entry["flops"]):
                output.write("\t".join(str(value) for value in head + [position, *flop]) + "\n")


def read_description(path, count):
    """Chains of a description file; any row out of form raises DescriptionError."""
    try:
        with open(path) as description:
            lines = description.read().splitlines()
    except OSError as error:
        raise DescriptionError(f"cannot read {path}: {error.strerror}") from None
    if not lines or not lines[0].startswith(TITLE):
        raise DescriptionError(f"{path}: no title line")
    rows = [(number, line) for number, line in enumerate(lines, 1) if line and not line.startswith("#")]
    if not rows or rows[0][1].split("\t") != list(COLUMNS):
        raise DescriptionError(f"{path}: the column line is not {' '.join(COLUMNS)}")
    chains = {}
    instances = set()
    for number, line in rows[1:]:
        fields = line.split("\t")
        where = f"{path}:{number}"
        if len(fields) != len(COLUMNS):
            raise DescriptionError(f"{where}: {len(fields)} columns, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        try:
            chain, length, position = int(row["chain"]), int(row["length"]), int(row["position"])
        except ValueError:
            raise DescriptionError(f"{where}: chain, length or position is no number") from None
        if row["inverted"] not in ("0", "1") or row["out_inverted"] not in ("0", "1"):
            raise DescriptionError(f"{where}: inverted is neither 0 nor 1")
        if not all(row.values()):
            raise DescriptionError(f"{where}: an empty column")
        head = {"scan_in": row["scan_in"], "scan_out": row["scan_out"], "clock": row["clock"],
                "length": length, "out_inverted": int(row["out_inverted"])}
        entry = chains.setdefault(chain, dict(head, flops=[]))
        if any(entry[key] != value for key, value in head.items()):
            raise DescriptionError(f"{where}: chain {chain} is described otherwise on an earlier row")
        if position != len(entry["flops"]):
            raise DescriptionError(f"{where}: position {position} of chain {chain}, {len(entry['flops'])} expected")
        if row["instance"] in instances:
            raise DescriptionError(f"{where}: {row['instance']} is listed twice")
        instances.add(row["instance"])
        entry["flops"].append((row["instance"], row["cell"], row["scan_data_pin"], row["scan_out_pin"],
                               int(row["inverted"])))
    if sorted(chains) != list(range(count)):
        raise DescriptionError(f"{path}: chains {sorted(chains)}, expected 0 to {count - 1}")
    for chain, entry in chains.items():
        if entry["length"] != len(entry["flops"]):
            raise DescriptionError(f"{path}: chain {chain} has length {entry['length']} and {len(entry['flops'])} flops")
    return chains


def differences(described, traced):
    """Where a description differs from the chains traced in a netlist, at most three a chain."""
    found = []
    for chain in sorted(set(described) | set(traced)):
        if chain not in described or chain not in traced:
            found.append(f"chain {chain} is only in the {'netlist' if chain in traced else 'description'}")
            continue
        first, second = described[chain], traced[chain]
        for key in ("scan_in", "scan_out", "clock", "length", "out_inverted"):
            if first[key] != second[key]:
                found.append(f"chain {chain}: {key} {first[key]} in the description, {second[key]} in the netlist")
        wrong = [position for position, (a, b) in enumerate(zip(first["flops"], second["flops"])) if a != b]
        for position in wrong[:3]:
            found.append(f"chain {chain} position {position}: {' '.join(map(str, first['flops'][position]))} "
                         f"in the description, {' '.join(map(str, second['flops'][position]))} in the netlist")
        if len(wrong) > 3:
            found.append(f"chain {chain}: {len(wrong)} positions differ in all")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--output", help="description file to write")
    parser.add_argument("--compare", help="description file to hold against the netlist")
    args = parser.parse_args()
    if not args.output and not args.compare:
        parser.error("give --output, --compare or both")

    netlist = Netlist(args.netlist, liberty_directions(args.liberty))
    if netlist.unknown_cells:
        sys.exit(f"FAIL cells without Liberty: {' '.join(sorted(netlist.unknown_cells))}")
    try:
        chains = trace_chains(netlist, args.chains)
    except ValueError as error:
        sys.exit(f"FAIL {error}")

    on_chains = set()
    for chain, entry in sorted(chains.items()):
        on_chains.update(instance for instance, *_ in entry["flops"])
        clock_nets = {netlist.net(instance, "CLK") for instance, *_ in entry["flops"]}
        print(f"chain {chain:2d}: {entry['length']:5d} flops, inverted {entry['out_inverted']}, clock {entry['clock']}, "
              f"{len(clock_nets)} clock nets")
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    off_chains = scan_flops - on_chains
    print(f"{len(on_chains)} of {len(scan_flops)} scan flops on the chains, {len(off_chains)} off them")
    for name in sorted(off_chains)[:20]:
        print(f"  off chain: {name}")

    if args.output:
        write_description(chains, args.output, args.netlist)
    if args.compare:
        try:
            found = differences(read_description(args.compare, args.chains), chains)
        except DescriptionError as error:
            found = [str(error)]
        for line in found:
            print(f"FAIL {line}")
        if found:
            return 1
        print(f"{args.compare}: the same chains as the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
