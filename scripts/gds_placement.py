import argparse
import collections
import re
import sys

import klayout.db as db

BOUNDARY = (189, 4)

# DEF orientation of each GDS transformation code (r0, r90, r180, r270, m0, m45, m90, m135)
ORIENTATIONS = ["N", "W", "S", "E", "FS", "FW", "FN", "FE"]


class PlacementError(Exception):
    pass


def read_components(path):
    units = None
    die = None
    placed = collections.Counter()
    unplaced = []
    in_section = False
    ended = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not in_section:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(number) for number in re.findall(r"-?\d+", line)]
                elif words[0] == "COMPONENTS":
                    in_section = True
                continue
            if words[0] == "END":
                ended = True
                break

            # a component may run over several lines up to its semicolon
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            name, master = fields[1], fields[2]
            match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(fields))
            if match:
                placed[(master, int(match.group(1)), int(match.group(2)), match.group(3))] += 1
            else:
                unplaced.append(name)
    if units is None or die is None or not ended:
        raise PlacementError(f"{path} lacks its UNITS, DIEAREA or a whole COMPONENTS section")
    if len(die) != 4:
        raise PlacementError(f"{path}: DIEAREA is not a rectangle")
    return units, die, placed, unplaced


def read_instances(path, units):
    layout = db.Layout()
    layout.read(path)
    scale = units * layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1:
        raise PlacementError(f"{path}: {len(tops)} top cells, expected one")
    top = tops[0]
    boundary = layout.find_layer(*BOUNDARY)

    # every cell with an outline is a placed component, vias have none
    found = collections.Counter()
    for instance in top.each_inst() if boundary is not None else []:
        cell = layout.cell(instance.cell_index)
        outline = cell.bbox_per_layer(boundary)
        if outline.empty():
            continue
        for element in instance.cell_inst.each_cplx_trans():
            corner = (element * outline).p1
            orientation = ORIENTATIONS[element.s_trans().rot]
            found[(cell.name, round(corner.x * scale), round(corner.y * scale), orientation)] += 1
    extent = top.bbox()
    return found, [round(value * scale) for value in (extent.left, extent.bottom, extent.right, extent.top)]


def main():
    parser = argparse.ArgumentParser(description="Check that every cell of a GDS sits where the DEF places it.")
    parser.add_argument("gds")
    parser.add_argument("def_path", metavar="def")
    options = parser.parse_args()

    try:
        units, die, placed, unplaced = read_components(options.def_path)
        found, extent = read_instances(options.gds, units)
    except (PlacementError, OSError, RuntimeError) as error:
        print(f"gds placement: ERROR {error}")
        return 1

    missing = placed - found
    extra = found - placed
    outside = extent[0] < die[0] or extent[1] < die[1] or extent[2] > die[2] or extent[3] > die[3]
    print(f"{sum(placed.values())} placed components in the DEF, {sum(found.values())} cells with an outline "
          f"in the GDS, {sum(missing.values())} not at their DEF place, {sum(extra.values())} in no DEF place")
    for (master, x, y, orientation), number in list(missing.items())[:5]:
        print(f"  not in the GDS: {master} {orientation} at ({x / units:.3f}, {y / units:.3f}) x {number}")
    for (master, x, y, orientation), number in list(extra.items())[:5]:
        print(f"  only in the GDS: {master} {orientation} at ({x / units:.3f}, {y / units:.3f}) x {number}")
    print(f"die ({die[0]} {die[1]}) ({die[2]} {die[3]}), GDS extent ({extent[0]} {extent[1]}) ({extent[2]} {extent[3]})")

    failed = False
    if unplaced:
        print(f"gds placement: ERROR {len(unplaced)} components without a place, first {unplaced[0]}")
        failed = True
    if missing or extra:
        failed = True
    if outside:
        print("gds placement: the GDS reaches beyond the die")
        failed = True
    print("gds placement: FAILED" if failed else "gds placement: passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
