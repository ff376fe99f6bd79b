#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port of its top turned into a plain wire."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("port")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_output: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if args.port not in ports:
        sys.exit(f"remove_output: {args.top} has no port {args.port}")
    ports.remove(args.port)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)

    body = text[body_start:body_end]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(args.port) + r"\s*;", re.M)
    body, count = declaration.subn(r"\1wire\2" + args.port + ";", body, count=1)
    if count != 1:
        sys.exit(f"remove_output: no output declaration of {args.port}")

    new_header = f"module {args.top}({', '.join(ports)});"
    sys.stdout.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
