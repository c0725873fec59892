#!/usr/bin/env python3
"""Summary of the reset-timing sweeps of one netlist, against what it must show."""

import argparse
import collections
import os
import re
import sys

TRIAL = re.compile(r'^TRIAL (\d+) window=(\w+) offset_ps=(-?\d+) previous_rise_ps=(-?\d+) result=(\w+)(.*)$')
DONE = re.compile(r'^RESET_TIMING DONE window=(\w+) trials=(\d+) faults=(\d+) invalid=(\d+)$')


def read_probe(path):
    figures = {}
    with open(path) as probe:
        for line in probe:
            if line.startswith('PROBE '):
                figures.update({key: int(value) for key, value in re.findall(r'(\w+)=(-?\d+)', line)})
    return figures


def annotation_line(path):
    if not os.path.exists(path):
        return 'SDF annotation: no record'
    with open(path) as annotation:
        figures = dict(line.rstrip('\n').split('\t') for line in annotation if '\t' in line)
    return (f'SDF annotation: {figures.get("cells_matched")} of {figures.get("cells")} cells, IOPATH '
            f'{figures.get("iopath_applied")} of {figures.get("iopath")}, INTERCONNECT '
            f'{figures.get("interconnect_applied")} of {figures.get("interconnect")}, timing checks '
            f'{figures.get("timing_checks_applied")} of {figures.get("timing_checks")} '
            f'({figures.get("macro_timing_checks_applied")} of the SRAMs\' {figures.get("macro_timing_checks")})')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--folder', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--expect', choices=['fault', 'clean'], required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    folder = arguments.folder

    probe = read_probe(f'{folder}/probe.trials')
    problems = []
    runs = collections.OrderedDict()
    with open(f'{folder}/plan.txt') as plan:
        for line in plan:
            name, run, window, previous, target, pulse, first, steps = line.rstrip('\n').split('\t')
            runs.setdefault(run, {'window': window, 'previous': previous, 'target': target, 'pulse': int(pulse),
                                  'chunks': []})
            runs[run]['chunks'].append((name, int(first), int(steps)))

    rows = []
    restarted = []
    half_writes = 0
    all_faults = 0
    seconds = 0.0
    for run, settings in runs.items():
        trials = []
        step = None
        for name, first, steps in settings['chunks']:
            path = f'{folder}/chunks/{name}.trials'
            if not os.path.exists(path):
                problems.append(f'{name}: no trials file')
                continue
            annotation_path = f'{folder}/chunks/{name}.annotation'
            if os.path.exists(annotation_path):
                with open(annotation_path) as annotation:
                    for line in annotation:
                        if line.startswith('simulator_restarts\t') and int(line.split()[1]):
                            restarted.append(name)
            time_path = f'{folder}/chunks/{name}.time'
            if os.path.exists(time_path):
                with open(time_path) as times:
                    start, end = times.read().split()
                    seconds += float(end) - float(start)
            done = None
            indices = []
            with open(path) as lines:
                for line in lines:
                    line = line.rstrip('\n')
                    trial = TRIAL.match(line)
                    if trial:
                        indices.append(int(trial.group(1)))
                        trials.append(trial)
                    elif DONE.match(line):
                        done = DONE.match(line)
                    else:
                        problems.append(f'{name}: line not understood: {line[:120]}')
            if done is None or int(done.group(2)) != steps or indices != list(range(steps)):
                problems.append(f'{name}: {len(indices)} of {steps} trials, finished {done is not None}')
            chunk_offsets = [int(trial.group(3)) for trial in trials[-len(indices):]] if indices else []
            if len(chunk_offsets) > 1:
                step = chunk_offsets[1] - chunk_offsets[0]
            if chunk_offsets and chunk_offsets[0] != first:
                problems.append(f'{name}: starts at {chunk_offsets[0]} ps, planned {first} ps')

        if not trials:
            continue

        # Every trial must start at the same point of the clocks' pattern
        rises = {int(trial.group(4)) for trial in trials}
        if rises != {probe.get('previous_rise_ps')}:
            problems.append(f'{run}: the access before rose at {sorted(rises)} ps, the probe at '
                            f'{probe.get("previous_rise_ps")} ps')

        kinds = collections.Counter()
        outcomes = collections.Counter()
        edges = {'old': [], 'new': []}
        faulting = []
        invalid = 0
        for trial in trials:
            notes = trial.group(6)
            if trial.group(5) == 'invalid':
                invalid += 1
                problems.append(f'{run}: trial {trial.group(1)} at {trial.group(3)} ps invalid:{notes}')
            elif trial.group(5) == 'fault':
                faulting.append(trial)
                for word in notes.split():
                    for kind in ('half', 'repeated', 'changed', 'no_response'):
                        if f':{kind}' in word:
                            kinds[kind] += 1
                    if word.startswith(('request:', 'acknowledge:')):
                        kinds['handshake'] += 1
            for word in notes.split():
                match = re.match(r'^(\w+_COUNT_\d)=(old|new)$', word)
                if match:
                    outcomes[match.group(2)] += 1
                    edges[match.group(2)].append(int(trial.group(3)))
        half_writes += kinds['half']
        all_faults += len(faulting)

        offsets = [int(trial.group(3)) for trial in trials]
        first_fault = faulting[0] if faulting else None
        seen = ''
        if first_fault:
            seen = ' '.join(word for word in first_fault.group(6).split() if ':' in word)
        rows.append([
            run, f'{settings["pulse"] / 1000:g}', str(len(trials)), f'{min(offsets)} to {max(offsets)}',
            str(step if step else '-'), str(len(faulting)), str(kinds['half']),
            str(kinds['repeated'] + kinds['changed'] + kinds['no_response']), str(kinds['handshake']),
            first_fault.group(3) if first_fault else '-', faulting[-1].group(3) if faulting else '-',
            seen or '-', f'{outcomes["old"]}/{outcomes["new"]}' if settings['window'] == 'access' else '-',
            f'{max(edges["old"]) if edges["old"] else "-"}/{min(edges["new"]) if edges["new"] else "-"}',
            str(invalid)])

    # Table
    header = ['run', 'pulse (ns)', 'steps', 'reset fall (ps)', 'step (ps)', 'faults', 'half', 'repeated or changed',
              'handshake', 'first fault (ps)', 'last fault (ps)', 'first fault seen', 'old/new', 'last old/first new (ps)', 'invalid']
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    lines = [f'Reset-timing sweep of {arguments.netlist}, expected: '
             f'{"at least one half write" if arguments.expect == "fault" else "no fault"}',
             f'Probe: copy edge {probe.get("copy_edge_ps")} ps, access edge {probe.get("access_edge_ps")} ps at '
             f'clk_core, access flop clock insertion {probe.get("access_clock_insertion_ps")} ps, fabric reset to '
             f'the access flop {probe.get("access_reset_delay_ps")} ps (-1: not reset by it); times from the fabric '
             'edge before the access',
             annotation_line(f'{folder}/probe.annotation'),
             f'Simulation time: {seconds:.0f} s over all chunks',
             f'Simulator restarts after an internal fault: {len(restarted)} chunks '
             f'({", ".join(restarted) if restarted else "none"})', '']
    lines.append('  '.join(word.ljust(width) for word, width in zip(header, widths)))
    for row in rows:
        lines.append('  '.join(word.ljust(width) for word, width in zip(row, widths)))
    lines.append('')

    if arguments.expect == 'fault' and half_writes == 0:
        problems.append('no half write seen on a netlist that must show one')
    if arguments.expect == 'clean' and all_faults:
        problems.append(f'{all_faults} faulting trials on a netlist that must show none')
    for problem in problems:
        lines.append(f'FAIL {problem}')
    lines.append(f'RESET_TIMING {"FAIL" if problems else "PASS"}: {half_writes} half writes, {all_faults} faulting '
                 f'trials')
    with open(arguments.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if problems else 0)


if __name__ == '__main__':
    main()
