#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
EDGE_ORDER = ("west", "east", "north", "south")


class PinError(Exception):
    pass


def read_pins(path):
    """Pins of the DEF's PINS section, each with its shapes in die coordinates (DEF units)."""
    units = None
    die = None
    declared = None
    pins = []
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS "):
                declared = int(line.split()[1])
                break
        if units is None or die is None or declared is None:
            raise PinError(f"{path}: no UNITS, DIEAREA or PINS line before the pins")

        pin = None
        for line in design:
            if line.startswith("END PINS"):
                break
            start = PIN_START.match(line)
            if start:
                pin = {"name": start.group(1), "flags": start.group(3), "shapes": [], "origin": None}
                pins.append(pin)
                continue
            if pin is None:
                raise PinError(f"{path}: line outside a pin: {line.strip()}")
            shape = SHAPE.search(line)
            placement = PLACEMENT.search(line)
            if shape:
                layer, *box = shape.groups()
                pin["shapes"].append((layer, tuple(int(value) for value in box)))
            elif placement:
                if placement.group(4) != "N":
                    raise PinError(f"pin {pin['name']}: orientation {placement.group(4)} is not handled")
                pin["origin"] = (int(placement.group(2)), int(placement.group(3)))
            elif line.strip() not in ("+ PORT", ""):
                raise PinError(f"pin {pin['name']}: unparsed line: {line.strip()}")
        else:
            raise PinError(f"{path}: no END PINS")

    if len(pins) != declared:
        raise PinError(f"{path}: PINS {declared} declared, {len(pins)} read")
    for pin in pins:
        if pin["origin"] is None or not pin["shapes"]:
            raise PinError(f"pin {pin['name']}: no placement or no shape")
        x, y = pin["origin"]
        pin["shapes"] = [(layer, (x + x0, y + y0, x + x1, y + y1)) for layer, (x0, y0, x1, y1) in pin["shapes"]]
    return units, die, pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    edges = [name for name, touches in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                         ("south", y0 <= die[1]), ("north", y1 >= die[3])) if touches]
    if len(edges) != 1:
        raise PinError(f"box {box} touches {len(edges)} die edges")
    return edges[0]


def compress(names):
    """Bus bits in one bracket, runs as ranges, e.g. haddr[11,9:7,0]."""
    buses = defaultdict(list)
    scalars = []
    for name in names:
        bit = BIT.match(name)
        if bit:
            buses[bit.group(1)].append(int(bit.group(2)))
        else:
            scalars.append(name)
    words = sorted(scalars)
    for bus in sorted(buses):
        bits = sorted(buses[bus], reverse=True)
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] - 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts = [f"{high}" if high == low else f"{high}:{low}" for high, low in runs]
        words.append(f"{bus}[{','.join(parts)}]")
    return words


def fill(words, width):
    """Lines of at most width characters, broken between words, or after a comma in a long word."""
    pieces = []
    for word in words:
        pieces.extend(word.replace(",", ",\n").split("\n") if len(word) > width // 2 else [word])
        pieces[-1] += ", "
    pieces[-1] = pieces[-1][:-2]
    lines = [""]
    for piece in pieces:
        if lines[-1] and len(lines[-1].rstrip()) + len(piece.rstrip()) > width:
            lines.append(piece)
        else:
            lines[-1] += piece
    return [line.rstrip() for line in lines]


def clusters(members, axis, gap):
    """Pins of one edge in runs along it, a new run after a gap wider than gap."""
    members = sorted(members, key=lambda member: member[1][axis])
    runs = [[members[0]]]
    for member in members[1:]:
        if member[1][axis] - runs[-1][-1][1][axis + 2] > gap:
            runs.append([member])
        else:
            runs[-1].append(member)
    return runs


def table(headers, rows):
    """A simple reStructuredText table; a row's last cell may hold several lines."""
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers) - 1)]
    widths.append(max(len(headers[-1]), *(len(line) for row in rows for line in row[-1])))
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        for index, line in enumerate(row[-1]):
            cells = (*row[:-1], line) if index == 0 else (*[""] * (len(row) - 1), line)
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def pin_rows(edges, units):
    """One row for each signal pin, by edge and along it, with the centre of its shape."""
    rows = []
    for edge in EDGE_ORDER:
        axis = 1 if edge in ("west", "east") else 0
        for name, box, layer in sorted(edges.get(edge, []), key=lambda member: member[1][axis]):
            x = (box[0] + box[2]) / 2 / units
            y = (box[1] + box[3]) / 2 / units
            size = f"{(box[2] - box[0]) / units:.2f} x {(box[3] - box[1]) / units:.2f}"
            rows.append((edge, name, layer, f"{x:.3f}", f"{y:.3f}", [size]))
    return rows


