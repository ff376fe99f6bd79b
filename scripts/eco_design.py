#!/usr/bin/env python3
"""Write the design description of a patched copy of the RTL and the testbench."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="released design description")
    parser.add_argument("--rtl-dir", required=True, help="folder of the patched RTL copy")
    parser.add_argument("--bench-dir", required=True, help="folder of the patched testbench copy")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))

    # RTL and bench files move to the copies by their base names; each copy must hold them
    files = []
    for path in design["files"]:
        if not path.startswith("rtl/"):
            sys.exit(f"eco_design: {path} is not under rtl/")
        files.append(os.path.join(args.rtl_dir, os.path.basename(path)))
    bench = []
    for path in design["bench"]["files"]:
        if not path.startswith("tb/"):
            sys.exit(f"eco_design: {path} is not under tb/")
        bench.append(os.path.join(args.bench_dir, os.path.relpath(path, "tb")))
    for path in files + bench:
        if not os.path.isfile(path):
            sys.exit(f"eco_design: {path} is missing")
    design["files"] = files
    design["bench"]["files"] = bench

    text = json.dumps(design, indent=2) + "\n"
    if os.path.isfile(args.output) and open(args.output).read() == text:
        return
    with open(args.output + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.output + ".new", args.output)


if __name__ == "__main__":
    main()
