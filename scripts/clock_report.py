#!/usr/bin/env python3
"""Insertion delay and skew of a clock over every sink, macro clock pins included."""
import argparse
import csv
import statistics
import sys

COLUMNS = ('clock', 'kind', 'pin', 'x_um', 'y_um', 'late_ns', 'early_ns', 'slew_ns')


def read_sinks(path, clock):
    sinks = []
    with open(path) as handle:
        reader = csv.reader(handle, delimiter='\t')
        header = next(reader, None)
        if header is None or tuple(header) != COLUMNS:
            raise ValueError(f'{path}: header is {header}, expected {list(COLUMNS)}')
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise ValueError(f'{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}')
            sink = dict(zip(COLUMNS, row))
            for key in ('x_um', 'y_um', 'late_ns', 'early_ns', 'slew_ns'):
                sink[key] = float(sink[key])
            if sink['kind'] not in ('register', 'macro'):
                raise ValueError(f'{path}:{number}: unknown sink kind {sink["kind"]}')
            if sink['clock'] == clock:
                sinks.append(sink)
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('sinks', help='table of sink arrivals at the slow corner')
    parser.add_argument('--clock', default='clk_core')
    parser.add_argument('--max-insertion', type=float, default=3.0, help='ns')
    parser.add_argument('--max-skew', type=float, default=0.6, help='ns')
    parser.add_argument('--min-sinks', type=int, default=1)
    parser.add_argument('--bands', help='band boundaries in um, comma separated, for the table by band; '
                        'by default each band starts at the height of its macros')
    args = parser.parse_args()

    try:
        sinks = read_sinks(args.sinks, args.clock)
    except (OSError, ValueError, StopIteration) as error:
        print(f'clock_report: FAIL, {error}')
        return 1
    if len(sinks) < args.min_sinks:
        print(f'clock_report: FAIL, {len(sinks)} sinks of {args.clock}, at least {args.min_sinks} expected')
        return 1

    # Skew is the spread of the late arrivals, all under the same derate. The
    # spread from the earliest early arrival adds the derates' difference and
    # is printed beside it.
    latest = max(sinks, key=lambda sink: sink['late_ns'])
    earliest = min(sinks, key=lambda sink: sink['late_ns'])
    insertion = latest['late_ns']
    skew = latest['late_ns'] - earliest['late_ns']
    derated_skew = latest['late_ns'] - min(sink['early_ns'] for sink in sinks)
    registers = [sink for sink in sinks if sink['kind'] == 'register']
    macros = [sink for sink in sinks if sink['kind'] == 'macro']

    print(f'{args.clock} at the slow corner: {len(registers)} register and {len(macros)} macro clock pins')
    print(f'{"sinks":<10} {"count":>6} {"earliest":>9} {"mean":>7} {"latest":>7} {"max slew":>9}')
    for label, group in (('registers', registers), ('macros', macros), ('all', sinks)):
        if group:
            print(f'{label:<10} {len(group):>6} {min(s["late_ns"] for s in group):>9.3f} '
                  f'{statistics.mean(s["late_ns"] for s in group):>7.3f} '
                  f'{max(s["late_ns"] for s in group):>7.3f} {max(s["slew_ns"] for s in group):>9.3f}')
    if args.bands:
        edges = [float(value) for value in args.bands.split(',')]
    else:
        edges = sorted({sink['y_um'] for sink in macros})
        edges = [0.0] + edges[1:] + [float('inf')] if edges else []
    if len(edges) > 1:
        print(f'{"band":<6} {"registers":>9} {"mean":>7} {"macro lead":>11}')
        for band in range(len(edges) - 1):
            inside = [s for s in sinks if edges[band] <= s['y_um'] < edges[band + 1]]
            band_registers = [s['late_ns'] for s in inside if s['kind'] == 'register']
            band_macros = [s['late_ns'] for s in inside if s['kind'] == 'macro']
            if not band_registers:
                continue
            mean = statistics.mean(band_registers)
            lead = ' '.join(f'{mean - arrival:.3f}' for arrival in band_macros)
            print(f'{band:<6} {len(band_registers):>9} {mean:>7.3f} {lead:>11}')
    print(f'latest sink   {latest["late_ns"]:.3f} ns  {latest["pin"]}')
    print(f'earliest sink {earliest["late_ns"]:.3f} ns  {earliest["pin"]}')
    print(f'spread from the earliest early arrival, derates included: {derated_skew:.3f} ns')
    print(f'insertion delay {insertion:.3f} ns (limit {args.max_insertion}), skew {skew:.3f} ns (limit {args.max_skew})')

    failed = False
    if insertion > args.max_insertion:
        print(f'clock_report: FAIL, insertion delay {insertion:.3f} ns over {args.max_insertion} ns')
        failed = True
    if skew > args.max_skew:
        print(f'clock_report: FAIL, skew {skew:.3f} ns over {args.max_skew} ns')
        failed = True
    if failed:
        return 1
    print('clock_report: passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
