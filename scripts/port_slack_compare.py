#!/usr/bin/env python3
"""Compare worst port-group slacks of the hand-off constraints with the project's."""
import argparse
import sys

TOLERANCE_NS = 0.001


def read_table(path):
    rows = {}
    header_seen = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip('\n')
            if not line or line.startswith('#'):
                continue
            fields = line.split('\t')
            if fields[0] == 'group':
                header_seen = True
                continue
            if fields[0] == 'edge':
                continue
            if len(fields) != 5:
                raise SystemExit(f'port_slack_compare: FAIL, {path}:{number} is not a group row: "{line}"')
            group, direction, count, setup, hold = fields
            rows[(group, direction)] = (count, setup, hold)
    if not header_seen or not rows:
        raise SystemExit(f'port_slack_compare: FAIL, {path} holds no port slack table')
    return rows


def differ(project, handoff):
    if project == 'none' or handoff == 'none':
        return None if project == handoff else 'a path on one side only'
    difference = abs(float(project) - float(handoff))
    return None if difference <= TOLERANCE_NS + 1e-9 else f'{difference * 1000:.1f} ps apart'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('pairs', nargs='+', metavar='LABEL=PROJECT,HANDOFF',
                        help='a label and the two tables of one mode and corner')
    args = parser.parse_args()

    failures = 0
    print(f'Worst slack of each port group, project constraints against hand-off constraints (tolerance {TOLERANCE_NS * 1000:.0f} ps)')
    for pair in args.pairs:
        label, paths = pair.split('=', 1)
        project_path, handoff_path = paths.split(',')
        project = read_table(project_path)
        handoff = read_table(handoff_path)
        worst = 0.0
        for key in sorted(set(project) | set(handoff)):
            if key not in project or key not in handoff:
                print(f'FAIL {label}: port group {key[0]} ({key[1]}) is in one table only')
                failures += 1
                continue
            if project[key][0] != handoff[key][0]:
                print(f'FAIL {label}: port group {key[0]} has {project[key][0]} ports against {handoff[key][0]}')
                failures += 1
            for check, index in (('setup', 1), ('hold', 2)):
                problem = differ(project[key][index], handoff[key][index])
                if problem:
                    print(f'FAIL {label}: {key[0]} ({key[1]}) {check} {project[key][index]} against {handoff[key][index]} ns, {problem}')
                    failures += 1
                elif project[key][index] != 'none':
                    worst = max(worst, abs(float(project[key][index]) - float(handoff[key][index])))
        print(f'{label}: {len(project)} port groups, largest difference {worst * 1000:.1f} ps')
    if failures:
        print(f'port_slack_compare: FAIL, {failures} differences')
        sys.exit(1)
    print('port_slack_compare: PASS')


if __name__ == '__main__':
    main()
