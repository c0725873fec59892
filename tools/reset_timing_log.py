#!/usr/bin/env python3
"""Split a Poppy log of the reset-timing testbench into its own lines and the SDF annotation.

The testbench's lines go to --trials unchanged. Poppy's own report of the
annotation is checked and written as plain figures to --annotation. A line
that is neither, a non-zero exit, or an annotation with gaps outside the
SRAM macros and the block's output ports fails.
"""

import argparse
import re
import sys

BENCH = re.compile(r'^(TRIAL|PROBE|RESET_TIMING) ')
EXIT = re.compile(r'^exit (\d+)$')
NOT_APPLIED = re.compile(r'^poppy: warning: \S+: (\d+) entries were not applied$')
# Poppy's own recovery from an internal fault: it runs again from the start
# without the optimization named, and prints only what it had not printed.
RESTART = re.compile(r'^poppy: note: starting anew \(without \S+, behind an internal fault: .*\)$')
ANNOTATION = re.compile(r'^\[sdf\] \S+ \(\w+, scope \S+\): ')
FIELDS = {
    'cells': r'cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)',
    'iopath': r'IOPATH (\d+) \((\d+) applied\)',
    'interconnect': r'INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)',
    'checks': r'TIMINGCHECK (\d+) \((\d+) applied\)',
    'parse': r'parse errors (\d+)',
    'macros': r'macro shells: (\d+)/(\d+) matched \(IOPATH \d+ applied, TIMINGCHECK (\d+),',
}
OPTIONAL = {
    'coverage': r'coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not,',
    'infeasible': r'NTC .*?, (\d+) infeasible',
}
CHECKS = re.compile(r'^\[tchk\] timing checks \(report-only, unit 1ps\): (\d+) violation\(s\) on (\d+) instance\(s\)$')


def macro_figures(sdf_path):
    """Timing checks inside SRAM cells, and interconnects that end at a block port."""
    checks = 0
    port_wires = 0
    in_macro = False
    with open(sdf_path) as sdf:
        for line in sdf:
            stripped = line.lstrip()
            if stripped.startswith('(CELLTYPE'):
                in_macro = '"RM_IHPSG13_' in stripped
            elif in_macro and stripped.startswith(('(SETUP ', '(HOLD ', '(WIDTH ', '(RECOVERY ', '(REMOVAL ',
                                                    '(SETUPHOLD ', '(PERIOD ')):
                checks += 1
            elif stripped.startswith('(INTERCONNECT') and '/' not in stripped.split()[2]:
                port_wires += 1
    return checks, port_wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--log', required=True)
    parser.add_argument('--sdf', required=True)
    parser.add_argument('--trials', required=True)
    parser.add_argument('--annotation', required=True)
    arguments = parser.parse_args()

    bench_lines = []
    annotation = None
    not_applied = None
    violations = None
    exit_code = None
    restarts = 0
    problems = []
    with open(arguments.log) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip('\n')
            if BENCH.match(line):
                bench_lines.append(line)
            elif EXIT.match(line):
                exit_code = int(EXIT.match(line).group(1))
            elif RESTART.match(line):
                restarts += 1
            elif NOT_APPLIED.match(line):
                not_applied = int(NOT_APPLIED.match(line).group(1))
            elif ANNOTATION.match(line):
                annotation = {}
                for key, pattern in list(FIELDS.items()) + list(OPTIONAL.items()):
                    match = re.search(pattern, line)
                    if match:
                        annotation[key] = [int(value) for value in match.groups()]
                    elif key in FIELDS:
                        problems.append(f'line {number}: no {key} figures in the annotation report')
            elif CHECKS.match(line):
                violations = CHECKS.match(line).groups()
            elif line.strip():
                problems.append(f'line {number} not understood: {line[:160]}')

    if exit_code is None:
        problems.append('no exit code: the run did not finish')
    elif exit_code != 0:
        problems.append(f'simulator exit {exit_code}')
    if annotation is None:
        problems.append('no SDF annotation report')
    if violations is None:
        problems.append('no timing check report')

    figures = {}
    if annotation is not None and all(key in annotation for key in FIELDS):
        matched, cells, not_found, mismatched = annotation['cells']
        iopaths, iopaths_applied = annotation['iopath']
        wires, wires_applied, unresolved = annotation['interconnect']
        checks, checks_applied = annotation['checks']
        macros_matched, macros, macro_checks_applied = annotation['macros']
        macro_checks, port_wires = macro_figures(arguments.sdf)
        figures = {
            'cells': cells, 'cells_matched': matched, 'iopath': iopaths, 'iopath_applied': iopaths_applied,
            'interconnect': wires, 'interconnect_applied': wires_applied, 'timing_checks': checks,
            'timing_checks_applied': checks_applied, 'macros': macros, 'macro_timing_checks': macro_checks,
            'macro_timing_checks_applied': macro_checks_applied, 'port_wires': port_wires,
            'negative_check_conflicts': annotation.get('infeasible', [0])[0],
        }

        # Gaps allowed: timing checks of the SRAMs that their functional
        # models lack, those instances as partial, and wires to the block's ports
        if matched != cells or not_found or mismatched or annotation['parse'][0] or unresolved:
            problems.append(f'cells {matched}/{cells} matched, {not_found} not found, {mismatched} mismatched, '
                            f'{unresolved} unresolved, {annotation["parse"][0]} parse errors')
        if iopaths != iopaths_applied:
            problems.append(f'IOPATH {iopaths_applied} of {iopaths} applied')
        if wires - wires_applied > port_wires:
            problems.append(f'INTERCONNECT {wires_applied} of {wires} applied, more missing than the {port_wires} '
                            'wires to ports')
        if checks - checks_applied != macro_checks - macro_checks_applied:
            problems.append(f'{checks - checks_applied} timing checks not applied, against '
                            f'{macro_checks - macro_checks_applied} unmatched in the SRAMs')
        if not_applied is not None and not_applied != checks - checks_applied:
            problems.append(f'{not_applied} entries not applied, against {checks - checks_applied} timing checks')
        if macros_matched != macros:
            problems.append(f'{macros_matched} of {macros} SRAMs matched')
        if 'coverage' in annotation:
            full, annotatable, partial, unannotated = annotation['coverage']
            if unannotated or partial > macros:
                problems.append(f'{partial} partial and {unannotated} unannotated instances')
    if violations is not None:
        figures['timing_check_violations'] = violations[0]
    figures['simulator_restarts'] = restarts

    with open(arguments.trials, 'w') as trials:
        trials.write('\n'.join(bench_lines) + ('\n' if bench_lines else ''))
    with open(arguments.annotation, 'w') as out:
        for key, value in figures.items():
            out.write(f'{key}\t{value}\n')
    if problems:
        for problem in problems:
            print(f'{arguments.log}: {problem}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
