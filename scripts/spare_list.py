#!/usr/bin/env python3
"""Spare cells of a placed DEF: a summary by cluster and kind, and every cell with its place."""
import argparse
import re
import sys
from collections import Counter, defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--prefix', default='spare_')
    args = parser.parse_args()

    units = None
    cells = []
    with open(args.def_file) as layout:
        inside = False
        for line in layout:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line) if inside else None
            if match and match.group(1).startswith(args.prefix):
                cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None or not cells:
        print(f'spare_list: FAIL, {args.def_file} has no units or no cell named {args.prefix}*')
        return 1

    clusters = defaultdict(list)
    for name, master, x, y in cells:
        # Names are PREFIX + cluster + _tie_N, or + cell kind, drive and index
        rest = name[len(args.prefix):]
        key = rest.rsplit('_tie_', 1)[0] if '_tie_' in rest else rest.rsplit('_', 3)[0]
        clusters[key].append((name, master, x, y))
    kinds = Counter(master for _, master, _, _ in cells)
    print(f'Spare cells of {args.def_file}: {len(cells)} in {len(clusters)} clusters, tie cells included')
    print('kind counts: ' + ', '.join(f'{master} {count}' for master, count in sorted(kinds.items())))
    print()
    print(f'{"cluster":12} {"cells":>5} {"x min um":>9} {"x max um":>9} {"y min um":>9} {"y max um":>9}')
    for key in sorted(clusters):
        members = clusters[key]
        xs = [x / units for _, _, x, _ in members]
        ys = [y / units for _, _, _, y in members]
        print(f'{key:12} {len(members):5} {min(xs):9.1f} {max(xs):9.1f} {min(ys):9.1f} {max(ys):9.1f}')
    print()
    print('cell\tmaster\tx_um\ty_um')
    for name, master, x, y in sorted(cells):
        print(f'{name}\t{master}\t{x / units:.2f}\t{y / units:.2f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
