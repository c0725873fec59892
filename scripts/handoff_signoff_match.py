#!/usr/bin/env python3
"""Check that the hand-off timing reports give sign-off's worst slacks."""
import argparse
import json
import os
import re
import sys

TOLERANCE_NS = 0.001
LATE_CHECKS = ('setup', 'output_setup', 'recovery')
EARLY_CHECKS = ('hold', 'output_hold', 'removal')
ITEM_TEXT = re.compile(r'^(-?\d+(?:\.(\d+))?(?:e-?\d+)?) ns')


def signoff_slacks(path):
    """{(check, mode, corner): (slack, rounding)} from the sign-off command's report."""
    with open(path) as source:
        report = json.load(source)
    try:
        items = report['checks']['slack']['items']
    except (KeyError, TypeError):
        raise SystemExit(f'handoff_signoff_match: FAIL, {path} has no slack items')
    slacks = {}
    for item in items:
        parts = item['name'].split('/')
        if len(parts) != 3 or parts[0] not in LATE_CHECKS + EARLY_CHECKS:
            continue
        match = ITEM_TEXT.match(item.get('text', ''))
        if not match:
            raise SystemExit(f'handoff_signoff_match: FAIL, unreadable slack item {item["name"]}: "{item.get("text")}"')
        decimals = len(match.group(2) or '')
        slacks[tuple(parts)] = (float(match.group(1)), 0.5 * 10 ** -decimals)
    figures = report.get('figures', {})
    for (check, mode, corner) in list(slacks):
        figure = figures.get(f'{check}_slack_{mode}_{corner}_ns')
        if figure is not None:
            slacks[(check, mode, corner)] = (float(figure), 0.5e-6)
    return slacks


def report_slacks(path):
    found = {}
    if not os.path.isfile(path):
        raise SystemExit(f'handoff_signoff_match: FAIL, {path} is missing')
    with open(path) as report:
        for line in report:
            match = re.match(r'^worst slack (max|min) (-?[\d.]+)$', line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
    for side in ('max', 'min'):
        if side not in found:
            raise SystemExit(f'handoff_signoff_match: FAIL, {path} has no "worst slack {side}" line')
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reports', help='folder of timing_MODE_CORNER.txt')
    parser.add_argument('--signoff', required=True, help="the sign-off run's report.json")
    parser.add_argument('--modes', nargs='+', required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    args = parser.parse_args()

    slacks = signoff_slacks(args.signoff)
    failures = 0
    print(f'Hand-off timing against sign-off ({args.signoff}), tolerance {TOLERANCE_NS * 1000:.0f} ps')
    print(f'{"mode":6} {"corner":17} {"side":4} {"sign-off":>9} {"hand-off":>9} {"ps":>6}')
    for mode in args.modes:
        for corner in args.corners:
            handoff = report_slacks(os.path.join(args.reports, f'timing_{mode}_{corner}.txt'))
            for side, checks in (('max', LATE_CHECKS), ('min', EARLY_CHECKS)):
                entries = [slacks[(check, mode, corner)] for check in checks if (check, mode, corner) in slacks]
                if not entries:
                    print(f'FAIL: sign-off gives no {side} slack for {mode} at {corner}')
                    failures += 1
                    continue
                signoff, rounding = min(entries)
                difference = handoff[side] - signoff
                verdict = ''
                if abs(difference) > TOLERANCE_NS + rounding + 0.00005:
                    verdict = '  FAIL'
                    failures += 1
                print(f'{mode:6} {corner:17} {side:4} {signoff:9.4f} {handoff[side]:9.4f} {difference * 1000:6.1f}{verdict}')
    if failures:
        print(f'handoff_signoff_match: FAIL, {failures} slacks differ from sign-off')
        sys.exit(1)
    print('handoff_signoff_match: PASS')


if __name__ == '__main__':
    main()
