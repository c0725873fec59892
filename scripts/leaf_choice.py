#!/usr/bin/env python3
"""Clock nets that a spare flop can join, with the arrival change each is likely to cost.

An estimate for choosing the net, not a check. For each spare flop given, it
lists the ungated clock nets of its clock that are driven by a buffer and
have room for one more sink, and for each the distance from the flop's clock
pin to the nearest wire that scripts/eco_branches.py could anchor a branch
to. The change that the net's old sinks take is put at the driver's least
delay slope (scripts/leaf_budget.py) times the new load: the clock pin and a
branch as long as that distance. The route's real branch is longer, so the
extraction decides; the estimate only orders the nets.

A branch that joins a net's metal on a low layer carries all of the net's
metal from that layer up to the flop's small gate, which broke the antenna
rule on the fabric clock's trunk in a first route of stepping C2 (ratio 543
on Metal4). So a branch lands on the lowest layer from which no layer of the
net's metal exceeds the ratio for the gate (scripts/branch_anchors.py moves
the anchor there), and the distance is measured to the wires from that layer
up, and to those one layer below, which the branch joins from above. Each layer is taken whole, so a long net on one layer stays out of
reach below it even where its pieces are joined only higher up.
"""
import argparse
import csv
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_hold_nets import convert, parse_routing, read_lefs, split_nets, via_geometry  # noqa: E402
from eco_branches import ANCHOR_LAYERS, pin_boxes, read_components, read_pin_shapes  # noqa: E402
from leaf_budget import least_clock_capacitance, least_rise_slope  # noqa: E402


def anchor_boxes(name, statements, widths, vias):
    """Boxes of the straight wires of at least 1 um, as eco_branches.py anchors branches."""
    boxes = []
    for layer, rest in statements:
        if layer not in ANCHOR_LAYERS or 'RECT' in rest or \
                len(re.findall(r'\(', rest)) != 2 or re.search(r'\)\s*\S+\s*$', rest):
            continue
        (_, box), = convert(name, [(layer, rest)], widths, vias)[1]
        if max(box[2] - box[0], box[3] - box[1]) >= 1000:
            boxes.append((layer, box))
    return boxes


def gate_areas(paths):
    """ANTENNAGATEAREA of each macro's pins: {(macro, pin): um2}."""
    areas = {}
    macro = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'ANTENNAGATEAREA' and macro and pin:
                    areas[(macro, pin)] = areas.get((macro, pin), 0.0) + float(words[1])
    return areas


def layer_areas(name, statements, widths, vias):
    """Metal area (um2) of a net on each layer."""
    areas = {}
    for layer, box in convert(name, statements, widths, vias)[1]:
        areas[layer] = areas.get(layer, 0) + (box[2] - box[0]) * (box[3] - box[1]) / 1e6
    return areas


