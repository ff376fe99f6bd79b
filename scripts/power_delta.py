#!/usr/bin/env python3
"""Split the power difference of a metal change between the cells that it touched and the rest."""

import argparse
import csv
import re
import sys


def read_power(path):
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            power[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]))
    if not power:
        sys.exit(f"power_delta: no instances in {path}")
    return power


def read_spares(path):
    spares = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        spares[fields[1].replace("\\", "")] = fields[0]
    return spares


def cells_on_nets(def_path, nets):
    """Instances with a pin on one of the nets, from the DEF's NETS section."""
    cells = set()
    found = set()
    inside = False
    statement = []
    for line in open(def_path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        statement.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        name = text.split()[1].replace("\\", "")
        if name not in nets:
            continue
        found.add(name)
        routed = text.find("+ ")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[:routed] if routed >= 0 else text):
            if instance != "PIN":
                cells.add(instance.replace("\\", ""))
    missing = nets - found
    if missing:
        sys.exit(f"power_delta: nets not in {def_path}: {sorted(missing)[:5]}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="instance table of the base layout")
    parser.add_argument("--changed", required=True, help="instance table of the changed layout")
    parser.add_argument("--spares", required=True, help="spare cells that the change used")
    parser.add_argument("--nets", required=True, help="nets whose connections changed")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the changed layout")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    base = read_power(args.base)
    changed = read_power(args.changed)
    spares = read_spares(args.spares)
    nets = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    touched = cells_on_nets(args.def_path, nets)

    # standard cells only: the SRAMs' power is the macro figure
    def cell_power(table):
        return sum(power for cell, power in table.values() if not cell.startswith("RM_"))

    groups = {"spare cells used": 0.0, "other cells on changed nets": 0.0, "all other cells": 0.0}
    deltas = []
    for instance in set(base) | set(changed):
        cell = (changed.get(instance) or base.get(instance))[0]
        if cell.startswith("RM_"):
            continue
        delta = changed.get(instance, (cell, 0.0))[1] - base.get(instance, (cell, 0.0))[1]
        if instance in spares or instance in spares.values():
            group = "spare cells used"
        elif instance in touched:
            group = "other cells on changed nets"
        else:
            group = "all other cells"
        groups[group] += delta
        deltas.append((abs(delta), delta, instance, cell, group))

    print(f"standard-cell power: base {cell_power(base) * 1e3:.3f} mW, changed {cell_power(changed) * 1e3:.3f} mW, "
          f"difference {(cell_power(changed) - cell_power(base)) * 1e3:+.4f} mW")
    for group, delta in groups.items():
        print(f"  {group:30s} {delta * 1e6:+9.2f} uW")
    print(f"largest differences:")
    for _, delta, instance, cell, group in sorted(deltas, reverse=True)[:args.top]:
        print(f"  {delta * 1e6:+8.2f} uW  {instance}  {cell}  ({group})")


if __name__ == "__main__":
    main()
