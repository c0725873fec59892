#!/usr/bin/env python3
"""Utilization of a placed layout: standard cells and macros over the core area."""
import argparse
import sys

from layout_cells import FILL_PREFIXES, core_box, kit_lefs, lef_sizes, read_def

ROW_HEIGHT = 3.78


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('layout', help='DEF')
    parser.add_argument('--target', type=float, help='the utilization the core was sized for')
    parser.add_argument('--tolerance', type=float, default=0.01)
    parser.add_argument('--max', type=float, help='highest utilization allowed')
    parser.add_argument('--scan-twins', action='store_true',
                        help='count each plain flop as the scan flop that replaces it, as at the floorplan')
    args = parser.parse_args()

    try:
        sizes = lef_sizes(kit_lefs())
        units, die, rows, components = read_def(args.layout)
    except (OSError, ValueError) as error:
        print(f'utilization: FAIL, {error}')
        return 1

    areas = {'scan flops': 0.0, 'clock gates': 0.0, 'other cells': 0.0, 'macros': 0.0}
    counts = dict.fromkeys(areas, 0)
    for name, master in components:
        if master.startswith(FILL_PREFIXES):
            continue
        if args.scan_twins and master.startswith('sg13g2_df'):
            master = 'sg13g2_s' + master[len('sg13g2_'):]
        if master not in sizes:
            print(f'utilization: FAIL, {name} is a {master}, which no LEF has')
            return 1
        width, height, kind = sizes[master]
        if kind == 'BLOCK':
            group = 'macros'
        elif master.startswith('sg13g2_sdf'):
            group = 'scan flops'
        elif master.startswith('sg13g2_slgcp'):
            group = 'clock gates'
        else:
            group = 'other cells'
        areas[group] += width * height
        counts[group] += 1
    x0, y0, x1, y1 = core_box(units, rows, ROW_HEIGHT)
    core_area = (x1 - x0) / units * (y1 - y0) / units
    used = sum(areas.values())
    utilization = used / core_area

    for group in areas:
        print(f'{group:<12} {counts[group]:>7} {areas[group]:>12.0f} um2')
    print(f'core {(x1 - x0) / units:.2f} x {(y1 - y0) / units:.2f} um, {core_area:.0f} um2')
    print(f'utilization {utilization:.4f}')

    if counts['scan flops'] == 0 or counts['macros'] == 0:
        print('utilization: FAIL, the layout has no scan flops or no macros')
        return 1
    if args.target is not None and abs(utilization - args.target) > args.tolerance:
        print(f'utilization: FAIL, {utilization:.4f} is not within {args.tolerance} of {args.target}')
        return 1
    if args.max is not None and utilization > args.max:
        print(f'utilization: FAIL, {utilization:.4f} over {args.max}')
        return 1
    print('utilization: passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
