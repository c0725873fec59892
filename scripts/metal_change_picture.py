#!/usr/bin/env python3
"""Picture of a metal-only change: the cells it rewired and the wiring of the nets it touched.

Cells are light grey and macros dark grey; the spare cells that the change
wired in are red, and the other cells whose pins moved blue. The wiring of
the touched nets is drawn by layer (Metal1 to Metal5 from green to purple),
and the new clock branches black. The picture shows the touched wiring's
bounding box with a margin, at --scale pixels per um.
"""
import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_picture import placed_components, write_png  # noqa: E402
from def_hold_nets import convert, parse_routing, read_lefs, split_nets, via_geometry  # noqa: E402
from layout_cells import FILL_PREFIXES, kit_lefs, lef_sizes  # noqa: E402

LAYER_COLOURS = {
    'Metal1': (60, 170, 60),
    'Metal2': (0, 150, 200),
    'Metal3': (230, 150, 0),
    'Metal4': (200, 60, 160),
    'Metal5': (110, 60, 200),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('layout', help="the stepping's final DEF")
    parser.add_argument('changes', help="the change list of the stepping's patch")
    parser.add_argument('nets', help='nets whose wiring the change touched, one a line')
    parser.add_argument('png')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--clock-nets', nargs='*', default=[], help='clock nets that gained a branch')
    parser.add_argument('--margin', type=float, default=40.0, help='um')
    parser.add_argument('--scale', type=float, default=2.0, help='pixels per um')
    args = parser.parse_args()

    try:
        sizes = lef_sizes(kit_lefs())
        widths, routing, lef_vias, _ = read_lefs([args.tech_lef])
        spares = set()
        moved = set()
        with open(args.changes) as source:
            source.readline()
            for line in source:
                fields = line.rstrip('\n').split('\t')
                if len(fields) == 4 and fields[2]:
                    (spares if fields[2].startswith('spare_') else moved).add(fields[2].replace('\\', ''))
        with open(args.nets) as source:
            touched = {line.strip() for line in source if line.strip()}
        text = open(args.layout).read()
        vias = via_geometry(text, lef_vias, routing, 1000)
        _, entries, _ = split_nets(text)
        wires = []
        for entry in entries:
            name = re.match(r'\s*- (\S+)', entry).group(1)
            if name.replace('\\', '') not in touched and name not in args.clock_nets:
                continue
            statements, _ = parse_routing(entry, name)
            for layer, box in convert(name, statements or [], widths, vias)[1]:
                wires.append((name, layer, box))
        if not wires:
            raise ValueError('no wiring of the touched nets')
        clock_boxes = [box for name, _, box in wires if name in args.clock_nets]
        changed = [box for name, _, box in wires if name not in args.clock_nets]
        x0 = min(box[0] for box in changed) / 1000 - args.margin
        y0 = min(box[1] for box in changed) / 1000 - args.margin
        x1 = max(box[2] for box in changed) / 1000 + args.margin
        y1 = max(box[3] for box in changed) / 1000 + args.margin
        columns, rows = int((x1 - x0) * args.scale) + 1, int((y1 - y0) * args.scale) + 1
        image = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)

        def paint(left, bottom, right, top, colour, grow=0):
            left = max(0, int((left - x0) * args.scale) - grow)
            bottom = max(0, int((bottom - y0) * args.scale) - grow)
            right = min(columns, int((right - x0) * args.scale) + 1 + grow)
            top = min(rows, int((top - y0) * args.scale) + 1 + grow)
            if left < right and bottom < top:
                image[bottom:top, left:right] = colour

        highlighted = []
        for name, master, x, y in placed_components(args.layout):
            if master.startswith(FILL_PREFIXES) or x > x1 or y > y1:
                continue
            width, height, kind = sizes[master]
            if x + width < x0 or y + height < y0:
                continue
            plain = name.replace('\\', '')
            if plain in spares:
                highlighted.append((x, y, x + width, y + height, (220, 0, 0)))
            elif plain in moved:
                highlighted.append((x, y, x + width, y + height, (30, 90, 230)))
            else:
                paint(x, y, x + width, y + height, (110, 110, 110) if kind == 'BLOCK' else (215, 215, 215))
        for layer in LAYER_COLOURS:
            for name, wire_layer, box in wires:
                if wire_layer == layer and name not in args.clock_nets:
                    paint(box[0] / 1000, box[1] / 1000, box[2] / 1000, box[3] / 1000, LAYER_COLOURS[layer])
        for left, bottom, right, top, colour in highlighted:
            paint(left, bottom, right, top, colour, grow=1)
        for box in clock_boxes:
            paint(box[0] / 1000, box[1] / 1000, box[2] / 1000, box[3] / 1000, (0, 0, 0))
    except (OSError, ValueError, KeyError) as error:
        print(f'metal change picture: FAIL, {error}')
        return 1
    write_png(args.png, numpy.ascontiguousarray(image[::-1]))
    print(f'metal change picture: {len(spares)} spares, {len(moved)} rewired cells, {len(wires)} wire shapes, '
          f'window ({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f}) um, wrote {args.png}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
