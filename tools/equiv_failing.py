#!/usr/bin/env python3
"""Registers that an eqcheck report finds different, less those already listed."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help="eqcheck's report.json of a NOT-EQUIVALENT run")
    parser.add_argument('--listed', required=True, help='registers named so far, one a line')
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        failing = report['diagnosis']['failing']
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f'equiv_failing: FAIL, no failing points in {args.report}: {error}')
        return 1
    listed = set(line.strip() for line in open(args.listed) if line.strip())
    found = []
    for point in failing:
        name = point.get('candidate', '').rsplit(':', 1)[0]
        if name and name not in listed and name not in found:
            found.append(name)
    if not found:
        print(f'equiv_failing: FAIL, {args.report} finds no register beyond the {len(listed)} listed')
        return 1
    for name in found:
        print(name)
    return 0


if __name__ == '__main__':
    sys.exit(main())
