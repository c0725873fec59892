#!/usr/bin/env python3
"""Clock nets of a later revision that kept their pins must keep their wiring.

Compares the clock nets (USE CLOCK) of two DEFs. A clock net whose pins are
the same in both must have the same wiring, statement for statement in any
order; a net that gained or lost a pin is listed as changed by design. Nets
named with --allow are reported and not failed.
"""
import argparse
import re
import sys


def clock_nets(path):
    with open(path) as source:
        text = source.read()
    start = text.find('\nNETS ')
    end = text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        raise ValueError(f'{path} has no NETS section')
    nets = {}
    for entry in re.split(r'\n(?=\s*- )', text[text.find('\n', start + 1) + 1:end]):
        match = re.match(r'\s*- (\S+)', entry)
        if not match or '+ USE CLOCK' not in entry:
            continue
        index = entry.find('+ ROUTED')
        head = entry if index < 0 else entry[:index]
        pins = frozenset(re.findall(r'\( (\S+ \S+) \)', head.split('+')[0]))
        wiring = []
        if index >= 0:
            wiring = sorted(part.strip().rstrip(';').strip() for part in re.split(r'\bNEW\b', entry[index + len('+ ROUTED'):]))
        nets[match.group(1)] = (pins, wiring)
    if not nets:
        raise ValueError(f'{path} has no clock net')
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reference')
    parser.add_argument('revision')
    parser.add_argument('--allow', action='append', default=[], help='a clock net whose wiring may change')
    args = parser.parse_args()
    try:
        reference = clock_nets(args.reference)
        revision = clock_nets(args.revision)
    except ValueError as error:
        print(f'clock_wiring_check: FAIL, {error}')
        return 1

    failures = 0
    by_design = []
    allowed = []
    for name, (pins, wiring) in sorted(reference.items()):
        if name not in revision:
            print(f'FAIL: clock net {name} is missing')
            failures += 1
            continue
        new_pins, new_wiring = revision[name]
        if new_pins != pins:
            by_design.append(name)
            continue
        if new_wiring != wiring:
            if name in args.allow:
                allowed.append(name)
                continue
            print(f'FAIL: clock net {name} kept its pins and changed its wiring')
            failures += 1
    added = sorted(set(revision) - set(reference))
    print(f'clock nets: {len(reference)} in the reference, {len(by_design)} with changed pins and so routed again '
          f'({", ".join(by_design[:8])}{" ..." if len(by_design) > 8 else ""}), {len(allowed)} allowed to change '
          f'({", ".join(allowed)}), {len(added)} new')
    if failures:
        print(f'clock_wiring_check: FAIL, {failures} clock nets changed their wiring')
        return 1
    print('clock_wiring_check: passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
