#!/usr/bin/env python3
"""Deliberately bad netlist: a copy of a gate-level netlist with one gate changed, which the
equivalence check must reject."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist to copy")
    parser.add_argument("output", help="bad copy to write")
    parser.add_argument("--cell", default="sg13g2_nand2_1", help="cell of the gate to change")
    parser.add_argument("--into", default="sg13g2_nor2_1", help="cell put in its place, with the same pins")
    parser.add_argument("--index", type=int, default=0, help="which instance of the cell, in file order")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Instances start a line: cell, name (plain or escaped), then the pin list
    pattern = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+)(\\\S+ |\w+)(\s*\()", re.MULTILINE)
    matches = list(pattern.finditer(text))
    if args.index >= len(matches):
        sys.exit(f"{args.netlist}: {len(matches)} instances of {args.cell}, none at index {args.index}")
    match = matches[args.index]

    changed = f"{match.group(1)}{args.into}{match.group(2)}{match.group(3)}{match.group(4)}"
    with open(args.output, "w") as handle:
        handle.write(text[: match.start()] + changed + text[match.end() :])

    line = text.count("\n", 0, match.start()) + 1
    print(f"{args.output}: {match.group(3).strip()} changed from {args.cell} to {args.into} (line {line})")


if __name__ == "__main__":
    main()
