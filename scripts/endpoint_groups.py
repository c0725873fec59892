#!/usr/bin/env python3
"""Setup endpoints under a slack, grouped by unit, with the costliest stages of each group's worst path."""
import argparse
import re
import sys
from collections import defaultdict

from path_report import read_paths

LANE_INDEX = re.compile(r'\[\d+\]')


def unit(pin):
    """The endpoint's module path with lane and slot indices folded, and without its register."""
    name = pin.rsplit('/', 1)[0]
    parts = name.split('.')
    if len(parts) > 1:
        parts = parts[:-1]
    return LANE_INDEX.sub('[*]', '.'.join(parts))


def register(pin):
    """The endpoint register's name without bit indices and the synthesis suffix."""
    name = pin.rsplit('/', 1)[0].split('.')[-1]
    return LANE_INDEX.sub('', name.split('$')[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help='report_checks, full_clock_expanded with input pins and nets')
    parser.add_argument('--slack', type=float, required=True, help='the slack the report was cut at, in ns')
    parser.add_argument('--stages', type=int, default=3)
    args = parser.parse_args()

    try:
        paths = read_paths(args.report)
    except (OSError, ValueError) as error:
        print(f'FAIL, {error}')
        return 1
    late = [path for path in paths if path['slack'] <= args.slack]
    if len(late) != len(paths):
        print(f'FAIL, {len(paths) - len(late)} paths in {args.report} are over {args.slack} ns')
        return 1

    groups = defaultdict(list)
    for path in late:
        groups[(unit(path['end']), register(path['end']))].append(path)
    failing = sum(1 for path in late if path['slack'] < 0)
    print(f'{len(late)} endpoints under {args.slack:.3f} ns, {failing} of them failing, in {len(groups)} groups')
    print()
    print(f'{"endpoints":>9} {"failing":>7} {"worst":>7}  group')
    ordered = sorted(groups.items(), key=lambda item: min(path['slack'] for path in item[1]))
    for (module, name), members in ordered:
        worst = min(members, key=lambda path: path['slack'])
        count_failing = sum(1 for path in members if path['slack'] < 0)
        print(f'{len(members):>9} {count_failing:>7} {worst["slack"]:>7.3f}  {module}.{name}')
        print(f'{"":>26}from {worst["start"]}')
        cells = [stage for stage in worst['stages'] if stage[0] != 'port']
        total = sum(stage[2] for stage in cells)
        count = sum(1 for stage in cells if stage[0] == 'cell')
        print(f'{"":>26}{count} cells, {total:.3f} ns; costliest stages:')
        for kind, stage_name, delay, _ in sorted(cells, key=lambda stage: -stage[2])[:args.stages]:
            print(f'{"":>28}{delay:.3f} ns  {kind} {stage_name}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
