#!/usr/bin/env python3
"""Sort the clock sinks that moved by more than the tolerance by likely cause.

Reads two clock sink tables (clock, pin, late_ns, early_ns), the later
revision's DEF for the clock net of each sink, and the list of clock leaves
that took new sinks (lines 'clock REGISTER: LEAF, ...' of the patch log).
Each sink that moved by more than the tolerance is counted by clock, by
whether its leaf took new sinks, and by the sign of its late change. With
--flow and the two revisions' sink tables from the flow's own extraction, it
also compares the late changes of the two extractions sink by sink. This is
an account of the miss, not a check: it always exits 0 once its inputs read.
"""
import argparse
import collections
import csv
import re
import statistics
import sys


def read_sinks(path):
    sinks = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter='\t'):
            sinks[(row['clock'], row['pin'])] = (float(row['late_ns']), float(row['early_ns']))
    if not sinks:
        raise ValueError(f'{path} holds no sink')
    return sinks


def clock_net_of_pins(path):
    with open(path) as source:
        text = source.read()
    start = text.find('\nNETS ')
    end = text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        raise ValueError(f'{path} has no NETS section')
    net_of = {}
    for entry in re.split(r'\n(?=\s*- )', text[start:end]):
        if '+ USE CLOCK' not in entry:
            continue
        name = entry.split()[1]
        for inst, pin in re.findall(r'\( (\S+) (\w+) \)', entry.split('+')[0]):
            net_of[inst.replace('\\', '') + '/' + pin] = name
    return net_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reference', help='clock sink table of the reference revision')
    parser.add_argument('revision', help='clock sink table of the later revision')
    parser.add_argument('--def', dest='def_file', required=True, help="the later revision's DEF")
    parser.add_argument('--patch-log', required=True, help='log that names the leaves of the new sinks')
    parser.add_argument('--tolerance', type=float, default=0.005, help='ns')
    parser.add_argument('--flow', nargs=2, metavar=('REFERENCE', 'REVISION'),
                        help="the two revisions' sink tables from the flow's own extraction")
    args = parser.parse_args()
    try:
        reference = read_sinks(args.reference)
        revision = read_sinks(args.revision)
        net_of = clock_net_of_pins(args.def_file)
        flow = [read_sinks(path) for path in args.flow] if args.flow else None
    except (OSError, ValueError, KeyError) as error:
        print(f'sink_causes: FAIL, {error}')
        return 1
    leaves = set()
    with open(args.patch_log) as log:
        for line in log:
            match = re.match(r'clock \S+: (\S+),', line)
            if match:
                leaves.add(match.group(1))
    if not leaves:
        print(f'sink_causes: FAIL, {args.patch_log} names no leaf')
        return 1

    counts = collections.Counter()
    largest = collections.defaultdict(float)
    for key, (late, early) in reference.items():
        if key not in revision:
            continue
        change = max(abs(revision[key][0] - late), abs(revision[key][1] - early))
        if change <= args.tolerance + 1e-9:
            continue
        on_leaf = net_of.get(key[1].replace('\\', '')) in leaves
        group = (key[0], 'on a leaf with new sinks' if on_leaf else 'on other leaves',
                 'later' if revision[key][0] > late else 'earlier')
        counts[group] += 1
        largest[group] = max(largest[group], change)
    print(f'Sinks of {args.reference} that moved by more than {args.tolerance * 1000:.1f} ps in {args.revision}; '
          f'{len(leaves)} leaves took new sinks')
    for group in sorted(counts):
        print(f'{group[0]}, {group[1]}, {group[2]}: {counts[group]} sinks, at most {largest[group] * 1000:.1f} ps')
    print(f'sink_causes: {sum(counts.values())} sinks in all')
    if flow:
        pairs = []
        for key, (late, _) in reference.items():
            if key in revision and key in flow[0] and key in flow[1]:
                pairs.append(((revision[key][0] - late) * 1000, (flow[1][key][0] - flow[0][key][0]) * 1000))
        if not pairs:
            print("sink_causes: FAIL, the flow's tables share no sink with these")
            return 1
        differences = [s - f for s, f in pairs]
        mean = statistics.mean(differences)
        spread = statistics.pstdev(differences)
        limit = args.tolerance * 1000 + 1e-9
        over_here = sum(1 for s, _ in pairs if abs(s) > limit)
        over_flow = sum(1 for _, f in pairs if abs(f) > limit)
        here_only = [f for s, f in pairs if abs(s) > limit and abs(f) <= limit]
        print(f"Late changes, these tables against the flow's extraction, {len(pairs)} sinks: larger here by "
              f"{mean:.2f} ps on average (standard deviation {spread:.2f} ps); over the tolerance here {over_here}, "
              f"in the flow's {over_flow}; {len(here_only)} are over it only here, at "
              f"{statistics.mean(here_only) if here_only else 0:.2f} ps on average in the flow's")
    return 0


if __name__ == '__main__':
    sys.exit(main())
