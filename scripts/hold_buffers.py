#!/usr/bin/env python3
"""Area of the hold buffers against the standard-cell area of a layout."""
import argparse
import re
import sys

from layout_cells import FILL_PREFIXES, kit_lefs, lef_sizes, read_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('layout', help='DEF')
    parser.add_argument('--limit', type=float, default=0.08, help='largest share of the standard-cell area')
    parser.add_argument('--pattern', default=r'hold\d+$',
                        help='instance names that hold repair gives its buffers')
    args = parser.parse_args()

    try:
        sizes = lef_sizes(kit_lefs())
        units, die, rows, components = read_def(args.layout)
    except (OSError, ValueError) as error:
        print(f'hold_buffers: FAIL, {error}')
        return 1

    pattern = re.compile(args.pattern)
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    masters = {}
    for name, master in components:
        if master.startswith(FILL_PREFIXES):
            continue
        if master not in sizes:
            print(f'hold_buffers: FAIL, {name} is a {master}, which no LEF has')
            return 1
        width, height, kind = sizes[master]
        if kind == 'BLOCK':
            continue
        cell_area += width * height
        if pattern.match(name.replace('\\', '')):
            hold_area += width * height
            hold_count += 1
            masters[master] = masters.get(master, 0) + 1

    if cell_area == 0.0:
        print('hold_buffers: FAIL, the layout has no standard cells')
        return 1
    share = hold_area / cell_area
    for master, count in sorted(masters.items()):
        print(f'{master:<24} {count:>6}')
    print(f'hold buffers {hold_count}, {hold_area:.0f} um2 of {cell_area:.0f} um2 of standard cells: {100 * share:.2f}%'
          f' (limit {100 * args.limit:.1f}%)')
    if share >= args.limit:
        print(f'hold_buffers: FAIL, {100 * share:.2f}% of the standard-cell area, limit {100 * args.limit:.1f}%')
        return 1
    print('hold_buffers: passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
