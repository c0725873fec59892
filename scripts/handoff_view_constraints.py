#!/usr/bin/env python3
"""Check that each Liberty view was written and timed under the sign-off run's own constraints."""
import argparse
import re
import sys

CLOCK = re.compile(r'^create_clock -name (\S+) -period ([\d.]+) ')
TOLERANCE_NS = 0.0005


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(str(error))


def commands(path):
    """Commands of a written SDC, one a line, without comments and without loads."""
    text = read(path).replace('\\\n', '')
    kept = []
    for line in text.splitlines():
        line = ' '.join(line.split())
        # The router writes loads in pF and sign-off in fF, so loads are left out.
        if not line or line.startswith('#') or line.startswith('set_load '):
            continue
        kept.append(line)
    if not kept:
        raise Unreadable(f'{path} holds no commands')
    return kept


def clocks(path, lines):
    periods = {}
    for line in lines:
        match = CLOCK.match(line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    if not periods:
        raise Unreadable(f'{path} creates no clock')
    return periods


def minimum_periods(path):
    """Minimum period of each clock pin of a Liberty view."""
    text = read(path)
    periods = {}
    for pin in re.finditer(r'pin\("(\w+)"\) \{\s*direction : input;\s*clock : true;', text):
        body = text[pin.end():text.find('\n    pin(', pin.end())]
        match = re.search(r'timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([\d.]+)"\)', body)
        if not match:
            raise Unreadable(f'{path}: clock pin {pin.group(1)} has no minimum_period')
        periods[pin.group(1)] = float(match.group(1))
    if not periods:
        raise Unreadable(f'{path} has no clock pin')
    return periods


def check(mode, corner, args):
    """Figures and failures of one view."""
    failures = []
    signoff_path = args.signoff.format(mode=mode, corner=corner)
    model_path = f'{args.work}/{mode}_{corner}/model.sdc'
    flat_path = f'{args.work}/{mode}_{corner}/flat.sdc'
    liberty_path = args.liberty.format(mode=mode, corner=corner)
    signoff = commands(signoff_path)
    flat = commands(flat_path)
    model = [' '.join(line.split()) for line in read(model_path).splitlines()]
    signoff_clocks = clocks(signoff_path, signoff)
    for path, lines in ((model_path, model), (flat_path, flat)):
        found = clocks(path, lines)
        for clock in sorted(set(signoff_clocks) | set(found)):
            if clock not in found or clock not in signoff_clocks:
                failures.append(f'{clock} is in only one of {path} and {signoff_path}')
            elif abs(found[clock] - signoff_clocks[clock]) > TOLERANCE_NS:
                failures.append(f'{clock} has a period of {found[clock]:g} ns in {path}, '
                                f'{signoff_clocks[clock]:g} ns in sign-off')
    missing = sorted(set(signoff) - set(flat))
    extra = sorted(set(flat) - set(signoff))
    if missing or extra:
        first = missing[0] if missing else extra[0]
        failures.append(f'{flat_path} differs from sign-off in {len(missing)} commands missing and '
                        f'{len(extra)} added, first "{first[:160]}"')
    limits = minimum_periods(liberty_path)
    for clock, period in sorted(signoff_clocks.items()):
        if clock not in limits:
            failures.append(f'{liberty_path} has no clock pin {clock}')
        elif limits[clock] > period + TOLERANCE_NS:
            failures.append(f'{liberty_path} needs {limits[clock]:g} ns on {clock}, more than its {period:g} ns')
    figures = [f'{signoff_clocks[clock]:.3f}/{limits.get(clock, float("nan")):.3f}' for clock in sorted(signoff_clocks)]
    return figures, len(flat), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--work', required=True, help="the views' work folder, one subfolder a mode and corner")
    parser.add_argument('--signoff', required=True, help='effective SDC of sign-off, with {mode} and {corner}')
    parser.add_argument('--liberty', required=True, help='Liberty view, with {mode} and {corner}')
    parser.add_argument('--modes', nargs='+', required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--title', required=True)
    args = parser.parse_args()

    print(args.title)
    print('Each clock: its period in the sign-off SDC / the minimum period the view needs, in ns')
    print(f'{"mode":6} {"corner":17} {"clk_core":>15} {"clk_fabric":>15} {"commands":>9}')
    failures = []
    for mode in args.modes:
        for corner in args.corners:
            try:
                figures, count, found = check(mode, corner, args)
            except Unreadable as error:
                failures.append(f'{mode} {corner}: {error}')
                continue
            print(f'{mode:6} {corner:17} ' + ' '.join(f'{figure:>15}' for figure in figures) + f' {count:>9}')
            failures += [f'{mode} {corner}: {failure}' for failure in found]
    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        print(f'handoff_view_constraints: FAIL, {len(failures)} problems')
        sys.exit(1)
    print('handoff_view_constraints: PASS, every view timed under the sign-off clocks and constraints')


if __name__ == '__main__':
    main()
