#!/usr/bin/env python3
"""Checks the block's hand-off views against the final layout and against each other."""

import argparse
import hashlib
import json
import os
import re
import sys

from ldp_netlist import Netlist, liberty_directions
from lef_antenna import port_figures, read_cell_antennas
from scan_chains import SCAN_FLOP, DescriptionError, differences, read_description, trace_chains

SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = {"TopMetal1"}
CHIP_LAYERS = {"TopMetal2"}
TOLERANCE_UM = 0.001
ANTENNA_TOLERANCE_UM2 = 0.0001
SLACK_TOLERANCE_NS = 0.010
ARC_TOLERANCE = 0.02
SCAN_CHAINS = 16
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_latency", "set_clock_uncertainty",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_disable_timing", "set_timing_derate", "set_load", "set_driving_cell", "set_input_transition",
    "set_operating_conditions", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "all_inputs",
               "all_outputs", "all_clocks", "all_registers"}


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
                pin = {"layers": set(), "shapes": [], "direction": None, "use": None, "antenna": {}}
                macro["pins"][words[1]] = pin
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin is not None:
                if words[0] in pin["antenna"]:
                    pin["antenna"]["repeated"] = True
                pin["antenna"][words[0]] = float(words[1])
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


def physical_only_masters(cells):
    """Masters with no signal pin: fill, decap and tap cells."""
    return {master for master, pins in cells.items()
            if pins and all(direction in ("POWER", "GROUND") for direction, _, _ in pins.values())}


def read_netlist(path):
    """Instances by name with their master and connections, and the top module's ports."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = set()
    assigns = 0
    for statement in re.split(r";(?=\s)", text):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"\s*\w+\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)", statement)
            if match.group(1) is None:
                ports.add(match.group(3))
            else:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{match.group(3)}[{bit}]")
            continue
        if words[0] == "assign":
            assigns += 1
            continue
        if words[0] in ("module", "endmodule", "wire", "supply0", "supply1") or len(words) < 2:
            continue
        master, name = words[0], words[1]
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)", statement))
        instances[name] = (master, {pin: net.lstrip("\\") for pin, net in connections.items()})
    return instances, ports, assigns


def check_netlist(netlist_path, physical_path, cells, diodes, errors):
    masters = physical_only_masters(cells)
    if not masters:
        errors.append("no physical-only cell found in the cell LEFs")
        return None
    logical, ports, assigns = read_netlist(netlist_path)
    physical, _, _ = read_netlist(physical_path)
    kept = sum(1 for master, _ in logical.values() if master in masters)
    added = {name for name, (master, _) in physical.items() if master in masters}
    held_diodes = sum(1 for master, _ in logical.values() if master in diodes)
    print(f"netlist: {len(logical)} instances ({held_diodes} antenna diodes), {kept} of the "
          f"{len(masters)} physical-only masters; {len(ports)} ports, {assigns} assign statements")
    print(f"netlist with physical-only cells: {len(physical)} instances, {len(added)} of them physical-only")
    if not logical:
        errors.append("no instance in the netlist")
    if kept:
        errors.append(f"netlist holds {kept} physical-only instances")
    if not added:
        errors.append("the netlist with physical-only cells holds none")
    if set(physical) - added != set(logical):
        errors.append("the two netlists differ in other than physical-only instances")
    if assigns:
        errors.append(f"netlist has {assigns} assign statements, which the antenna check does not follow")
    return logical, ports


def check_antennas(lef_path, netlist, cells, diodes, errors):
    """Each signal pin's gate and diffusion areas, against the loads and drivers on its net in the netlist."""
    macro = read_lef(lef_path)
    instances, ports = netlist
    members = {}
    for master, connections in instances.values():
        for pin, net in connections.items():
            if net in ports:
                members.setdefault(net, []).append((master, pin))
    checked = 0
    totals = {"ANTENNAGATEAREA": 0.0, "ANTENNADIFFAREA": 0.0}
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = port_figures(pin["direction"], members.get(name, []), cells, diodes)
        if "repeated" in pin["antenna"]:
            errors.append(f"pin {name}: an antenna figure is given twice")
        for keyword, value in expected.items():
            if keyword not in pin["antenna"]:
                errors.append(f"pin {name}: no {keyword} in the LEF")
            elif abs(pin["antenna"][keyword] - value) > ANTENNA_TOLERANCE_UM2:
                errors.append(f"pin {name}: {keyword} {pin['antenna'][keyword]:.4f} in the LEF, "
                              f"{value:.4f} from the netlist")
            totals[keyword] += value
        for keyword in set(pin["antenna"]) - set(expected) - {"repeated"}:
            errors.append(f"pin {name}: {keyword} in the LEF, none from the netlist")
        checked += 1
    print(f"antenna figures of {checked} signal pins against the netlist: gate area {totals['ANTENNAGATEAREA']:.4f} um2, "
          f"diffusion area {totals['ANTENNADIFFAREA']:.4f} um2 in all")


