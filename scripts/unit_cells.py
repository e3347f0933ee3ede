#!/usr/bin/env python3
"""Logic cells, registers and area of each unit from a synthesis report with the units kept apart."""

import re
import sys
from collections import defaultdict

# Buffers, ties and macros are left out, as the sign-off size check counts logic cells
LEFT_OUT = re.compile(r"sg13g2_(buf|tie)\w*|RM_IHPSG13_\w+|cfr_\w+|cells")
REGISTER = re.compile(r"sg13g2_s?df\w+")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py UNITS_REPORT")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"{sys.argv[1]}: {error.strerror}")
    sections = re.split(r"^=== (.*?) ===$", text, flags=re.M)
    if len(sections) < 3:
        sys.exit(f"{sys.argv[1]}: no module sections")

    # Copies of one module ($1, $2 ..) add up under its name
    units = defaultdict(lambda: [0, 0, 0.0])
    for name, body in zip(sections[1::2], sections[2::2]):
        if name == "design hierarchy":
            continue
        rows = re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", body, re.M)
        if not rows:
            sys.exit(f"{sys.argv[1]}: module {name} lists no cells")
        unit = units[re.sub(r"\$\d+$", "", name)]
        for count, area, cell in rows:
            if LEFT_OUT.fullmatch(cell):
                continue
            unit[0] += int(count)
            unit[2] += float(area)
            if REGISTER.fullmatch(cell):
                unit[1] += int(count)

    print(f"{'module':<18} {'logic cells':>11} {'registers':>10} {'area um2':>10}")
    total = [0, 0, 0.0]
    for name, (cells, registers, area) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{name:<18} {cells:>11,} {registers:>10,} {area:>10,.0f}")
        total = [total[0] + cells, total[1] + registers, total[2] + area]
    print(f"{'total':<18} {total[0]:>11,} {total[1]:>10,} {total[2]:>10,.0f}")


if __name__ == "__main__":
    main()
