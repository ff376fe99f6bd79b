#!/usr/bin/env python3
"""Checks the block's hand-off views against the final layout and against each other."""

import argparse
import re
import sys

SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = {"TopMetal1"}
CHIP_LAYERS = {"TopMetal2"}
PHYSICAL_ONLY = {"CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP"}
TOLERANCE_UM = 0.001


def read_lef(path):
    macro = {"pins": {}, "obstructions": set()}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"layers": set(), "shapes": [], "direction": None, "use": None}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER" and (pin is not None or in_obstruction):
                layer = words[1]
                if in_obstruction:
                    macro["obstructions"].add(layer)
                else:
                    pin["layers"].add(layer)
            elif words[0] == "RECT" and pin is not None:
                box = tuple(float(value) for value in words[1:5])
                pin["shapes"].append((layer, box))
    return macro


def transform(box, origin, orientation):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    points = [turned(x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    layout = {"pins": {}}
    statement = []
    in_pins = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                layout["die"] = numbers[:4]
            elif words[0] == "PINS":
                in_pins = True
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif in_pins:
                statement.extend(words)
                if words[-1] == ";":
                    add_def_pin(layout, statement)
                    statement = []
    if "die" not in layout or not layout["pins"]:
        sys.exit(f"FAIL no die area or pins in {path}")
    return layout


def add_def_pin(layout, words):
    scale = layout["units"]
    pin = {"layers": set(), "shapes": [], "direction": None, "use": None}
    layout["pins"][words[1]] = pin
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = [float(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            pending.append((layer, tuple(numbers[:4])))
            pin["layers"].add(layer)
        elif word in ("PLACED", "FIXED"):
            origin = (float(words[index + 2]), float(words[index + 3]))
            orientation = words[index + 5]
            for layer, box in pending:
                placed = transform(box, origin, orientation)
                pin["shapes"].append((layer, tuple(value / scale for value in placed)))
            pending = []
        index += 1


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    for (layer_a, box_a), (layer_b, box_b) in zip(sorted(first), sorted(second)):
        if layer_a != layer_b or any(abs(a - b) > TOLERANCE_UM for a, b in zip(box_a, box_b)):
            return False
    return True


def check_lef(lef_path, def_path, errors):
    macro = read_lef(lef_path)
    layout = read_def(def_path)
    scale = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    die = ((x1 - x0) / scale, (y1 - y0) / scale)
    print(f"LEF {macro.get('name')} size {macro['size'][0]:.2f} x {macro['size'][1]:.2f} um, "
          f"DEF die {die[0]:.2f} x {die[1]:.2f} um")
    if x0 != 0 or y0 != 0 or any(abs(a - b) > TOLERANCE_UM for a, b in zip(macro["size"], die)):
        errors.append("LEF size differs from the DEF's die area")

    lef_names = set(macro["pins"])
    def_names = set(layout["pins"])
    print(f"pins: {len(lef_names)} in the LEF, {len(def_names)} in the DEF")
    for name in sorted(def_names - lef_names):
        errors.append(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(lef_names - def_names):
        errors.append(f"pin {name} of the LEF is not in the DEF")

    moved = 0
    for name in sorted(lef_names & def_names):
        lef_pin = macro["pins"][name]
        def_pin = layout["pins"][name]
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            errors.append(f"pin {name}: {lef_pin['direction']} {lef_pin['use']} in the LEF, "
                          f"{def_pin['direction']} {def_pin['use']} in the DEF")
        if not same_shapes(lef_pin["shapes"], def_pin["shapes"]):
            moved += 1
            errors.append(f"pin {name}: shapes differ from the DEF's")
        allowed = SUPPLY_LAYERS if lef_pin["use"] in ("POWER", "GROUND") else SIGNAL_LAYERS
        if not lef_pin["layers"] or not lef_pin["layers"] <= allowed:
            errors.append(f"pin {name} on {sorted(lef_pin['layers'])}, allowed {sorted(allowed)}")

    layers = {}
    for name, pin in macro["pins"].items():
        for layer in pin["layers"]:
            layers.setdefault(layer, set()).add(name)
    summary = ", ".join(f"{layer} {len(names)}" for layer, names in sorted(layers.items()))
    print(f"pins by layer: {summary}; pin shapes differing from the DEF: {moved}")
    supplies = sorted(name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    print(f"supply pins: {' '.join(supplies)}")
    if not supplies:
        errors.append("no supply pin in the LEF")
    print(f"obstructions on: {' '.join(sorted(macro['obstructions']))}")
    if not macro["obstructions"]:
        errors.append("no obstruction in the LEF")
    used = macro["obstructions"].union(*(pin["layers"] for pin in macro["pins"].values()))
    if used & CHIP_LAYERS:
        errors.append(f"LEF uses {sorted(used & CHIP_LAYERS)}, which is left to the chip")


def physical_only_masters(cell_lefs):
    masters = set()
    for path in cell_lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["CLASS"] and name and " ".join(words[1:]).rstrip(" ;") in PHYSICAL_ONLY:
                    masters.add(name)
    return masters


def check_netlist(netlist_path, cell_lefs, errors):
    masters = physical_only_masters(cell_lefs)
    if not masters:
        errors.append("no physical-only cell found in the cell LEFs")
        return
    instances = 0
    physical = 0
    pattern = re.compile(r"^\s*(\S+)\s+\S+\s*\(")
    with open(netlist_path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            instances += 1
            if match.group(1) in masters:
                physical += 1
    print(f"netlist: {instances} instances, {physical} of the {len(masters)} physical-only masters")
    if instances == 0:
        errors.append("no instance in the netlist")
    if physical:
        errors.append(f"netlist holds {physical} physical-only instances")


def read_clock_to_output(path):
    """First entry (least slew and load) of each rising-edge table, by output pin and clock."""
    tables = {}
    pin = None
    related = None
    kind = None
    values = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
            if match:
                related = match.group(1)
                kind = None
                continue
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"\s*(cell_rise|cell_fall)\s*\(", line)
            if match and kind == "rising_edge":
                values = []
                continue
            if values is not None:
                values.extend(float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line))
                if "}" in line or ");" in line:
                    tables.setdefault((pin, related), []).append(values[0])
                    values = None
    return tables


def check_liberty(corners, errors):
    figures = {}
    for corner, path in corners:
        tables = read_clock_to_output(path)
        if not tables:
            errors.append(f"no clock-to-output arc in {path}")
            continue
        figures[corner] = tables
        for clock in sorted({related for _, related in tables}):
            values = [value for (_, related), entries in tables.items() if related == clock for value in entries]
            print(f"{corner} clock to output from {clock}: {min(values):.3f} to {max(values):.3f} ns "
                  f"over {sum(1 for _, related in tables if related == clock)} outputs")
    names = [corner for corner, _ in corners]
    if "slow" in figures and "fast" in figures:
        slow, fast = figures["slow"], figures["fast"]
        if set(slow) != set(fast):
            errors.append("slow and fast views have different clock-to-output arcs")
        slower = [key for key in set(slow) & set(fast) if max(fast[key]) >= min(slow[key])]
        print(f"clock-to-output arcs where the fast view is not faster than the slow one: {len(slower)}")
        for pin, clock in sorted(slower)[:5]:
            errors.append(f"{clock} to {pin}: fast {max(fast[(pin, clock)]):.3f} ns, "
                          f"slow {min(slow[(pin, clock)]):.3f} ns")
    elif not {"slow", "fast"} <= set(names):
        errors.append("both slow and fast views are needed")


def check_readback(corners, errors):
    figures = {}
    for corner, path in corners:
        lines = {}
        with open(path) as log:
            for line in log:
                words = line.split()
                if words[:1] == ["clock_to_output"] and len(words) == 7:
                    lines[(words[1], words[2])] = (float(words[4]), float(words[6]))
        if not lines:
            errors.append(f"no clock-to-output figure in {path}")
            continue
        figures[corner] = lines
        for (clock, port), (late, early) in sorted(lines.items()):
            print(f"{corner} read back: {clock} to {port}, max {late:.3f} min {early:.3f} ns")
    if "slow" in figures and "fast" in figures:
        for key in sorted(set(figures["slow"]) | set(figures["fast"])):
            if key not in figures["slow"] or key not in figures["fast"]:
                errors.append(f"read back: {key[0]} to {key[1]} missing in a corner")
            elif any(f >= s for f, s in zip(figures["fast"][key], figures["slow"][key])):
                errors.append(f"read back: {key[0]} to {key[1]} not faster in the fast view")
    else:
        errors.append("read back of both slow and fast views is needed")


def corner_list(items):
    pairs = []
    for item in items:
        corner, _, path = item.partition("=")
        pairs.append((corner, path))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--readback", nargs="+", required=True, metavar="CORNER=LOG")
    args = parser.parse_args()

    errors = []
    check_lef(args.lef, args.def_file, errors)
    check_netlist(args.netlist, args.cell_lef, errors)
    check_liberty(corner_list(args.liberty), errors)
    check_readback(corner_list(args.readback), errors)
    for error in errors:
        print(f"FAIL {error}")
    print("VIEWS FAIL" if errors else "VIEWS PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
