#!/usr/bin/env python3
"""Count the nets whose global routes cross each band boundary in the west column."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--guide', required=True)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--settings', required=True, action='append',
                        help='the flow settings, for the die margin; a later file overrides an earlier one')
    arguments = parser.parse_args()
    settings = {}
    for path in arguments.settings:
        settings.update(re.findall(r'^set (\w+) (\S+)$', open(path).read(), re.M))
    margin_x = float(settings['die_margin_x'])

    text = open(arguments.layout).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    boxes = {}
    west_edge = None
    for match in re.finditer(r'- (\S+) (RM_IHPSG13_\dP_256x32_c2_bm_bist) \+ \w+ \( (-?\d+) (-?\d+) \)', text):
        boxes.setdefault(int(match.group(4)), []).append(match.group(1))
        x = int(match.group(3))
        west_edge = x if west_edge is None else min(west_edge, x)
    bands = sorted(boxes)
    boundaries = bands[1:]
    # The west column runs from the core's west edge to the code buffers
    west = (margin_x * units, west_edge)

    crossing = {boundary: set() for boundary in boundaries}
    net = None
    for line in open(arguments.guide):
        words = line.split()
        if len(words) == 1 and words[0] not in '()':
            net = words[0]
        elif len(words) == 5 and net:
            x0, y0, x1, y1 = (int(value) for value in words[:4])
            if x1 <= west[0] or x0 >= west[1]:
                continue
            for boundary in boundaries:
                if y0 < boundary < y1:
                    crossing[boundary].add(net)
    for index, boundary in enumerate(boundaries):
        print(f'band {index}/{index + 1} boundary at y {boundary / units:.1f} um: '
              f'{len(crossing[boundary])} nets cross in the west column')


if __name__ == '__main__':
    main()