def sdc_statements(path):
    statement = ""
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            if not statement and line.lstrip().startswith("#"):
                continue
            statement += line.rstrip("\n")
            if statement.endswith("\\"):
                statement = statement[:-1] + " "
                continue
            if statement.strip():
                yield number, statement.strip()
            statement = ""


def check_sdc(files, errors):
    for key, path in files:
        with open(path) as sdc:
            title = sdc.readline()
        mode, corner = key.split(":")
        if not title.startswith("#") or f"mode {mode}," not in title or corner not in title:
            errors.append(f"{path}: the first line does not name mode {mode} and corner {corner}")
        commands = {}
        for number, statement in sdc_statements(path):
            command = statement.split()[0]
            commands[command] = commands.get(command, 0) + 1
            if command not in SDC_COMMANDS:
                errors.append(f"{path}:{number}: {command} is no SDC command of the hand-off")
            if "$" in statement or "-reference_pin" in statement or ";" in statement:
                errors.append(f"{path}:{number}: a variable, reference pin or second command")
            for query in re.findall(r"\[\s*(\S+)", re.sub(r"\{[^{}]*\}", "{}", statement)):
                if query not in SDC_QUERIES:
                    errors.append(f"{path}:{number}: {query} inside brackets")
        if not commands.get("set_input_delay") or not commands.get("create_clock"):
            errors.append(f"{path}: no clock or input delay")
        print(f"{os.path.basename(path)}: {sum(commands.values())} commands, "
              f"{commands.get('set_input_delay', 0)} input and {commands.get('set_output_delay', 0)} output delays")


def read_signoff(report_path, def_path, errors):
    with open(report_path) as report:
        data = json.load(report)
    with open(def_path, "rb") as layout:
        digest = hashlib.sha256(layout.read()).hexdigest()
    # The report names its inputs by their paths from the project's folder; a metal change's
    # report also names the DEF that its [frozen] table starts from, so the path must match.
    signed = [value for key, value in data.get("inputs", {}).items()
              if os.path.realpath(key) == os.path.realpath(def_path)]
    if signed != [digest]:
        errors.append(f"{report_path} is of another layout than {def_path}")
    return data.get("figures", {})


def check_timing(logs, figures, report_path, errors):
    for key, path in logs:
        mode, corner = key.split(":")
        found = {}
        with open(path) as log:
            for line in log:
                words = line.split()
                if words[:1] == ["worst_slack"] and len(words) == 3:
                    found[words[1]] = float(words[2])
        for check in ("setup", "hold"):
            figure = f"{check}_slack_{mode}_{corner}_ns"
            if check not in found:
                errors.append(f"{path}: no worst {check} slack")
            elif figure not in figures:
                errors.append(f"{report_path}: no figure {figure}")
            else:
                apart = found[check] - figures[figure]
                print(f"{mode} {corner} {check}: {found[check]:.4f} ns from the hand-off files, "
                      f"{figures[figure]:.4f} ns at sign-off ({apart * 1000:+.1f} ps)")
                if abs(apart) > SLACK_TOLERANCE_NS:
                    errors.append(f"{mode} {corner} {check} slack {found[check]:.4f} ns, sign-off {figures[figure]:.4f} ns")


def spef_capacitance(path):
    total = 0.0
    nets = 0
    unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    return nets, total if unit == ["1", "PF"] else None


def check_spef(files, figures, errors):
    for corner, path in files:
        with open(path) as spef:
            head = [spef.readline() for _ in range(2)]
        if not any(line.startswith("//") and corner in line for line in head):
            errors.append(f"{path} does not name corner {corner}")
        nets, total = spef_capacitance(path)
        figure = figures.get(f"wire_capacitance_{corner}_pf")
        if total is None:
            errors.append(f"{path}: capacitance not in 1 PF")
            continue
        print(f"{os.path.basename(path)}: {nets} nets, {total:.2f} pF, sign-off {figure} pF")
        if figure is None or abs(total - figure) > 0.001 * figure:
            errors.append(f"{path}: {total:.2f} pF of wire capacitance, sign-off {figure} pF")


def read_figures(path):
    figures = {}
    with open(path) as log:
        for line in log:
            words = line.split()
            if words[:1] == ["clock_to_output"] and len(words) == 7:
                figures[("clock_to_output max", words[1], words[2])] = float(words[4])
                figures[("clock_to_output min", words[1], words[2])] = float(words[6])
            elif words[:1] == ["setup_arc"] and len(words) == 4:
                figures[("setup_arc", words[1], words[2])] = float(words[3])
    return figures


