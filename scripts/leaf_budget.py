#!/usr/bin/env python3
"""How many new register clock pins the clock leaves can take within a budget.

An estimate, not a check. It reads the clock nets of the base layout (from
flow/clock_leaves.tcl), the slow corner's Liberty, the patch log (lines
'clock REGISTER: LEAF, D um from its buffer') and the later layout's DEF for
the new registers' places and masters. For each leaf buffer master it takes
the smallest slope of rising delay over load anywhere in its Liberty table,
and for the new registers the smallest rising capacitance of their clock pin.
k new sinks on a leaf then delay its old sinks by at least
k x capacitance x slope: the new sinks' wires, the resistive wire to the old
sinks and the steeper slopes at light loads are left out, so the real change
is larger. From that lower bound it reports

* for each leaf that took new sinks, the change that its old sinks take at
  least;
* the ungated leaves of the clock that can take a new sink within the budget
  and the fanout limit, and how many sinks they take in all;
* how far each new register would have to move from its place to reach one of
  them, filled greedily from the nearest pairs on.

It exits 1 when an input is missing or does not read (a master without a
table, no new register, no leaf), and 0 otherwise, whatever the figures.
"""
import argparse
import collections
import csv
import re
import sys


def liberty_cell(text, name):
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
    if not start:
        raise ValueError(f'no cell {name} in the Liberty file')
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    raise ValueError(f'cell {name} does not end')


def numbers(block, key):
    match = re.search(key + r'\s*\(\s*"([^"]*)"\s*\)', block)
    if not match:
        raise ValueError(f'no {key}')
    return [float(value) for value in match.group(1).split(',')]


def least_rise_slope(text, master):
    """Smallest d(cell_rise)/d(load) of any timing arc, in ns/pF (ps/fF)."""
    cell = liberty_cell(text, master)
    slopes = []
    for table in re.finditer(r'cell_rise\s*\(\s*\w+\s*\)\s*\{(.*?)\}', cell, re.S):
        block = table.group(1)
        loads = numbers(block, 'index_2')
        values = re.search(r'values\s*\((.*?)\)\s*;', block, re.S)
        if not values:
            raise ValueError(f'{master}: cell_rise without values')
        for row in re.findall(r'"([^"]*)"', values.group(1)):
            delays = [float(value) for value in row.split(',')]
            if len(delays) != len(loads):
                raise ValueError(f'{master}: a row of {len(delays)} values for {len(loads)} loads')
            slopes += [(delays[k + 1] - delays[k]) / (loads[k + 1] - loads[k]) for k in range(len(loads) - 1)]
    if not slopes:
        raise ValueError(f'{master}: no cell_rise table')
    return min(slopes)


def least_clock_capacitance(text, master):
    cell = liberty_cell(text, master)
    pin = re.search(r'pin\s*\(\s*"?CLK"?\s*\)\s*\{(.*?)\}', cell, re.S)
    if not pin:
        raise ValueError(f'{master}: no CLK pin')
    ranged = re.search(r'rise_capacitance_range\s*\(\s*([\d.eE+-]+)\s*,', pin.group(1))
    if ranged:
        return float(ranged.group(1))
    return float(re.search(r'\bcapacitance\s*:\s*([\d.eE+-]+)', pin.group(1)).group(1))


