#!/usr/bin/env python3
"""Picture of a functional ECO: the later revision's cells over the earlier one's.

Cells of the earlier revision are light grey, macros dark grey, cells that
the later revision adds orange, its spare cells blue and the registers named
by --registers red; each cell is drawn at its size, at --scale pixels per um.
"""
import argparse
import re
import sys

import numpy

from congestion_picture import placed_components, write_png
from layout_cells import FILL_PREFIXES, kit_lefs, lef_sizes

COLOURS = {
    'old': (205, 205, 205),
    'macro': (110, 110, 110),
    'added': (240, 140, 0),
    'spare': (30, 90, 230),
    'register': (220, 0, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reference', help="the earlier revision's DEF")
    parser.add_argument('revision', help="the later revision's DEF")
    parser.add_argument('png')
    parser.add_argument('--registers', default=r'stall_count|stall_event', help='regular expression')
    parser.add_argument('--spares', default='spare_')
    parser.add_argument('--scale', type=float, default=0.5, help='pixels per um')
    args = parser.parse_args()

    try:
        sizes = lef_sizes(kit_lefs())
        old = {name for name, master, x, y in placed_components(args.reference)}
        cells = list(placed_components(args.revision))
        text = open(args.revision).read()
        die = re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text)
        units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        if not die or not old or not cells:
            raise ValueError('no die area or no placed cells')
        width_um, height_um = int(die.group(3)) / units, int(die.group(4)) / units
        columns, rows = int(width_um * args.scale) + 1, int(height_um * args.scale) + 1
        image = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)
        registers = re.compile(args.registers)
        counts = dict.fromkeys(COLOURS, 0)
        layers = {kind: [] for kind in COLOURS}
        for name, master, x, y in cells:
            if master.startswith(FILL_PREFIXES):
                continue
            width, height, kind = sizes[master]
            if kind == 'BLOCK':
                group = 'macro'
            elif name.startswith(args.spares):
                group = 'spare'
            elif registers.search(name) and name not in old:
                group = 'register'
            elif name not in old:
                group = 'added'
            else:
                group = 'old'
            counts[group] += 1
            layers[group].append((x, y, width, height))
        for group in ('old', 'macro', 'added', 'spare', 'register'):
            grow = 0 if group in ('old', 'macro') else 1
            for x, y, width, height in layers[group]:
                left = max(0, int(x * args.scale) - grow)
                bottom = max(0, int(y * args.scale) - grow)
                right = min(columns, int((x + width) * args.scale) + 1 + grow)
                top = min(rows, int((y + height) * args.scale) + 1 + grow)
                image[bottom:top, left:right] = COLOURS[group]
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f'change picture: FAIL, {error}')
        return 1
    write_png(args.png, numpy.ascontiguousarray(image[::-1]))
    print('change picture: ' + ', '.join(f'{counts[group]} {group}' for group in COLOURS) + f', wrote {args.png}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
