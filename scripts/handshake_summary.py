#!/usr/bin/env python3
"""Merge the slice logs of the handshake resolution bench and judge the run."""
import argparse
import collections
import pathlib
import re
import sys

CAPTURE_ORDERS = [(toggle, release) for toggle in (-1, 0, 1) for release in (0, 1)]
PHASES = ['idle, toggles at 1', 'copy cycle', 'access cycle', 'acknowledge crossing']

parser = argparse.ArgumentParser()
parser.add_argument('logs', nargs='+', type=pathlib.Path)
parser.add_argument('--expect', choices=('pass', 'fail', 'report'), required=True,
                    help='report: the faults are figures, and only a run that could not be read fails')
parser.add_argument('--require-kind', action='append', default=[],
                    help='a fault kind that a run expected to fail must show')
parser.add_argument('--sampled', action='store_true',
                    help='the slices are a sample, so neither the case count nor the coverage is checked')
parser.add_argument('--out', type=pathlib.Path, required=True)
arguments = parser.parse_args()

problems = []
enumerated = set()
sweeps = set()
run = 0
faulty = 0
faults = 0
verdicts = []
kinds = collections.Counter()
phases = collections.defaultdict(lambda: [0, 0])
profiles = collections.defaultdict(lambda: [0, 0])
resolutions = collections.defaultdict(lambda: [0, 0])
least = {}
faulty_lines = []
fault_lines = []
resets = set()

figure = re.compile(r'^FIGURE (\w+) (.*)$')
counted = re.compile(r'^"(.*)" (\d+) cases (\d+) faulty$')
for log in arguments.logs:
    if not log.exists():
        problems.append(f'{log}: missing')
        continue
    lines = log.read_text(errors='replace').splitlines()
    if 'exit 0' not in lines:
        problems.append(f'{log}: the simulator did not exit with 0')
    verdict = [line for line in lines if line.startswith('HANDSHAKE ')]
    if len(verdict) != 1 or verdict[0] not in ('HANDSHAKE PASS', 'HANDSHAKE FAIL'):
        problems.append(f'{log}: no verdict line')
        continue
    verdicts.append(verdict[0].split()[1])
    for line in lines:
        if line.startswith('FAULTY '):
            faulty_lines.append(line)
        elif line.startswith('FAULT '):
            fault_lines.append(line)
        match = figure.match(line)
        if not match:
            continue
        name, value = match.groups()
        if name == 'sweep':
            sweeps.add(value.split(' slice=')[0])
        elif name == 'cases_enumerated':
            enumerated.add(int(value))
        elif name == 'cases_run':
            run += int(value)
        elif name == 'faulty_cases':
            faulty += int(value)
        elif name == 'faults':
            faults += int(value)
        elif name == 'fault_kind':
            kind, count = re.match(r'^"(.*)" (\d+)$', value).groups()
            kinds[kind] += int(count)
        elif name in ('phase', 'resolution', 'profile'):
            found = counted.match(value)
            if not found:
                problems.append(f'{log}: unparsed line: {line}')
                continue
            table = {'phase': phases, 'resolution': resolutions, 'profile': profiles}[name]
            table[found.group(1)][0] += int(found.group(2))
            table[found.group(1)][1] += int(found.group(3))
            if name == 'resolution':
                resets.add(found.group(1).split(',')[0])
        elif name in ('least_lead', 'least_trail'):
            cycles, _, where = value.partition(' ')
            if name not in least or int(cycles) < least[name][0]:
                least[name] = (int(cycles), where)
        elif name not in ('request_synchronizer_reset', 'acknowledge_synchronizer_reset'):
            problems.append(f'{log}: unknown figure {name}')

if len(enumerated) != 1 or len(sweeps) != 1:
    problems.append(f'the slices enumerate different sweeps: {sorted(enumerated)} {sorted(sweeps)}')
elif not arguments.sampled and run != next(iter(enumerated)):
    problems.append(f'{run} cases ran of {next(iter(enumerated))} enumerated')

if not arguments.sampled and arguments.expect != 'report':
    for reset in sorted(resets):
        for toggle, release in CAPTURE_ORDERS:
            prefix = f'{reset}, c-a={toggle} b-a={release} '
            if not any(key.startswith(prefix) for key in resolutions):
                problems.append(f'{reset}: no case with the cleared toggle captured at a{toggle:+d} '
                                f'and the release at a{release:+d}')
    for phase in PHASES:
        if phases[phase][0] == 0:
            problems.append(f'no case falls in the phase "{phase}"')

failed = 'FAIL' in verdicts
if arguments.expect == 'pass' and failed:
    problems.append(f'{faulty} faulty cases')
if arguments.expect == 'fail':
    if not failed:
        problems.append('every case passed, where faults were due')
    for kind in arguments.require_kind:
        if kinds[kind] == 0:
            problems.append(f'no fault of the kind "{kind}"')

report = [f'sweep: {", ".join(sorted(sweeps))}',
          f'cases: {run} run of {", ".join(str(count) for count in sorted(enumerated))} enumerated, '
          f'{faulty} faulty, {faults} faults',
          '']
report.append('fault kinds:')
report += [f'  {count:9d}  {kind}' for kind, count in kinds.most_common()] or ['  none']
report += ['', 'phase of the access at the fall:  cases  faulty']
report += [f'  {phase:34s} {counts[0]:8d} {counts[1]:7d}' for phase, counts in sorted(phases.items())]
report += ['', 'path delays in ps:  cases  faulty']
report += [f'  {key:78s} {counts[0]:8d} {counts[1]:7d}' for key, counts in sorted(profiles.items())]
report += ['', 'capture edges after the fall (a flush or core_in_reset, b release, c cleared toggle):  cases  faulty']
report += [f'  {key:78s} {counts[0]:8d} {counts[1]:7d}' for key, counts in sorted(resolutions.items())]
report.append('')
for name in ('least_lead', 'least_trail'):
    if name in least:
        report.append(f'{name}: {least[name][0]} cycles, {least[name][1]}')
if faulty_lines:
    report += ['', 'first faulty cases:'] + [f'  {line}' for line in faulty_lines[:8]]
    report += ['', 'their first faults:'] + [f'  {line}' for line in fault_lines[:12]]
report.append('')
report += [f'PROBLEM {problem}' for problem in problems]
report.append(f'SUMMARY {"PASS" if not problems else "FAIL"} (expected {arguments.expect})')
arguments.out.write_text('\n'.join(report) + '\n')
print('\n'.join(report))
sys.exit(1 if problems else 0)
