#!/usr/bin/env python3
"""Instances that an ECO added or moved, against a share of the start layout's instances."""
import argparse
import re
import sys

from layout_cells import kit_lefs

PHYSICAL_CLASSES = {('CORE', 'SPACER'): 'fill', ('CORE', 'WELLTAP'): 'tap'}
PLACEMENT = re.compile(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')


def lef_classes(paths):
    """CLASS words of every macro, such as ('CORE', 'SPACER') or ('BLOCK',)."""
    classes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
            elif name and words[0] == 'CLASS' and name not in classes:
                classes[name] = tuple(words[1:])
    return classes


def placed_components(path):
    """Name to (master, status, x, y, orientation) for every component of a DEF."""
    components = {}
    text = open(path).read()
    start = text.find('\nCOMPONENTS ')
    end = text.find('\nEND COMPONENTS')
    if start < 0 or end < 0:
        raise ValueError(f'{path}: no COMPONENTS section')
    for item in text[start:end].split(';')[1:]:
        item = item.strip()
        if not item:
            continue
        match = re.match(r'-\s+(\S+)\s+(\S+)', item)
        placement = PLACEMENT.search(item)
        if not match or not placement:
            raise ValueError(f'{path}: component without a place: {item[:80]}')
        status, x, y, orientation = placement.groups()
        components[match.group(1)] = (match.group(2), status, int(x), int(y), orientation)
    if not components:
        raise ValueError(f'{path}: no components')
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start', help='DEF the ECO started from')
    parser.add_argument('final', help='DEF after the ECO')
    parser.add_argument('--limit', type=float, default=0.03, help='largest share of the start instances')
    parser.add_argument('--spares', help='name prefix of spare cells, which are counted apart')
    args = parser.parse_args()

    try:
        classes = lef_classes(kit_lefs())
        start = placed_components(args.start)
        final = placed_components(args.final)
    except (OSError, ValueError) as error:
        print(f'eco_changes: FAIL, {error}')
        return 1

    excluded = {'fill': 0, 'tap': 0}
    counted = {}
    for layout in (start, final):
        for name, (master, *_) in list(layout.items()):
            if master not in classes:
                print(f'eco_changes: FAIL, {name} is a {master}, which no LEF has')
                return 1
            kind = PHYSICAL_CLASSES.get(classes[master][:2])
            if kind:
                if layout is start:
                    excluded[kind] += 1
                del layout[name]

    spares = []
    if args.spares:
        spares = sorted(name for name in set(final) - set(start) if name.startswith(args.spares))
        for name in spares:
            del final[name]
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    common = set(start) & set(final)
    moved = sorted(name for name in common if start[name][2:] != final[name][2:])
    resized = sorted(name for name in common if start[name][0] != final[name][0])
    total = len(start)
    changed = len(added) + len(moved)
    share = changed / total

    for name in added:
        print(f'added    {name} {final[name][0]}')
    for name in moved:
        print(f'moved    {name} {start[name][2:]} to {final[name][2:]}')
    for name in resized:
        print(f'resized  {name} {start[name][0]} to {final[name][0]}')
    for name in removed:
        print(f'removed  {name} {start[name][0]}')
    print(f'start layout: {total} instances, not counting {excluded["fill"]} fill and {excluded["tap"]} tap cells')
    print(f'added {len(added)}, moved {len(moved)}; resized {len(resized)} and removed {len(removed)} are not counted')
    if args.spares:
        print(f'spare cells ({args.spares}*), tie cells included, counted apart: {len(spares)}')
    print(f'added and moved: {changed} of {total}, {100 * share:.2f}% (limit {100 * args.limit:.1f}%,'
          f' {int(total * args.limit)} instances)')
    if share > args.limit:
        print(f'eco_changes: FAIL, {changed} instances added or moved, over {100 * args.limit:.1f}% of {total}')
        return 1
    print('eco_changes: passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
