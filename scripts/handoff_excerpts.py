#!/usr/bin/env python3
"""Cut the run record excerpts of one revision's hand-off reports."""
import argparse
import re
import sys

CORNERS = ('slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C')
MODES = ('func', 'shift')


def read(path):
    with open(path) as handle:
        return handle.read()


def inputs(folder):
    fields = dict(re.findall(r'^([\w -]+): (.*)$', read(f'{folder}/inputs.txt'), re.M))
    for key in ('revision', 'run', 'layout', 'def sha256', 'sign-off run', 'power table'):
        if key not in fields:
            raise ValueError(f'{folder}/inputs.txt has no "{key}" line')
    return fields


def timing_rows(folder):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = f'{folder}/reports/timing_{mode}_{corner}.txt'
            text = read(path)
            figures = []
            for name in ('worst slack max', 'tns max', 'worst slack min', 'tns min'):
                match = re.search(rf'^{name} (-?[\d.]+)$', text, re.M)
                if not match:
                    raise ValueError(f'{path} has no "{name}" line')
                figures.append(match.group(1))
            violations = len(re.findall(r'^\S+\s+-?[\d.]+\s+-?[\d.]+\s+-[\d.]+ \(VIOLATED\)$', text, re.M))
            rows.append([mode, corner] + figures + [str(violations)])
    return rows


def clock_lines(folder):
    path = f'{folder}/reports/clock_report.txt'
    lines = read(path).splitlines()
    picked = []
    for corner in CORNERS:
        index = next((number for number, line in enumerate(lines)
                      if re.match(rf'{corner}\s+\S+(\s+-?[\d.]+){{3,}}\s*$', line)), None)
        if index is None:
            raise ValueError(f'{path} has no table row for {corner}')
        if not picked:
            picked = [line for line in lines[max(index - 2, 0):index] if line.strip()]
        picked.append(lines[index])
    verdict = [line for line in lines if line.startswith('clock_corners:')]
    if not verdict:
        raise ValueError(f'{path} has no verdict line')
    return picked + verdict


def ir_lines(folder):
    path = f'{folder}/reports/ir.txt'
    lines = read(path).splitlines()
    header = next((number for number, line in enumerate(lines) if line.startswith('feed points')), None)
    if header is None:
        raise ValueError(f'{path} has no table')
    end = next((number for number in range(header, len(lines)) if not lines[number].strip()), len(lines))
    rows = lines[header:end]
    for rail in ('VDD', 'VSS'):
        if not any(re.search(rf'\s{rail}\s+\d+\s', row) for row in rows[1:]):
            raise ValueError(f'{path} has no row for {rail}')
    return lines[:2] + rows


def check_lines(folder, name, verdict, keep):
    """The lines of a check report that match keep, and its verdict line."""
    path = f'{folder}/reports/{name}'
    lines = read(path).splitlines()
    if not any(line.startswith(verdict) for line in lines):
        raise ValueError(f'{path} has no "{verdict}" line')
    picked = [line for line in lines if re.match(keep, line)]
    if not picked:
        raise ValueError(f'{path} has no lines to cut')
    return picked


def table(rows, header):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', help='build/handoff/REVISION')
    parser.add_argument('--out', required=True, help='record to write')
    args = parser.parse_args()

    try:
        given = inputs(args.folder)
        timing = timing_rows(args.folder)
        clock = clock_lines(args.folder)
        ir = ir_lines(args.folder)
        release = check_lines(args.folder, 'def_sha256.txt', 'handoff_def_check: PASS', r'\s+(sha256|released)|handoff_def_check')
        signoff = check_lines(args.folder, 'signoff_match.txt', 'handoff_signoff_match: PASS', r'(mode|func|shift|Hand-off|handoff_)')
        constraints = check_lines(args.folder, 'sdc_check.txt', 'port_slack_compare: PASS', r'(\w+/\w+: |Worst|port_slack_compare)')
        views = check_lines(args.folder, 'view_check.txt', 'Views of revision', r'(Views of|\d+ port checks|\d\. |View slack)')
        if not any(re.search(r' 0 failures$', line) for line in views):
            raise ValueError(f'{args.folder}/reports/view_check.txt does not end its count with 0 failures')
        chains = check_lines(args.folder, 'scan_chains.txt', 'total', r'(chain |\d+ |total)')
        scan = check_lines(args.folder, 'scan_check.txt', 'scan_check: passed', r'(netlist|chain_|scan_check)')
    except (OSError, ValueError) as error:
        print(f'handoff_excerpts: FAIL, {error}')
        return 1

    revision = given['revision']
    title = f'Hand-off reports of revision {revision}'
    lines = [
        f'.. Generated by scripts/handoff_excerpts.py (make handoff-excerpts) from {args.folder}.',
        '   Edits are lost when it runs again.',
        '',
        '=' * len(title),
        title,
        '=' * len(title),
        '',
        f'These lines are cut from the reports that ``make handoff`` wrote for revision {revision}.',
        '',
        f':Run: {given["run"]}',
        f':Layout: {given["layout"]} (DEF sha256 {given["def sha256"][:16]})',
        f':Sign-off run: {given["sign-off run"]}',
        f':Power table: {given["power table"]}',
        '',
        'The hand-off SPEF is the extraction that the sign-off run timed, and the timing reports, '
        'the clock arrivals and the Liberty views use it. The IR drop uses the power table of the sign-off run.',
        '',
        'Layout',
        '======',
        '',
        '::',
        '',
    ]
    lines += [f'    {line}' for line in release]
    lines += [
        '',
        'Timing',
        '======',
        '',
        'Worst and total slack in ns, and the pins over a transition, capacitance or fanout limit, '
        'one session for each mode and corner, with the hand-off constraints:',
        '',
    ]
    lines += table(timing, ['Mode', 'Corner', 'Setup', 'Setup total', 'Hold', 'Hold total', 'Limits missed'])
    lines += ['', 'The same worst slacks against the sign-off run:', '', '::', '']
    lines += [f'    {line}' for line in signoff]
    lines += ['', 'Hand-off constraints', '====================', '',
              'Worst slack of every port group with the hand-off constraints against the project\'s:', '', '::', '']
    lines += [f'    {line}' for line in constraints]
    lines += ['', 'Timing views', '============', '',
              'Every port check of the Liberty views in a stub top against flat timing of the block:', '', '::', '']
    lines += [f'    {line}' for line in views]
    lines += ['', 'Scan', '====', '', 'The chains of the SCANDEF and their check against the routed netlist:', '', '::', '']
    lines += [f'    {line}' for line in chains + [''] + scan]
    lines += ['', 'Clock arrivals', '==============', '', '::', '']
    lines += [f'    {line}' for line in clock]
    lines += ['', 'Static IR drop', '==============', '',
              'The rows at twice the TopMetal2 pitch are an estimate for a sparser top grid.', '', '::', '']
    lines += [f'    {line}' for line in ir]
    with open(args.out, 'w') as target:
        target.write('\n'.join(lines) + '\n')
    print(f'wrote {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
