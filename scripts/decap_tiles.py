#!/usr/bin/env python3
"""Power density and decap cells by tile of a final DEF, from the sign-off's per-instance power."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DECAP_MASTER = re.compile(r"^sg13g2_decap_\d+$")
FILL_MASTER = re.compile(r"^sg13g2_fill_\d+$")


class Failure(Exception):
    pass


def read_lef(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Failure("no MACRO sizes in the LEF files")
    return sizes


def read_def(path, sizes):
    units = None
    cells = {}
    in_components = False
    expected = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
                expected = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    raise Failure(f"{path}: component line not read: {line.strip()}")
                name, master, _, x, y = match.groups()
                if master not in sizes:
                    raise Failure(f"{path}: {master} not in the LEF files")
                cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    if units is None or expected is None or len(cells) != expected:
        raise Failure(f"{path}: {len(cells)} components read, {expected} declared")
    return cells


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise Failure(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0].replace("\\", "")] = float(fields[column])
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off's power check")
    parser.add_argument("--origin", type=float, nargs=2, default=(30.24, 30.24), metavar=("X", "Y"))
    parser.add_argument("--tile", type=float, nargs=2, default=(39.84, 41.58), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--strip", type=float, nargs=2, action="append", default=[], metavar=("Y0", "Y1"))
    parser.add_argument("--top", type=int, default=10)
    arguments = parser.parse_args()
    try:
        sizes = read_lef(arguments.lef)
        cells = read_def(arguments.def_path, sizes)
        power = read_power(arguments.power)
    except (Failure, OSError, ValueError) as error:
        print(f"decap_tiles: {error}", file=sys.stderr)
        return 2

    # Every standard cell of the layout must have a power figure, fill and decap included.
    missing = [name for name, (master, _, _) in cells.items()
               if not master.startswith("RM_") and name not in power]
    if missing:
        print(f"decap_tiles: {len(missing)} cells without power, such as {missing[0]}", file=sys.stderr)
        return 2

    width, height = arguments.tile
    tile_power = collections.Counter()
    decap_count = collections.Counter()
    decap_area = collections.Counter()
    decap_power = 0.0
    for name, (master, x, y) in cells.items():
        if master.startswith("RM_"):
            continue
        tile = (int((x - arguments.origin[0]) // width), int((y - arguments.origin[1]) // height))
        tile_power[tile] += power[name]
        if DECAP_MASTER.match(master):
            decap_count[tile] += 1
            decap_area[tile] += sizes[master][0] * sizes[master][1]
            decap_power += power[name]

    def strip_at(y):
        for index, (low, high) in enumerate(arguments.strip):
            if low <= y < high:
                return f"S{index + 1}"
        return "other"

    def strip_of(tile):
        return strip_at(arguments.origin[1] + (tile[1] + 0.5) * height)

    strip_decaps = collections.Counter(strip_at(y) for master, _, y in cells.values() if DECAP_MASTER.match(master))

    tile_area = width * height
    print(f"tiles {width} x {height} um, standard-cell power {sum(tile_power.values()) * 1e3:.3f} mW, "
          f"decap cells {sum(decap_count.values())} with {decap_power * 1e6:.2f} uW")
    print(f"{'tile':>10s} {'strip':>6s} {'mW/mm2':>8s} {'decap':>6s} {'decap um2':>10s}")
    ranked = sorted(tile_power, key=lambda tile: -tile_power[tile])
    for tile in ranked[:arguments.top]:
        print(f"{str(tile):>10s} {strip_of(tile):>6s} {tile_power[tile] * 1e3 / (tile_area * 1e-6):8.1f} "
              f"{decap_count[tile]:6d} {decap_area[tile]:10.1f}")
    # Density goes by the tile's centre, decap cells by their own row.
    groups = collections.defaultdict(lambda: [0, 0.0])
    for tile in tile_power:
        group = groups[strip_of(tile)]
        group[0] += 1
        group[1] += tile_power[tile]
    for name in sorted(groups):
        count, total = groups[name]
        print(f"{name}: {count} tiles, mean {total * 1e3 / (count * tile_area * 1e-6):.1f} mW/mm2, "
              f"{strip_decaps[name]} decap cells")
    for share in (10, 25, 50):
        hottest = ranked[:max(1, len(ranked) * share // 100)]
        print(f"hottest {share}% of tiles: {sum(decap_count[tile] for tile in hottest)} decap cells, "
              f"{sum(1 for tile in hottest if strip_of(tile) != 'other')} of {len(hottest)} in a strip")
    return 0


if __name__ == "__main__":
    sys.exit(main())
