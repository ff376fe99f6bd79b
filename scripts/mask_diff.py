#!/usr/bin/env python3
"""Mask change list of a metal-only ECO.

Compares the flattened top cell of two GDS files layer by layer (an XOR of the shapes and a
comparison of the texts, string and position), tiled and in several threads, and prints one line
for each GDS layer/datatype that differs. Fails when any layer outside Metal1..Metal5 and
Via1..Via4 differs, and when the two files can't be compared at all.

Exit status: 0 when only Metal1..Metal5/Via1..Via4 differ (or nothing), 1 when any other layer
differs, 2 when the comparison could not be made.
"""

import argparse
import math
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb
import klayout.tl as ktl

# The kit's layer table, read at run time for the layer names.
DEFAULT_LAYER_TABLE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech",
                                   "klayout", "tech", "sg13g2.lyp")

# Layers an ECO in metal only may change, with all their datatypes (drawing, pin, text, ...).
METAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4")
TOP_METAL_LAYERS = ("TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

# A text is compared as a box of 2 x 2 database units that carries its string.
TEXT_HALF_SIZE = 1
TEXT_BOX_AREA = (2 * TEXT_HALF_SIZE) ** 2
# Most texts one tile may list in full; far above the texts of the whole chip.
TEXT_LIMIT = 2000000000


class Failure(Exception):
    pass


def read_layer_table(path):
    """(layer, datatype) -> name such as "Metal2.drawing", from the kit's .lyp file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"can't read the kit's layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.strip())
    layer_numbers = {}
    for (layer, _datatype), name in names.items():
        layer_numbers.setdefault(name.split(".")[0], set()).add(layer)
    for base in METAL_LAYERS + TOP_METAL_LAYERS:
        if len(layer_numbers.get(base, ())) != 1:
            raise Failure(f"{path}: no single GDS layer number for {base}")
    metal_numbers = {layer_numbers[base].pop() for base in METAL_LAYERS}
    top_metal_numbers = {layer_numbers[base].pop() for base in TOP_METAL_LAYERS}
    return names, metal_numbers, top_metal_numbers


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"{path}: can't be read: {error}")
    tops = layout.top_cells()
    if top_name:
        tops = [cell for cell in tops if cell.name == top_name]
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise Failure(f"{path}: top cells {names}; expected one" + (f" named {top_name}" if top_name else ""))
    return layout, tops[0]


def used_layers(layout, top):
    """(layer, datatype) -> layer index, for the layers with shapes or texts in the top cell's tree."""
    used = {}
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


def layers_with_texts(layout, top):
    """Layer indexes that hold texts in the top cell or in any cell below it."""
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    return {index for index in layout.layer_indexes()
            if any(next(iter(cell.shapes(index).each(kdb.Shapes.STexts)), None) for cell in cells)}


def compare(arguments, names, metal_numbers, top_metal_numbers):
    base_layout, base_top = read_gds(arguments.base_gds, arguments.top)
    new_layout, new_top = read_gds(arguments.new_gds, arguments.top)
    if base_top.name != new_top.name:
        raise Failure(f"top cells differ: {base_top.name} in {arguments.base_gds}, {new_top.name} in {arguments.new_gds}")
    if base_layout.dbu != new_layout.dbu:
        raise Failure(f"database units differ: {base_layout.dbu} and {new_layout.dbu} um")
    if base_top.dbbox() != new_top.dbbox():
        raise Failure(f"bounding boxes of {base_top.name} differ: {base_top.dbbox()} and {new_top.dbbox()} um")
    print(f"top cell {base_top.name}, bounding box {base_top.dbbox()} um, dbu {base_layout.dbu} um")

    base_layers = used_layers(base_layout, base_top)
    new_layers = used_layers(new_layout, new_top)
    layers = sorted(set(base_layers) | set(new_layers))
    base_text_layers = layers_with_texts(base_layout, base_top)
    new_text_layers = layers_with_texts(new_layout, new_top)

    # The tiles cover the top cell's bounding box, which is the same in both files, and a margin
    # of 1 um so that the box of a text on its edge lies within the tiles.
    processor = kdb.TilingProcessor()
    processor.dbu = base_layout.dbu
    extent = base_top.dbbox().enlarged(1.0, 1.0)
    columns = max(1, math.ceil(extent.width() / arguments.tile))
    rows = max(1, math.ceil(extent.height() / arguments.tile))
    processor.tile_origin(extent.left, extent.bottom)
    processor.tile_size(extent.width() / columns, extent.height() / rows)
    processor.tiles(columns, rows)
    processor.threads = arguments.threads
    processor.var("same", kdb.PropertyConstraint.SamePropertiesConstraint)
    processor.var("limit", TEXT_LIMIT)
    markers = None
    if arguments.markers:
        markers = kdb.Layout()
        markers.dbu = base_layout.dbu
        marker_top = markers.create_cell(base_top.name)
    sums = {}
    texts_kept = []  # the tiling processor needs the Texts objects alive while it runs
    for number, (layer, datatype) in enumerate(layers):
        info = kdb.LayerInfo(layer, datatype)
        # A layer missing from one file is read there as an empty layer.
        base_index = base_layers.get((layer, datatype), base_layout.layer(info))
        new_index = new_layers.get((layer, datatype), new_layout.layer(info))
        shapes_sum, texts_sum = ktl.Value(0.0), ktl.Value(0.0)
        sums[(layer, datatype)] = (shapes_sum, texts_sum)
        a, b = f"a{number}", f"b{number}"
        processor.input(a, base_layout, base_top.cell_index(), base_index)
        processor.input(b, new_layout, new_top.cell_index(), new_index)
        processor.output(f"shapes{number}", shapes_sum)
        # The XOR of the two layers can only be non-empty where a polygon of one has no identical
        # twin in the other (d), so it is made of the polygons that touch d and clipped to d.
        # Polygons are taken as they are (no merging) for this match.
        script = (f"{a}.merged_semantics = false; {b}.merged_semantics = false; "
                  f"var d = {a}.not_in({b}) + {b}.not_in({a}); "
                  f"var x = d.is_empty ? d : (_tile & d & ({a}.interacting(d) ^ {b}.interacting(d))); "
                  f"_output(shapes{number}, to_f(x.area))")
        if markers:
            processor.output(f"markers{number}", markers, marker_top.cell_index(), markers.layer(info))
            script += f"; _output(markers{number}, x)"
        processor.queue(script)
        if base_index in base_text_layers or new_index in new_text_layers:
            base_texts = kdb.Texts(kdb.RecursiveShapeIterator(base_layout, base_top, base_index))
            new_texts = kdb.Texts(kdb.RecursiveShapeIterator(new_layout, new_top, new_index))
            texts_kept += [base_texts, new_texts]
            ta, tb, box = f"ta{number}", f"tb{number}", f"polygons({TEXT_HALF_SIZE}, 1)"
            processor.input(ta, base_texts)
            processor.input(tb, new_texts)
            processor.output(f"texts{number}", texts_sum)
            # Texts listed alike (string, position, in the same order) are equal; otherwise each
            # text becomes a small box carrying its string, and boxes without a twin of the same
            # string in the other file are counted by their area.
            processor.queue(f"var listed_alike = {ta}.to_s(limit) == {tb}.to_s(limit); "
                            f"var x = listed_alike ? 0.0 : to_f((_tile & {ta}.{box}.not({tb}.{box}, same)).area "
                            f"+ (_tile & {tb}.{box}.not({ta}.{box}, same)).area); "
                            f"_output(texts{number}, x)")

    start = time.time()
    try:
        processor.execute("mask XOR")
    except RuntimeError as error:
        raise Failure(f"the XOR did not run: {error}")
    runtime = time.time() - start
    if markers:
        markers.write(arguments.markers)

    differing = []
    for layer, datatype in layers:
        shapes_sum, texts_sum = sums[(layer, datatype)]
        area = shapes_sum.value * base_layout.dbu ** 2
        texts = max(1, round(texts_sum.value / TEXT_BOX_AREA)) if texts_sum.value > 0 else 0
        only = ""
        if (layer, datatype) not in new_layers:
            only = "only in base"
        elif (layer, datatype) not in base_layers:
            only = "only in new"
        if shapes_sum.value > 0 or texts > 0 or only:
            differing.append((layer, datatype, area, texts, only))
    return differing, len(layers), runtime


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("base_gds", help="GDS of the release the masks were made from")
    parser.add_argument("new_gds", help="GDS of the ECO")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um (default 200)")
    parser.add_argument("--top", help="name of the top cell, when a file holds several")
    parser.add_argument("--layer-table", default=DEFAULT_LAYER_TABLE, help="the kit's .lyp file")
    parser.add_argument("--markers", help="write the XOR shapes to this GDS")
    arguments = parser.parse_args()

    total_start = time.time()
    try:
        names, metal_numbers, top_metal_numbers = read_layer_table(arguments.layer_table)
        differing, compared, runtime = compare(arguments, names, metal_numbers, top_metal_numbers)
    except Failure as error:
        print(f"MASK FAIL: {error}")
        return 2

    print(f"{'layer':24s} {'gds':8s} {'area_um2':>14s} {'texts':>8s}  note")
    failures = []
    for layer, datatype, area, texts, only in differing:
        name = names.get((layer, datatype), "(not in the kit's table)")
        print(f"{name:24s} {f'{layer}/{datatype}':8s} {area:14.3f} {texts:8d}  {only}")
        if layer in metal_numbers:
            continue
        kind = "top metal layer" if layer in top_metal_numbers else "base layer"
        failures.append(f"MASK FAIL: {kind} {name} ({layer}/{datatype}) differs by {area:.3f} um2"
                        + (f" and {texts} texts" if texts else "") + (f", {only}" if only else ""))
    print(f"compared {compared} layers of the flattened top cell, XOR in {runtime:.1f} s with "
          f"{arguments.threads} threads and {arguments.tile:g} um tiles; total {time.time() - total_start:.1f} s")
    for failure in failures:
        print(failure)
    if failures:
        print(f"MASKS: {len(differing)} layers differ, {len(failures)} of them outside Metal1 to Metal5 and their vias")
        return 1
    if differing:
        print(f"MASKS: {len(differing)} layers differ, all in Metal1 to Metal5 and their vias")
    else:
        print("MASKS: no layer differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
