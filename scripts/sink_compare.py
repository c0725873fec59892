#!/usr/bin/env python3
"""Clock arrival of every sink of a reference revision against its arrival in a later one."""
import argparse
import csv
import os
import sys

CORNERS = ('slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C')


def read_sinks(path):
    if not os.path.isfile(path):
        raise ValueError(f'{path} is missing')
    sinks = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter='\t'):
            try:
                sinks[(row['clock'], row['pin'])] = (float(row['late_ns']), float(row['early_ns']))
            except (KeyError, TypeError, ValueError):
                raise ValueError(f'{path}: unreadable row {row}')
    if not sinks:
        raise ValueError(f'{path} holds no sink')
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reference', help='clock report folder of the reference revision')
    parser.add_argument('revision', help='clock report folder of the later revision')
    parser.add_argument('--tolerance', type=float, default=0.005, help='ns')
    args = parser.parse_args()

    failures = 0
    print(f'Clock arrival of each sink of {args.reference} in {args.revision}, tolerance {args.tolerance * 1000:.1f} ps')
    for corner in CORNERS:
        try:
            reference = read_sinks(os.path.join(args.reference, corner, 'clock_sinks.tsv'))
            revision = read_sinks(os.path.join(args.revision, corner, 'clock_sinks.tsv'))
        except ValueError as error:
            print(f'sink_compare: FAIL, {error}')
            return 1
        missing = sorted(set(reference) - set(revision))
        added = sorted(set(revision) - set(reference))
        worst = (0.0, None)
        for key in reference:
            if key not in revision:
                continue
            change = max(abs(revision[key][0] - reference[key][0]), abs(revision[key][1] - reference[key][1]))
            if change > worst[0]:
                worst = (change, key)
            if change > args.tolerance + 1e-9:
                print(f'FAIL, {corner}: {key[1]} ({key[0]}) moved by {change * 1000:.1f} ps')
                failures += 1
        for key in missing:
            print(f'FAIL, {corner}: {key[1]} ({key[0]}) is no sink of the later revision')
            failures += 1
        where = f', at {worst[1][1]}' if worst[1] else ''
        print(f'{corner}: {len(reference) - len(missing)} sinks of the reference, largest change '
              f'{worst[0] * 1000:.2f} ps{where}; {len(added)} new sinks')
    if failures:
        print(f'sink_compare: FAIL, {failures} sinks outside {args.tolerance * 1000:.1f} ps or lost')
        return 1
    print('sink_compare: passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
