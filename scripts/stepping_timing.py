#!/usr/bin/env python3
"""Worst slacks of a start revision's sign-off run against a stepping's, endpoint by endpoint.

Reads the endpoint slacks (sta.tsv) of two sign-off runs for every mode and
corner that both have, and prints, as reStructuredText tables: the worst
setup and hold slack of each mode and corner in both runs; the start's worst
setup endpoints of the main mode at the slow corner with their slack in the
stepping; and the worst setup endpoints that match --watch (the run
editors' remap paths beside the register file, say) in both.
"""
import argparse
import csv
import os
import re
import sys

CORNERS = ('slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C')


def endpoint_slacks(path):
    """{(path type, check): {endpoint: (slack, startpoint)}} of one sta.tsv."""
    slacks = {}
    with open(path) as table:
        for row in csv.reader(table, delimiter='\t'):
            if not row or row[0] != 'slack':
                continue
            if len(row) < 7:
                raise ValueError(f'{path}: unreadable slack row {row}')
            kind, check, value, endpoint, startpoint = row[1], row[2], float(row[4]), row[5], row[6]
            group = slacks.setdefault((kind, check), {})
            if endpoint not in group or value < group[endpoint][0]:
                group[endpoint] = (value, startpoint)
    if not slacks:
        raise ValueError(f'{path} holds no endpoint slack')
    return slacks


def table(header, rows):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append('   * - ' + row[0])
        lines.extend('     - ' + cell for cell in row[1:])
    return '\n'.join(lines)


def short(pin):
    return re.sub(r'\$_[A-Z0-9_]+_', '', pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start', help="the start's sign-off output folder")
    parser.add_argument('stepping', help="the stepping's sign-off output folder")
    parser.add_argument('--modes', default='func,shift')
    parser.add_argument('--worst', type=int, default=5)
    parser.add_argument('--watch', default=r'u_run_editor', help='regular expression of endpoints and startpoints')
    args = parser.parse_args()

    runs = {}
    try:
        for mode in args.modes.split(','):
            for corner in CORNERS:
                paths = [os.path.join(folder, 'timing', mode, corner, 'sta.tsv') for folder in (args.start, args.stepping)]
                if all(os.path.isfile(path) for path in paths):
                    runs[(mode, corner)] = [endpoint_slacks(path) for path in paths]
        if not runs:
            raise ValueError('the two runs have no mode and corner in common')
    except (OSError, ValueError) as error:
        print(f'stepping_timing: FAIL, {error}')
        return 1

    rows = []
    for (mode, corner), (before, after) in runs.items():
        for kind, check in (('max', 'setup'), ('min', 'hold')):
            worst = [min(run.get((kind, check), {'-': (float('nan'), '')}).values())[0] for run in (before, after)]
            rows.append([mode, corner, check, f'{worst[0]:+.3f}', f'{worst[1]:+.3f}', f'{worst[1] - worst[0]:+.3f}'])
    print('Worst slack (ns)\n')
    print(table(['Mode', 'Corner', 'Check', 'Start', 'Stepping', 'Change'], rows))

    main_mode = args.modes.split(',')[0]
    before, after = runs.get((main_mode, CORNERS[0]), (None, None))
    if before is None:
        print(f'\nstepping_timing: FAIL, no {main_mode} run at {CORNERS[0]} in both')
        return 1
    setup_before, setup_after = before[('max', 'setup')], after[('max', 'setup')]
    rows = []
    for endpoint, (value, startpoint) in sorted(setup_before.items(), key=lambda item: item[1][0])[:args.worst]:
        new = setup_after.get(endpoint)
        rows.append([short(startpoint), short(endpoint), f'{value:+.3f}', f'{new[0]:+.3f}' if new else 'no endpoint'])
    print(f'\nThe start\'s worst setup endpoints, {main_mode} mode, {CORNERS[0]} (ns)\n')
    print(table(['Startpoint', 'Endpoint', 'Start', 'Stepping'], rows))

    watch = re.compile(args.watch)
    watched = sorted(((value, endpoint, startpoint) for endpoint, (value, startpoint) in setup_before.items()
                      if watch.search(endpoint) or watch.search(startpoint)))[:args.worst]
    if not watched:
        print(f'\nstepping_timing: FAIL, no setup endpoint matches {args.watch}')
        return 1
    rows = []
    for value, endpoint, startpoint in watched:
        new = setup_after.get(endpoint)
        rows.append([short(startpoint), short(endpoint), f'{value:+.3f}', f'{new[0]:+.3f}' if new else 'no endpoint'])
    print(f'\nWorst setup endpoints matching {args.watch}, {main_mode} mode, {CORNERS[0]} (ns)\n')
    print(table(['Startpoint', 'Endpoint', 'Start', 'Stepping'], rows))
    return 0


if __name__ == '__main__':
    sys.exit(main())
