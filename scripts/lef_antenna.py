#!/usr/bin/env python3
"""Adds the antenna figures of the layout's port nets to the block's abstract LEF."""

import argparse
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}


def read_cell_antennas(paths):
    """{master: {pin: (direction, gate area, diffusion area)}} and the set of antenna diode masters."""
    cells = {}
    diodes = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and " ".join(words[1:3]) == "CORE ANTENNACELL":
                    diodes.add(macro)
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[macro][pin] = ["INPUT", 0.0, 0.0]
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
                elif pin is not None and words[0] == "DIRECTION":
                    cells[macro][pin][0] = words[1]
                elif pin is not None and words[0] == "USE" and words[1] in SUPPLY_USES:
                    cells[macro][pin][0] = words[1]
                # One gate seen from several layers: the largest figure counts.
                elif pin is not None and words[0] == "ANTENNAGATEAREA":
                    cells[macro][pin][1] = max(cells[macro][pin][1], float(words[1]))
                elif pin is not None and words[0] == "ANTENNADIFFAREA":
                    cells[macro][pin][2] = max(cells[macro][pin][2], float(words[1]))
    if not diodes:
        sys.exit("no antenna diode in the cell LEFs")
    return {macro: {pin: tuple(figures) for pin, figures in pins.items()} for macro, pins in cells.items()}, diodes


def port_figures(direction, members, cells, diodes):
    """Gate and diffusion areas of a port from the (master, pin) pairs on its net."""
    gate = 0.0
    diffusion = 0.0
    for master, pin in members:
        if master not in cells or pin not in cells[master]:
            raise KeyError(f"{master}/{pin} not in the cell LEFs")
        pin_direction, pin_gate, pin_diffusion = cells[master][pin]
        if master in diodes:
            diffusion += pin_diffusion
        elif pin_direction == "INPUT":
            gate += pin_gate
        elif pin_direction in ("OUTPUT", "INOUT"):
            diffusion += pin_diffusion
    figures = {}
    if direction == "INPUT" or gate > 0:
        figures["ANTENNAGATEAREA"] = gate
    if direction == "OUTPUT" or diffusion > 0:
        figures["ANTENNADIFFAREA"] = diffusion
    return figures


def def_statements(path, section):
    """The statements of one DEF section, each as a list of words."""
    statement = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == section
                continue
            if words[:2] == ["END", section]:
                return
            statement.extend(words)
            if words[-1] == ";":
                yield statement
                statement = []
    if not inside:
        sys.exit(f"no {section} section in {path}")


def read_layout(path):
    masters = {}
    for words in def_statements(path, "COMPONENTS"):
        masters[words[1]] = words[2]
    ports = {}
    for words in def_statements(path, "PINS"):
        keys = dict(zip(words, words[1:]))
        if keys.get("USE") in SUPPLY_USES:
            continue
        ports[words[1]] = {"direction": keys.get("DIRECTION"), "net": keys.get("NET"), "members": []}
    nets = {}
    for words in def_statements(path, "NETS"):
        connections = words[:words.index("+")] if "+" in words else words
        members = re.findall(r"\( (\S+) (\S+) \)", " ".join(connections))
        nets[words[1]] = members
    for name, port in ports.items():
        for instance, pin in nets.get(port["net"], []):
            if instance == "PIN":
                continue
            port["members"].append((masters[instance], pin))
    return ports


def rewrite_lef(path, output, figures):
    """Drops the writer's own gate and diffusion areas and puts the layout's after each pin's USE."""
    pin = None
    written = set()
    lines = []
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
            if pin in figures and words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
                continue
            lines.append(line)
            if pin in figures and words[:1] == ["USE"]:
                indent = line[:len(line) - len(line.lstrip())]
                for keyword, value in sorted(figures[pin].items(), reverse=True):
                    lines.append(f"{indent}{keyword} {value:.4f} ;\n")
                written.add(pin)
    missing = sorted(set(figures) - written)
    if missing:
        sys.exit(f"pins without a USE line in {path}: {' '.join(missing[:5])}")
    with open(output, "w") as lef:
        lef.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells, diodes = read_cell_antennas(args.cell_lef)
    ports = read_layout(args.def_file)
    figures = {}
    for name, port in ports.items():
        figures[name] = port_figures(port["direction"], port["members"], cells, diodes)
    rewrite_lef(args.lef, args.output, figures)

    with_diode = sum(1 for port in ports.values() if any(master in diodes for master, _ in port["members"]))
    unloaded = sum(1 for name, port in ports.items() if port["direction"] == "INPUT" and not figures[name]["ANTENNAGATEAREA"])
    print(f"antenna figures on {len(figures)} signal pins, {with_diode} with a diode on the net, "
          f"{unloaded} inputs reach no gate")


if __name__ == "__main__":
    main()
