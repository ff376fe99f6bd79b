#!/usr/bin/env python3

import argparse
import sys

from scan_chains import DescriptionError, read_description


def escaped(instance):
    return "\\" + instance + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--description", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--scope", default="dut", help="instance of the block in the bench")
    parser.add_argument("--header", required=True, help="SystemVerilog include written for the shift bench")
    args = parser.parse_args()

    try:
        chains = read_description(args.description, args.chains)
    except DescriptionError as error:
        print(f"FAIL {error}")
        return 1

    longest = max(entry["length"] for entry in chains.values())
    order = sorted(chains)
    with open(args.header, "w") as header:
        header.write(f"// Written by scripts/scan_header.py from {args.description}\n")
        header.write(f"localparam int CHAINS = {len(order)};\n")
        header.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                     + ", ".join(str(chains[chain]["length"]) for chain in order) + "};\n")
        header.write("localparam bit CHAIN_INVERTED [CHAINS] = '{"
                     + ", ".join(str(chains[chain]["out_inverted"]) for chain in order) + "};\n")
        header.write(f"localparam int LONGEST = {longest};\n\n")

        # Bit p of each vector is the flop at position p of the chain.
        polarities = []
        for chain in order:
            bits = [flop[4] for flop in chains[chain]["flops"]]
            value = sum(bit << position for position, bit in enumerate(bits))
            polarities.append(f"{longest}'h{value:x}")
        header.write("localparam bit [LONGEST-1:0] FLOP_INVERTED [CHAINS] = '{\n  "
                     + ",\n  ".join(polarities) + "};\n\n")
        header.write("wire [LONGEST-1:0] flop_state [CHAINS];\n")
        for chain in order:
            flops = chains[chain]["flops"]
            terms = [f"{args.scope}.{escaped(instance)}.Q" for instance, *_ in reversed(flops)]
            if len(flops) < longest:
                terms.insert(0, f"{longest - len(flops)}'b0")
            header.write(f"assign flop_state[{chain}] = {{\n  " + ",\n  ".join(terms) + "};\n")
    print(f"{args.header}: {len(order)} chains, {sum(len(entry['flops']) for entry in chains.values())} flops "
          f"from {args.description}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
