#!/usr/bin/env python3
"""Cut the reset-timing sweeps of one netlist into chunks, from its probe run."""

import argparse
import os
import re
import sys

# The access window runs from the fabric edge before the address phase, so
# that it also holds the request toggle's way through the synchronizer and
# the stepping's flush, to a little after the access edge.
END_MARGIN_PS = 2000
RESET_PATH_MARGIN_PS = 1000
IDLE_SPAN_PS = 12000
LONG_PULSE_PS = 50000
SHORT_PULSE_PS = 2000


def probe_figures(path):
    figures = {}
    with open(path) as trials:
        for line in trials:
            if line.startswith('PROBE '):
                for key, value in re.findall(r'(\w+)=(-?\d+)', line):
                    figures[key] = int(value)
    needed = ['copy_edge_ps', 'access_edge_ps', 'access_rise_ps', 'previous_rise_ps', 'access_reset_delay_ps']
    missing = [key for key in needed if key not in figures]
    if missing:
        sys.exit(f'{path}: probe figures missing: {", ".join(missing)}')
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--probe', required=True)
    parser.add_argument('--registers', required=True)
    parser.add_argument('--core-period-ps', type=int, required=True)
    parser.add_argument('--step-ps', type=int, default=20)
    parser.add_argument('--chunks', type=int, default=4)
    parser.add_argument('--folder', required=True)
    arguments = parser.parse_args()

    figures = probe_figures(arguments.probe)
    os.makedirs(f'{arguments.folder}/chunks', exist_ok=True)
    period = arguments.core_period_ps
    step = arguments.step_ps
    if step > 20:
        sys.exit(f'step of {step} ps is coarser than 20 ps')
    if figures['access_edge_ps'] - figures['copy_edge_ps'] != period:
        sys.exit('probe: the access edge is not one core period after the copy edge')
    delay = figures['access_reset_delay_ps']
    if figures['copy_edge_ps'] - period - delay < RESET_PATH_MARGIN_PS:
        sys.exit(f'probe: the reset reaches the access flop {delay} ps after the pin, too late for the window '
                 'to hold the whole copy cycle')
    with open(arguments.registers) as registers:
        has_stall = 'RESET_TIMING_STALL_COUNTERS' in registers.read()

    # Windows at the pin, relative to the fabric edge before the access
    first = 0
    last = figures['access_edge_ps'] + END_MARGIN_PS
    access_steps = (last - first) // step + 1
    idle_steps = IDLE_SPAN_PS // step + 1

    counter = 'stall' if has_stall else 'error'
    runs = [
        ('access', counter, counter, LONG_PULSE_PS, first, access_steps),
        ('access', counter, counter, SHORT_PULSE_PS, first, access_steps),
        ('idle', 'status', counter, LONG_PULSE_PS, 0, idle_steps),
        ('idle', 'error', counter, LONG_PULSE_PS, 0, idle_steps),
        ('idle', counter, counter, SHORT_PULSE_PS, 0, idle_steps),
    ]
    if has_stall:
        runs.insert(1, ('access', 'error', 'error', LONG_PULSE_PS, first, access_steps))
        runs.insert(5, ('idle', 'stall', 'stall', LONG_PULSE_PS, 0, idle_steps))

    # Chunks of contiguous steps
    plan = []
    for window, previous, target, pulse, start, count in runs:
        run = f'{window}_{previous}_{target}_{"short" if pulse == SHORT_PULSE_PS else "long"}'
        size = -(-count // arguments.chunks)
        for chunk, offset in enumerate(range(0, count, size)):
            name = f'{run}_{chunk}'
            steps = min(size, count - offset)
            words = [f'+window={window}', f'+previous={previous}', f'+target={target}',
                     f'+pulse_ps={pulse}', f'+first_ps={start + offset * step}', f'+step_ps={step}',
                     f'+steps={steps}', f'+core_period_ps={period}']
            with open(f'{arguments.folder}/chunks/{name}.args', 'w') as args:
                args.write('\n'.join(words) + '\n')
            plan.append('\t'.join([name, run, window, previous, target, str(pulse),
                                   str(start + offset * step), str(steps)]))

    with open(f'{arguments.folder}/plan.txt', 'w') as out:
        out.write('\n'.join(plan) + '\n')
    print(f'{arguments.folder}/plan.txt: {len(runs)} runs in {len(plan)} chunks, access window '
          f'{first} to {first + (access_steps - 1) * step} ps ({access_steps} steps), idle window '
          f'0 to {(idle_steps - 1) * step} ps ({idle_steps} steps)')


if __name__ == '__main__':
    main()