def supply_rows(supplies, units):
    rows = []
    for name in sorted(supplies):
        shapes = supplies[name]
        boxes = sorted(box for _, box in shapes)
        widths_um = sorted({(box[2] - box[0]) / units for box in boxes})
        pitches = sorted({round((second[0] - first[0]) / units, 3) for first, second in zip(boxes, boxes[1:])})
        rows.append((name, " ".join(sorted({layer for layer, _ in shapes})), f"{len(boxes)}",
                     " ".join(f"{width:g}" for width in widths_um), " ".join(f"{pitch:g}" for pitch in pitches),
                     f"{boxes[0][0] / units:.2f} to {boxes[0][2] / units:.2f}",
                     f"{boxes[-1][0] / units:.2f} to {boxes[-1][2] / units:.2f}",
                     [f"{min(box[1] for box in boxes) / units:.2f} to {max(box[3] for box in boxes) / units:.2f}"]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--width", type=int, default=60, help="width of the pins column")
    parser.add_argument("--gap", type=float, default=100.0, help="um between pins that starts a new span")
    parser.add_argument("--output", help="write a reStructuredText include with a table of every pin and "
                                         "of the supply straps as well")
    parser.add_argument("--run", default="", help="the layout run that the DEF is of, named in the include")
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
        edges = defaultdict(list)
        supplies = {}
        for pin in pins:
            if "+ SPECIAL" in pin["flags"]:
                supplies[pin["name"]] = pin["shapes"]
                continue
            if len(pin["shapes"]) != 1:
                raise PinError(f"pin {pin['name']}: {len(pin['shapes'])} shapes, one expected")
            layer, box = pin["shapes"][0]
            try:
                edge = edge_of(box, die)
            except PinError as error:
                raise PinError(f"pin {pin['name']}: {error}") from None
            edges[edge].append((pin["name"], box, layer))
    except (OSError, ValueError, PinError) as error:
        print(f"FAIL {error}")
        return 1
    if not edges or not supplies:
        print("FAIL no signal or no supply pins")
        return 1

    # SIGNAL PINS
    rows = []
    signal_count = 0
    for edge in EDGE_ORDER:
        if edge not in edges:
            continue
        axis = 1 if edge in ("west", "east") else 0
        coordinate = "y" if axis else "x"
        for run in clusters(edges[edge], axis, args.gap * units):
            low = min(box[axis] for _, box, _ in run) / units
            high = max(box[axis + 2] for _, box, _ in run) / units
            span = f"{coordinate} {low:.2f} to {high:.2f}"
            for layer in sorted({layer for _, _, layer in run}):
                names = [name for name, _, pin_layer in run if pin_layer == layer]
                signal_count += len(names)
                rows.append((edge, span, layer, f"{len(names)}", fill(compress(names), args.width)))
                span = ""

    spans = table(("edge", "span (um)", "layer", "count", "pins"), rows)
    print("\n".join(spans))
    print(f"{signal_count} signal pins")
    if args.output:
        with open(args.def_file, "rb") as design:
            digest = hashlib.sha256(design.read()).hexdigest()
        run = f" of ``{args.run}``" if args.run else ""
        lines = [f".. Generated by scripts/pin_table.py from the final DEF{run} ({os.path.basename(args.def_file)},",
                 f"   sha256 {digest[:8]}...). Do not edit: run the script again on a new layout.", ""]
        lines += [f"Pin groups{run} by edge, from the first pin shape to the last:", ""] + spans
        lines += ["", f"Every signal pin{run}, by edge and along it. Positions are the centre of the pin",
                  "shape in um from the die's south-west corner.", ""]
        lines += table(("edge", "pin", "layer", "x (um)", "y (um)", "shape (um)"), pin_rows(edges, units))
        lines += ["", f"Supply straps{run}, the block's supply pins:", ""]
        lines += table(("net", "layer", "straps", "width (um)", "pitch (um)", "first strap, x (um)",
                        "last strap, x (um)", "y (um)"), supply_rows(supplies, units))
        with open(args.output, "w") as output:
            output.write("\n".join(lines) + "\n")

    # SUPPLY PINS
    for name in sorted(supplies):
        shapes = supplies[name]
        layers = sorted({layer for layer, _ in shapes})
        boxes = sorted(box for _, box in shapes)
        widths_um = sorted({(box[2] - box[0]) / units for box in boxes})
        pitches = sorted({round((second[0] - first[0]) / units, 3) for first, second in zip(boxes, boxes[1:])})
        print(f"{name}: {len(boxes)} shapes on {' '.join(layers)}, width {' '.join(f'{w:g}' for w in widths_um)} um, "
              f"pitch {' '.join(f'{p:g}' for p in pitches)} um, "
              f"x {boxes[0][0] / units:.2f} to {boxes[-1][2] / units:.2f}, "
              f"y {min(box[1] for box in boxes) / units:.2f} to {max(box[3] for box in boxes) / units:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
