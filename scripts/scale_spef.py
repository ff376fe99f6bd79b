#!/usr/bin/env python3
"""Writes a SPEF of one extraction corner by scaling every capacitance of a nominal SPEF."""

import argparse
import sys


def scaled(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nominal")
    parser.add_argument("output")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--capacitance-scale", type=float, required=True)
    args = parser.parse_args()
    factor = args.capacitance_scale

    section = None
    nets = 0
    with open(args.nominal) as source, open(args.output, "w") as target:
        for number, line in enumerate(source, 1):
            words = line.split()
            if number == 1:
                if words[:1] != ["*SPEF"]:
                    sys.exit(f"{args.nominal}: not a SPEF file")
                target.write(line)
                target.write(f"// corner {args.corner}: capacitance of the nominal extraction times {factor:g}\n")
                continue
            if words[:1] == ["*C_UNIT"] and words[1:] != ["1", "PF"]:
                sys.exit(f"{args.nominal}:{number}: capacitance unit {' '.join(words[1:])}, expected 1 PF")
            if words[:1] == ["*D_NET"]:
                nets += 1
                section = None
                words[2] = scaled(words[2], factor)
                line = " ".join(words) + "\n"
            elif words[:1] in (["*CAP"], ["*RES"], ["*CONN"], ["*INDUC"]):
                section = words[0]
            elif words[:1] == ["*END"]:
                section = None
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = scaled(words[-1], factor)
                line = " ".join(words) + "\n"
            elif section == "*CAP" and words:
                sys.exit(f"{args.nominal}:{number}: unread capacitance line")
            target.write(line)
    if not nets:
        sys.exit(f"{args.nominal}: no net")
    print(f"{args.output}: {nets} nets, capacitance times {factor:g} ({args.corner})")


if __name__ == "__main__":
    main()