def landing_layers(areas, gate, ratio):
    """Anchor layers from the lowest from which no layer of the net's metal
    exceeds the antenna ratio for a gate; empty if none."""
    for index, layer in enumerate(ANCHOR_LAYERS):
        if all(areas.get(upper, 0.0) / gate <= ratio for upper in ANCHOR_LAYERS[index:]):
            return ANCHOR_LAYERS[index:]
    return ()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('def_file', help="the start layout's DEF")
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--leaves', required=True, help='clock nets of the start layout (flow/clock_leaves.tcl)')
    parser.add_argument('--liberty', required=True, help="the standard cells' Liberty at the slow corner")
    parser.add_argument('--flop', action='append', required=True, metavar='PATTERN=CLOCK',
                        help='spare flops (a glob of instance names) and a clock they may take')
    parser.add_argument('--wire-cap', type=float, default=0.146, help='fF per um of branch at the slow corner')
    parser.add_argument('--fanout', type=int, default=8, help="the Liberty's default_max_fanout")
    parser.add_argument('--antenna-ratio', type=float, default=200.0,
                        help="the technology's cumulative area ratio for metal")
    parser.add_argument('--out', required=True, help='table to write')
    args = parser.parse_args()

    try:
        widths, routing, lef_vias, sizes = read_lefs(args.lef)
        shapes = read_pin_shapes(args.lef)
        with open(args.liberty) as source:
            liberty = source.read()
        with open(args.leaves) as table:
            leaves = list(csv.DictReader(table, delimiter='\t'))
        if not leaves:
            raise ValueError(f'{args.leaves} holds no clock net')
        with open(args.def_file) as source:
            text = source.read()
        vias = via_geometry(text, lef_vias, routing, 1000)
        cells = read_components(text, sizes)
        flops = []
        for item in args.flop:
            pattern, _, clock = item.partition('=')
            matched = sorted(name for name in cells if fnmatch.fnmatchcase(name, pattern))
            if not matched or not clock:
                raise ValueError(f'no flop matches {pattern} with a clock in {args.def_file}')
            flops.extend((instance, clock) for instance in matched)

        clocks = {clock for _, clock in flops}
        candidates = {row['net']: row for row in leaves
                      if row['root'] in clocks and row['gated'] == '0' and row['master'].startswith('sg13g2_buf')
                      and int(row['sinks']) < args.fanout}
        gates = gate_areas(args.lef)
        wires = {}
        areas = {}
        _, entries, _ = split_nets(text)
        for entry in entries:
            name = re.match(r'\s*- (\S+)', entry).group(1)
            if name in candidates:
                statements, _ = parse_routing(entry, name)
                wires[name] = anchor_boxes(name, statements or [], widths, vias)
                areas[name] = layer_areas(name, statements or [], widths, vias)
        slopes = {}
        capacitance = {}
        rows = []
        for instance, clock in flops:
            master = cells[instance][0]
            if (master, 'CLK') not in gates:
                raise ValueError(f'{master} has no gate area on its clock pin')
            if master not in capacitance:
                capacitance[master] = least_clock_capacitance(liberty, master) * 1000
            layer, box = pin_boxes(cells, sizes, shapes, instance, 'CLK')[0]
            x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
            for net, row in candidates.items():
                layers = landing_layers(areas[net], gates[(master, 'CLK')], args.antenna_ratio)
                reach = ANCHOR_LAYERS[max(ANCHOR_LAYERS.index(layers[0]) - 1, 0):] if layers else ()
                landing = [box for layer, box in wires.get(net, []) if layer in reach]
                if row['root'] != clock or not landing:
                    continue
                if row['master'] not in slopes:
                    slopes[row['master']] = least_rise_slope(liberty, row['master'])
                distance = min(max(b[0] - x, 0, x - b[2]) + max(b[1] - y, 0, y - b[3]) for b in landing) / 1000
                estimate = slopes[row['master']] * (capacitance[master] + args.wire_cap * distance)
                rows.append((instance, clock, net, row['master'], int(row['sinks']), int(row['registers']),
                             distance, estimate, layers[0]))
        if not rows:
            raise ValueError('no clock net with room for a sink')
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'leaf_choice: FAIL, {error}')
        return 1

    rows.sort(key=lambda row: (row[0], row[1], row[7]))
    with open(args.out, 'w') as out:
        out.write('flop\tclock\tnet\tmaster\tsinks\tregisters\tdistance_um\testimate_ps\tlanding\n')
        for row in rows:
            out.write('\t'.join(str(value) for value in row[:6]) + f'\t{row[6]:.1f}\t{row[7]:.2f}\t{row[8]}\n')
    print(f'leaf_choice: {len(candidates)} clock nets with room, wire {args.wire_cap} fF/um, '
          f'clock pin {min(capacitance.values()):.2f} fF')
    for instance, clock in flops:
        best = [row for row in rows if row[0] == instance and row[1] == clock][:1]
        for row in best:
            print(f'  {instance} ({clock}): {row[2]} ({row[3]}, {row[4]} sinks, {row[5]} registers), '
                  f'{row[6]:.1f} um, landing on {row[8]} or above, about {row[7]:.2f} ps')
    return 0


if __name__ == '__main__':
    sys.exit(main())
