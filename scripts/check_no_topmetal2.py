#!/usr/bin/env python3
"""Fail if a GDS holds any shape on TopMetal2 or its via layer TopVia2."""

import argparse
import os
import sys

import klayout.db as db

CHECKED_LAYERS = ("TopMetal2", "TopVia2")


def layer_numbers(map_path):
    numbers = {}
    with open(map_path) as layer_map:
        for line in layer_map:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            name, _purposes, number, _datatype = fields
            if name in CHECKED_LAYERS:
                numbers[int(number)] = name
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--map", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map"))
    args = parser.parse_args()

    numbers = layer_numbers(args.map)
    missing = set(CHECKED_LAYERS) - set(numbers.values())
    if missing:
        sys.exit(f"FAIL: {args.map} has no layer number for {', '.join(sorted(missing))}")

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL: {args.gds} has {len(tops)} top cells, expected one")
    top = tops[0]

    # Every datatype of the layer counts (drawing, pin, fill, text), through the whole hierarchy.
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        count = 0
        box = db.Box()
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            box += shapes.shape().bbox().transformed(shapes.trans())
            shapes.next()
        if count:
            found += count
            print(f"{numbers[info.layer]} ({info.layer}/{info.datatype}): {count} shapes within "
                  f"{box.to_dtype(layout.dbu)} um")

    print(f"{top.name}: {found} shapes on {' or '.join(CHECKED_LAYERS)} "
          f"(layers {', '.join(str(number) for number in sorted(numbers))} of {os.path.basename(args.map)})")
    if found:
        print("FAIL: the block's GDS must leave TopMetal2 to the chip")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
