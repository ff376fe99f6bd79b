#!/usr/bin/env python3
"""Write a copy of a GDS with one cell instance of the top cell moved, as a bad input for mask_diff.py."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input_gds")
    parser.add_argument("output_gds")
    parser.add_argument("cell", help="name of the instantiated cell, e.g. sg13g2_inv_2")
    parser.add_argument("dx", type=float, help="move in x, um")
    parser.add_argument("dy", type=float, help="move in y, um")
    parser.add_argument("--index", type=int, default=0, help="which instance of the cell, in file order (default 0)")
    arguments = parser.parse_args()

    layout = kdb.Layout()
    layout.read(arguments.input_gds)
    top = layout.top_cell()
    instances = [instance for instance in top.each_inst() if instance.cell.name == arguments.cell]
    if arguments.index >= len(instances):
        print(f"{arguments.input_gds}: {len(instances)} instances of {arguments.cell} in {top.name}, "
              f"no index {arguments.index}")
        return 1
    instance = instances[arguments.index]
    before = instance.dcplx_trans
    instance.transform(kdb.DTrans(arguments.dx, arguments.dy))
    layout.write(arguments.output_gds)
    print(f"{arguments.cell} instance {arguments.index} of {len(instances)}: {before} -> {instance.dcplx_trans} um; "
          f"wrote {arguments.output_gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