def check_model_arcs(readback, flat, errors):
    flat_logs = dict(flat)
    for corner, path in readback:
        model = read_figures(path)
        timed = read_figures(flat_logs[corner]) if corner in flat_logs else {}
        if not timed:
            errors.append(f"no flat timing at corner {corner}")
            continue
        for key in sorted(timed):
            kind, clock, port = key
            if key not in model:
                errors.append(f"{corner}: {kind} {clock} {port} missing from the model's read-back")
                continue
            apart = (model[key] - timed[key]) / timed[key]
            print(f"{corner} {kind} {clock} {port}: model {model[key]:.3f} ns, flat {timed[key]:.3f} ns ({apart * 100:+.1f}%)")
            if abs(apart) > ARC_TOLERANCE:
                errors.append(f"{corner}: {kind} {clock} {port} model {model[key]:.3f} ns, flat {timed[key]:.3f} ns")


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
        # Tables are compared in the order the views give them, rise and fall of each arc. An
        # output with two arcs from one clock (a short and a long path) once failed here when
        # the long arc of the fast view was set against the short arc of the slow one.
        slower = [key for key in set(slow) & set(fast)
                  if len(fast[key]) != len(slow[key]) or any(f >= s for f, s in zip(fast[key], slow[key]))]
        print(f"clock-to-output arcs where the fast view is not faster than the slow one: {len(slower)}")
        for pin, clock in sorted(slower)[:5]:
            pairs = ", ".join(f"{f:.3f}/{s:.3f}" for f, s in zip(fast[(pin, clock)], slow[(pin, clock)]))
            errors.append(f"{clock} to {pin}: fast/slow by table {pairs} ns "
                          f"({len(fast[(pin, clock)])} and {len(slow[(pin, clock)])} tables)")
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


def check_scan_chains(path, netlist_path, liberty, errors):
    """The chain description against the chains traced in the hand-off netlist."""
    try:
        described = read_description(path, SCAN_CHAINS)
    except DescriptionError as error:
        errors.append(f"scan chain description: {error}")
        return
    netlist = Netlist(netlist_path, liberty_directions(liberty))
    if netlist.unknown_cells:
        errors.append(f"cells without Liberty in {netlist_path}: {' '.join(sorted(netlist.unknown_cells))}")
        return
    try:
        traced = trace_chains(netlist, SCAN_CHAINS)
    except ValueError as error:
        errors.append(f"scan chains of {netlist_path}: {error}")
        return
    found = differences(described, traced)
    errors.extend(f"scan chain description: {line}" for line in found)
    listed = {flop[0] for entry in described.values() for flop in entry["flops"]}
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    if scan_flops - listed:
        errors.append(f"{len(scan_flops - listed)} scan flops of the netlist are in no chain of the description")
    clocks = {}
    for entry in described.values():
        clocks[entry["clock"]] = clocks.get(entry["clock"], 0) + 1
    print(f"{os.path.basename(path)}: {len(described)} chains, {len(listed)} of {len(scan_flops)} scan flops, "
          f"lengths {min(e['length'] for e in described.values())} to {max(e['length'] for e in described.values())}, "
          f"chains by clock {', '.join(f'{clock} {count}' for clock, count in sorted(clocks.items()))}; "
          f"{'the same as' if not found else 'differs from'} the netlist's trace")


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
    parser.add_argument("--physical-netlist", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--readback", nargs="+", required=True, metavar="CORNER=LOG")
    parser.add_argument("--flat", nargs="+", required=True, metavar="CORNER=LOG")
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE:CORNER=FILE")
    parser.add_argument("--timing", nargs="+", required=True, metavar="MODE:CORNER=LOG")
    parser.add_argument("--spef", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--scan-chains", required=True, help="scan chain description")
    parser.add_argument("--cell-liberty", nargs="+", required=True, help="the kit's Liberty, for pin directions")
    args = parser.parse_args()

    errors = []
    cells, diodes = read_cell_antennas(args.cell_lef)
    check_lef(args.lef, args.def_file, errors)
    netlist = check_netlist(args.netlist, args.physical_netlist, cells, diodes, errors)
    if netlist:
        check_antennas(args.lef, netlist, cells, diodes, errors)
    check_liberty(corner_list(args.liberty), errors)
    check_readback(corner_list(args.readback), errors)
    check_model_arcs(corner_list(args.readback), corner_list(args.flat), errors)
    check_sdc(corner_list(args.sdc), errors)
    figures = read_signoff(args.signoff_report, args.def_file, errors)
    check_timing(corner_list(args.timing), figures, args.signoff_report, errors)
    check_spef(corner_list(args.spef), figures, errors)
    check_scan_chains(args.scan_chains, args.netlist, args.cell_liberty, errors)
    for error in errors:
        print(f"FAIL {error}")
    print("VIEWS FAIL" if errors else "VIEWS PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
