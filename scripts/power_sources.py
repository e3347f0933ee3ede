#!/usr/bin/env python3
"""Supply feed points where the chip's TopMetal2 straps cross the block's TopMetal1 pins, as TOML."""

import argparse
import re
import sys

ROUTED = re.compile(
    r'(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)((?:\s+\+\s+\w+\s+\S+)*)'
    r'\s+\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s+\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def special_wires(path, layer, nets):
    """{net: [(x_um, y_low_um, y_high_um)]} of the vertical stripes on one layer."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    section = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.M | re.S)
    if not section:
        sys.exit(f'{path}: no SPECIALNETS section')
    wires = {net: [] for net in nets}
    for statement in section.group(1).split(';'):
        head = re.match(r'\s*-\s+(\S+)', statement)
        if not head or head.group(1) not in wires:
            continue
        for match in ROUTED.finditer(statement):
            if match.group(1) != layer:
                continue
            x0, y0, x1, y1 = match.group(4, 5, 6, 7)
            x1 = x0 if x1 == '*' else x1
            y1 = y0 if y1 == '*' else y1
            if x0 != x1:
                continue
            low, high = sorted((int(y0), int(y1)))
            wires[head.group(1)].append((int(x0) / units, low / units, high / units))
    return wires


def crossings(stripes, rows, margin):
    """Points on each stripe at every row that lies on it with the margin to spare."""
    points = []
    for x, low, high in sorted(stripes):
        for y in rows:
            if low + margin <= y <= high - margin:
                points.append((x, y))
    return points


def toml_list(layer, points):
    """One line for each stripe."""
    lines = []
    for x in sorted({x for x, _ in points}):
        items = ', '.join(f'["{layer}", {x:.2f}, {y:.2f}]' for px, y in points if px == x)
        lines.append(f'  {items},')
    return '[\n' + '\n'.join(lines) + '\n]'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True, help='final DEF of the block')
    parser.add_argument('--layer', default='TopMetal1', help='layer of the block supply pins')
    parser.add_argument('--pitch', type=float, default=150.0, help='pitch of the chip strap pairs (um)')
    parser.add_argument('--first', type=float, default=30.0, help='centre of the first VDD strap (um)')
    parser.add_argument('--width', type=float, default=10.0, help='width of a chip strap (um)')
    parser.add_argument('--spacing', type=float, default=5.0, help='gap between the VDD and VSS straps (um)')
    args = parser.parse_args()

    wires = special_wires(args.def_path, args.layer, ('VDD', 'VSS'))
    for net, stripes in wires.items():
        if not stripes:
            sys.exit(f'{args.def_path}: {net} has no stripe on {args.layer}')
    top = max(high for stripes in wires.values() for _, _, high in stripes)
    vdd_rows = []
    y = args.first
    while y < top:
        vdd_rows.append(y)
        y += args.pitch
    # Each VSS strap runs beside its VDD strap, one width and the gap further north.
    offset = args.width + args.spacing
    rows = {'VDD': vdd_rows, 'VSS': [y + offset for y in vdd_rows]}

    print(f'# {args.layer} pins under TopMetal2 strap pairs {args.width:g} um wide, '
          f'{args.spacing:g} um apart, every {args.pitch:g} um from y = {args.first:g} um')
    print('[power]')
    for net in ('VDD', 'VSS'):
        points = crossings(wires[net], rows[net], args.width / 2)
        print(f'# {net}: {len(wires[net])} stripes, {len(points)} points')
        print(f'sources.{net} = {toml_list(args.layer, points)}')


if __name__ == '__main__':
    main()
