#!/usr/bin/env python3
"""Nets whose connections or wires differ between two DEF files of one design.

Reads the NETS and SPECIALNETS sections of both files and sorts each net that differs:
added, removed, connections changed (and so rerouted), or wires changed with the same
connections (moved by the router although the change did not touch it). A list of the nets
that the change meant to touch can be given; a net outside it whose wires moved is then named.

Exit status 0 when both files were read, 2 when either could not be read or holds no nets.
"""

import argparse
import re
import sys


def read_nets(path, section):
    """net name -> (sorted connections, wiring text) for one section of a DEF file."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"def_route_diff: {path}: {error}")
    match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    nets = {}
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            raise SystemExit(f"def_route_diff: {path}: {section}: can't read {statement[:80]!r}")
        head, _, rest = statement[2:].partition(" + ")
        parts = head.split(" ", 1)
        name = parts[0]
        connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[1] if len(parts) > 1 else ""))
        nets[name] = (connections, rest)
    if len(nets) != int(match.group(1)):
        raise SystemExit(f"def_route_diff: {path}: {section} declares {match.group(1)} nets, holds {len(nets)}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("base_def")
    parser.add_argument("new_def")
    parser.add_argument("--touched", help="file with the names of the nets that the change touched, one a line")
    parser.add_argument("--renamed", help="table of renamed instances: old name, a tab, new name (lines with # skipped)")
    parser.add_argument("--list", action="store_true", help="print every differing net")
    arguments = parser.parse_args()

    # Instances that the change renamed keep their pins: the base file's connections are read
    # under the new names. DEF escapes the brackets of a name.
    renamed = {}
    if arguments.renamed:
        for line in open(arguments.renamed):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) < 2 or fields[0] == fields[1]:
                continue
            renamed[fields[0]] = re.sub(r"([\[\]])", r"\\\1", fields[1])

    touched = set()
    if arguments.touched:
        touched = {line.strip() for line in open(arguments.touched) if line.strip()}

    for section in ("NETS", "SPECIALNETS"):
        base = read_nets(arguments.base_def, section)
        new = read_nets(arguments.new_def, section)
        if base is None or new is None or not base:
            print(f"def_route_diff: no {section} section in both files")
            return 2
        for name, (connections, wiring) in base.items():
            base[name] = (sorted((renamed.get(inst, inst), pin) for inst, pin in connections), wiring)
        added = sorted(set(new) - set(base))
        removed = sorted(set(base) - set(new))
        connected, wired = [], []
        for name in sorted(set(base) & set(new)):
            if base[name][0] != new[name][0]:
                connected.append(name)
            elif base[name][1] != new[name][1]:
                wired.append(name)
        print(f"{section}: {len(base)} in base, {len(new)} in new; {len(added)} added, {len(removed)} removed, "
              f"{len(connected)} with changed connections, {len(wired)} with the same connections and other wires")
        if arguments.list:
            for kind, names in (("added", added), ("removed", removed), ("connections", connected), ("wires", wired)):
                for name in names:
                    print(f"  {kind:12s} {name}")
        if touched:
            untouched = [name for name in wired if name not in touched]
            for name in untouched:
                print(f"  {section}: {name} is not among the touched nets and its wires moved")
            unlisted = [name for name in added + connected if name not in touched]
            for name in unlisted:
                print(f"  {section}: {name} changed its connections but is not among the touched nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
