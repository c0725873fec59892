#!/usr/bin/env python3
"""Where along the clock tree the moved sinks of a later revision moved.

Reads two tables of arrivals at every pin of every clock net (from
flow/clock_pin_arrivals.tcl), of the reference revision and of the later one,
at one corner. Each register clock pin of the reference whose latest arrival
moved by more than the tolerance is followed up its tree to the root: each
net's wire adds the change between its driver's output and the pin it feeds,
and each driving cell the change between its input and its output. Sinks on
a net that took new input pins are counted apart. For the others, the nets
and cells whose changes add up to most over all moved sinks are listed, with
how much of each sink's change came from above its own leaf.

With the two revisions' SPEF files of the same corner, each listed net's
total capacitance in both is printed too, and its ground and listed coupling
capacitance (the extraction counts couplings under its threshold as ground).

An account, not a check: it exits 0 once its inputs read, and 1 when a table
is missing, empty or names a pin twice, or a SPEF lacks a listed net.
"""
import argparse
import collections
import csv
import sys


def read_table(path):
    pins = {}
    nets = collections.defaultdict(list)
    with open(path) as table:
        for row in csv.DictReader(table, delimiter='\t'):
            if row['pin'] in pins:
                raise ValueError(f'{path} names {row["pin"]} twice')
            try:
                late = float(row['late_ns'])
            except ValueError:
                late = None
            pins[row['pin']] = (row['net'], row['direction'], row['master'], late)
            nets[row['net']].append(row['pin'])
    if not pins:
        raise ValueError(f'{path} holds no pin')
    return pins, nets


def net_capacitances(path, wanted):
    """Total, ground and listed coupling capacitance (fF) of the wanted nets."""
    names = {}
    found = {}
    scale = None
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                words = line.split()
                scale = float(words[1]) * {'PF': 1e3, 'FF': 1.0}[words[2].upper()]
            elif line.startswith('*D_NET'):
                words = line.split()
                name = names.get(words[1], words[1]).replace('\\', '')
                current = name if name in wanted else None
                section = None
                if current:
                    found[current] = [float(words[2]) * scale, 0.0, 0.0]
            elif current is not None:
                if line.startswith('*END'):
                    current = None
                elif line.startswith('*'):
                    section = line.split()[0]
                elif section == '*CAP':
                    words = line.split()
                    if len(words) == 3:
                        found[current][1] += float(words[2]) * scale
                    elif len(words) == 4:
                        found[current][2] += float(words[3]) * scale
            elif line.startswith('*') and line[1:2].isdigit() and ' ' in line.strip():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace('\\', '')
    if scale is None:
        raise ValueError(f'{path} has no *C_UNIT')
    missing = set(wanted) - set(found)
    if missing:
        raise ValueError(f'{path} has no net {sorted(missing)[0]}')
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reference')
    parser.add_argument('revision')
    parser.add_argument('--tolerance', type=float, default=0.005, help='ns')
    parser.add_argument('--top', type=int, default=15)
    parser.add_argument('--spef', nargs=2, metavar=('REFERENCE', 'REVISION'),
                        help="the two revisions' SPEF files of the tables' corner")
    args = parser.parse_args()
    try:
        before, _ = read_table(args.reference)
        after, nets = read_table(args.revision)
    except (OSError, ValueError, KeyError) as error:
        print(f'sink_paths: FAIL, {error}')
        return 1

    driver = {}
    inputs = collections.defaultdict(list)
    for pin, (net, direction, _, _) in after.items():
        if direction == 'out':
            driver[net] = pin
        else:
            inputs[pin.rsplit('/', 1)[0]].append(pin)
    grown = {net for net, pins in nets.items()
             if any(pin not in before and after[pin][1] == 'in' for pin in pins)}

    def change(pin):
        if pin not in before or before[pin][3] is None or after[pin][3] is None:
            return None
        return (after[pin][3] - before[pin][3]) * 1000

    moved = collections.Counter()
    sums = collections.Counter()
    through = collections.Counter()
    upstream_only = 0
    within_without_upstream = 0
    for pin, (net, direction, master, _) in after.items():
        if direction != 'in' or not pin.endswith('/CLK') or change(pin) is None:
            continue
        total = change(pin)
        if abs(total) <= args.tolerance * 1000 + 1e-9:
            continue
        if net in grown:
            moved['on a net with new sinks'] += 1
            continue
        moved['on other nets'] += 1
        step = pin
        own = None
        while True:
            net_here = after[step][0]
            out = driver.get(net_here)
            if out is None or change(out) is None:
                break
            sums[(net_here, 'wire')] += change(step) - change(out)
            through[(net_here, 'wire')] += 1
            cell = out.rsplit('/', 1)[0]
            feeds = [p for p in inputs[cell] if p.rsplit('/', 1)[1] in ('A', 'CLK') and change(p) is not None]
            if not feeds:
                break
            sums[(net_here, 'cell ' + after[out][2])] += change(out) - change(feeds[0])
            through[(net_here, 'cell ' + after[out][2])] += 1
            if own is None:
                own = total - change(feeds[0])
            step = feeds[0]
        if own is not None:
            if abs(own) <= args.tolerance * 1000 + 1e-9:
                upstream_only += 1
            if abs(total - own) <= args.tolerance * 1000 + 1e-9 and abs(own) <= args.tolerance * 1000 + 1e-9:
                within_without_upstream += 1
    print(f'Register clock pins of {args.reference} that moved by more than {args.tolerance * 1000:.1f} ps '
          f'in {args.revision}')
    for group in sorted(moved):
        print(f'  {group}: {moved[group]}')
    print(f'  of those on other nets, {upstream_only} moved by no more than {args.tolerance * 1000:.1f} ps on '
          f'their own leaf net and its buffer, so that most of their change came from above it')
    print(f'Nets and cells whose changes add up to most over the moved sinks on other nets (ps summed, sinks, ps a sink)')
    top = sorted(sums.items(), key=lambda item: -abs(item[1]))[:args.top]
    capacitance = None
    if args.spef:
        wanted = {net.replace('\\', '') for (net, _), _ in top}
        try:
            capacitance = [net_capacitances(path, wanted) for path in args.spef]
        except (OSError, ValueError, KeyError) as error:
            print(f'sink_paths: FAIL, {error}')
            return 1
    for (net, part), total in top:
        count = through[(net, part)]
        line = f'  {total:8.1f} {count:5d} {total / count:6.2f}  {net}  {part}'
        if capacitance:
            key = net.replace('\\', '')
            (total, ground, coupled), (total_after, ground_after, coupled_after) = capacitance[0][key], capacitance[1][key]
            line += (f'  (net {total:.2f} -> {total_after:.2f} fF, ground {ground:.2f} -> {ground_after:.2f}, '
                     f'coupling {coupled:.2f} -> {coupled_after:.2f})')
        print(line)
    return 0


if __name__ == '__main__':
    sys.exit(main())
