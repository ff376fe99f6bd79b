#!/usr/bin/env python3
"""Cut a window out of a GDS, or count the DRC markers of such a window by rule."""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb
import klayout.rdb as krdb


class Failure(Exception):
    pass


def cut(arguments):
    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{arguments.gds}: {len(tops)} top cells, expected one")
    x0, y0, x1, y1 = arguments.window
    box = kdb.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
    index = layout.clip(tops[0].cell_index(), box)
    layout.rename_cell(index, arguments.name)
    options = kdb.SaveLayoutOptions()
    options.select_cell(index)
    layout.write(arguments.output, options)
    shapes = sum(1 for _ in layout.cell(index).begin_shapes_rec(layout.layer(8, 0)))
    print(f"{arguments.output}: window {x0} {y0} {x1} {y1} um of {tops[0].name}, {shapes} Metal1 shapes")
    if shapes == 0:
        raise Failure("the window holds no Metal1 drawing")


# MARKERS
# A marker within the border band may come from a shape that the cut itself made, so
# those are counted apart.
def count(arguments):
    x0, y0, x1, y1 = arguments.window
    inner = kdb.DBox(x0 + arguments.border, y0 + arguments.border, x1 - arguments.border, y1 - arguments.border)
    inside = collections.Counter()
    edge = collections.Counter()
    for report in arguments.reports:
        count_report(report, inner, inside, edge)
    for name in sorted(set(inside) | set(edge)):
        print(f"{name:24s} inside {inside[name]:6d}   border band {edge[name]:6d}")
    print(f"{len(arguments.reports)} reports, markers: {sum(inside.values())} inside, "
          f"{sum(edge.values())} in the {arguments.border} um border band")
    return 1 if sum(inside.values()) else 0


def count_report(report, inner, inside, edge):
    # A report without rule categories comes from a deck that did not run.
    root = ElementTree.parse(report).getroot()
    if root.find("categories") is None or not list(root.find("categories")):
        raise Failure(f"{report}: no rule categories")
    database = krdb.ReportDatabase("window")
    database.load(report)
    categories = {category.rdb_id(): category.name() for category in database.each_category()}
    for item in database.each_item():
        box = kdb.DBox()
        for value in item.each_value():
            if value.is_box():
                box += value.box()
            elif value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
        name = categories.get(item.category_id(), "?")
        if not box.empty() and inner.contains(box.p1) and inner.contains(box.p2):
            inside[name] += 1
        else:
            edge[name] += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cutter = commands.add_parser("cut")
    cutter.add_argument("gds")
    cutter.add_argument("output")
    cutter.add_argument("--window", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    cutter.add_argument("--name", default="window")
    counter = commands.add_parser("count")
    counter.add_argument("reports", nargs="+")
    counter.add_argument("--window", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    counter.add_argument("--border", type=float, default=2.0)
    arguments = parser.parse_args()
    try:
        if arguments.command == "cut":
            cut(arguments)
            return 0
        return count(arguments)
    except (Failure, OSError, RuntimeError) as error:
        print(f"gds_window: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
