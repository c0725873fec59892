#!/usr/bin/env python3
"""Supply feed points where the assumed top-level TopMetal2 straps cross the block's TopMetal1 straps."""
import argparse
import re
import sys


def strap_segments(path, net, layer):
    """Vertical wire segments of a special net on a layer: x, y0, y1 in um."""
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) for value in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    special = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.M | re.S)
    if not special:
        raise ValueError(f'{path}: no special nets')
    body = None
    for item in special.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)', item)
        if match and match.group(1) == net:
            body = item
    if body is None:
        raise ValueError(f'{path}: no special net {net}')
    segments = []
    pattern = r'(?:ROUTED|NEW) %s (\d+) [^()]*\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)' % re.escape(layer)
    for width, x0, y0, x1, y1 in re.findall(pattern, body):
        x1 = x0 if x1 == '*' else x1
        y1 = y0 if y1 == '*' else y1
        if x0 == x1 and y0 != y1:
            low, high = sorted((int(y0), int(y1)))
            segments.append((int(x0) / units, low / units, high / units))
    return segments, [value / units for value in die]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('layout', help='DEF with the supply straps')
    parser.add_argument('--layer', default='TopMetal1')
    parser.add_argument('--pitch', type=float, default=100.0, help='pitch of the TopMetal2 strap pairs, um')
    parser.add_argument('--offset', action='append', default=[], metavar='NET=Y',
                        help='centre of the first strap of a net above the die bottom, um')
    args = parser.parse_args()
    offsets = dict(item.split('=') for item in args.offset) or {'VDD': '25', 'VSS': '75'}

    lines = ['[power]']
    for net, offset in offsets.items():
        try:
            segments, die = strap_segments(args.layout, net, args.layer)
        except (OSError, ValueError) as error:
            print(f'power_sources: FAIL, {error}', file=sys.stderr)
            return 1
        points = set()
        y = die[1] + float(offset)
        while y < die[3]:
            for x, low, high in segments:
                if low <= y <= high:
                    points.add((round(x, 3), round(y, 3)))
            y += args.pitch
        if not points:
            print(f'power_sources: FAIL, no {args.layer} strap of {net} meets the assumed grid', file=sys.stderr)
            return 1
        entries = ', '.join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sorted(points))
        lines.append(f'sources.{net} = [{entries}]')
        print(f'{net}: {len(points)} feed points on {len({x for x, _ in points})} straps', file=sys.stderr)
    print('\n'.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())