def def_components(path, names):
    found = {}
    units = None
    with open(path) as source:
        in_components = False
        for line in source:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('COMPONENTS'):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                break
            elif in_components:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    name = match.group(1).replace('\\', '')
                    if name in names:
                        found[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None:
        raise ValueError(f'{path} has no UNITS')
    return {name: (master, x / units, y / units) for name, (master, x, y) in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('leaves', help='clock nets of the base layout (flow/clock_leaves.tcl)')
    parser.add_argument('liberty', help="the standard cells' Liberty at the slow corner")
    parser.add_argument('--patch-log', required=True)
    parser.add_argument('--def', dest='def_file', required=True, help="the later layout's DEF")
    parser.add_argument('--clock', default='clk_core')
    parser.add_argument('--budget', type=float, default=5.0, help='ps')
    parser.add_argument('--fanout', type=int, default=8, help="the Liberty's default_max_fanout")
    args = parser.parse_args()
    try:
        with open(args.liberty) as source:
            liberty = source.read()
        with open(args.leaves) as table:
            leaves = {row['net']: row for row in csv.DictReader(table, delimiter='\t')}
        if not leaves:
            raise ValueError(f'{args.leaves} holds no clock net')
        joined = collections.OrderedDict()
        with open(args.patch_log) as log:
            for line in log:
                match = re.match(r'clock (\S+): (\S+), ([\d.]+) um from its buffer', line)
                if match:
                    joined[match.group(1).replace('\\', '')] = (match.group(2), float(match.group(3)))
        if not joined:
            raise ValueError(f'{args.patch_log} names no new register')
        places = def_components(args.def_file, set(joined))
        missing = set(joined) - set(places)
        if missing:
            raise ValueError(f'{len(missing)} new registers are not in {args.def_file}, first {sorted(missing)[0]}')
        capacitance = min(least_clock_capacitance(liberty, master) for master, _, _ in places.values())
        slopes = {}
        for row in leaves.values():
            if row['master'] not in slopes and row['master'].startswith('sg13g2_buf'):
                slopes[row['master']] = least_rise_slope(liberty, row['master'])
        for leaf, _ in joined.values():
            if leaf not in leaves:
                raise ValueError(f'leaf {leaf} is not a clock net of the base layout')
            if leaves[leaf]['master'] not in slopes:
                raise ValueError(f'leaf {leaf} has no buffer driver ({leaves[leaf]["master"]})')
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f'leaf_budget: FAIL, {error}')
        return 1

    def lower_bound(master, count):
        return count * capacitance * 1000 * slopes[master]

    print(f'Lower bound of the old sinks\' change for new {args.clock} clock pins on a leaf (estimate:')
    print(f'lumped load, wires left out), budget {args.budget:.1f} ps, fanout limit {args.fanout}')
    print(f'new registers: {len(joined)}; their clock pin takes at least {capacitance * 1000:.3f} fF rising')
    for master in sorted(slopes, key=lambda name: int(name.rsplit('_', 1)[1])):
        print(f'{master}: at least {slopes[master]:.3f} ps/fF, so {lower_bound(master, 1):.2f} ps for one new sink')

    print('\nLeaves that took new sinks in this layout')
    taken = collections.Counter(leaf for leaf, _ in joined.values())
    over = 0
    by_master = collections.Counter()
    for leaf, count in taken.items():
        change = lower_bound(leaves[leaf]['master'], count)
        by_master[(leaves[leaf]['master'], count)] += 1
        over += change > args.budget
    for (master, count), leaves_of in sorted(by_master.items()):
        print(f'  {leaves_of:3d} leaves of {master} with {count} new: at least '
              f'{lower_bound(master, count):.2f} ps each')
    print(f'  {over} of {len(taken)} leaves are over {args.budget:.1f} ps at the lower bound')

    print(f'\nUngated {args.clock} leaves with registers and room, what each can take within the budget')
    capacity = {}
    totals = collections.Counter()
    counts = collections.Counter()
    for net, row in leaves.items():
        if row['root'] != args.clock or row['gated'] != '0' or int(row['registers']) == 0:
            continue
        room = args.fanout - int(row['sinks'])
        if room <= 0 or row['master'] not in slopes:
            continue
        fits = 0
        while fits < room and lower_bound(row['master'], fits + 1) <= args.budget:
            fits += 1
        counts[row['master']] += 1
        totals[row['master']] += fits
        if fits:
            capacity[net] = fits
    for master in sorted(counts, key=lambda name: int(name.rsplit('_', 1)[1])):
        print(f'  {master}: {counts[master]} leaves, {totals[master]} new sinks')
    print(f'  in all {sum(capacity.values())} new sinks on {len(capacity)} leaves, for {len(joined)} new registers')

    print('\nDistance from each new register to a leaf that can take it, nearest pairs first (um)')
    pairs = []
    for name, (_, x, y) in places.items():
        for net in capacity:
            pairs.append((abs(float(leaves[net]['x_um']) - x) + abs(float(leaves[net]['y_um']) - y), name, net))
    pairs.sort()
    left = dict(capacity)
    placed = {}
    for distance, name, net in pairs:
        if name in placed or left[net] == 0:
            continue
        placed[name] = distance
        left[net] -= 1
    unplaced = len(joined) - len(placed)
    group = collections.defaultdict(list)
    for name, distance in placed.items():
        lane = re.search(r'\[(\d)\]', name)
        group[lane.group(1) if lane else '-'].append(distance)
    for lane in sorted(group):
        values = sorted(group[lane])
        print(f'  lane {lane}: {len(values)} registers, median {values[len(values) // 2]:.0f}, most {values[-1]:.0f}')
    now = sorted(distance for _, distance in joined.values())
    print(f'  in this layout each sits at most {now[-1]:.0f} um from its leaf buffer (median {now[len(now) // 2]:.0f})')
    print(f'  registers left without a leaf within the budget: {unplaced}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
