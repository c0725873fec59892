#!/usr/bin/env python3
"""Held nets that the router's violations pair with routed nets.

Reads the violation report of a route in which every other net was held
(scripts/def_hold_nets.py), the list of the routed nets and the held DEF, and
adds to the release file every held signal net that a violation pairs with a
routed net, so that the next route may move it. Held clock nets are never
released: such a violation is printed and counted. Nor are the nets named in
the keep file (held signal nets beside clock metal, whose coupling to the
clock would go with their wiring): their violations are counted and left to
the mend of the whole layout. Prints the counts.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help="the router's violation report")
    parser.add_argument('held_def', help='the DEF that the route started from')
    parser.add_argument('--nets', required=True, help='routed nets, one name a line')
    parser.add_argument('--release', required=True, help='file of released nets, one name a line; grows')
    parser.add_argument('--keep', help='file of held nets, one name a line, that are never released')
    args = parser.parse_args()

    with open(args.nets) as source:
        routed = {line.strip() for line in source if line.strip()}
    with open(args.held_def) as source:
        text = source.read()
    start = text.find('\nSPECIALNETS ')
    end = text.find('\nEND SPECIALNETS', start)
    if start < 0 or end < 0:
        print('held_route_conflicts: FAIL, no SPECIALNETS section in the held DEF')
        return 1
    clocks = set(re.findall(r'\n\s*- (\S+)[^;]*?\+ USE CLOCK', text[start:end]))
    kept = set()
    if args.keep:
        with open(args.keep) as source:
            kept = {line.strip() for line in source if line.strip()}
    try:
        with open(args.release) as source:
            released = [line.strip() for line in source if line.strip()]
    except FileNotFoundError:
        released = []
    with open(args.report) as source:
        report = source.read()

    violations = re.findall(r'violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?) on Layer (\S+)', report)
    if report.count('violation type') != len(violations):
        print('held_route_conflicts: FAIL, unreadable violations in the report')
        return 1
    new = []
    clock_conflicts = 0
    kept_conflicts = 0
    for kind, sources, box, layer in violations:
        nets = [word[4:] for word in sources.split() if word.startswith('net:')]
        if not any(net in routed for net in nets):
            continue
        for net in nets:
            if net in routed:
                continue
            if net in clocks:
                clock_conflicts += 1
                print(f'held clock net {net}: {kind} on {layer} at {box} with a routed net')
            elif net in kept:
                kept_conflicts += 1
            elif net not in released and net not in new:
                new.append(net)
    with open(args.release, 'w') as out:
        out.write(''.join(name + '\n' for name in released + new))
    print(f'held_route_conflicts: {len(new)} held nets released, {len(released) + len(new)} in all; '
          f'{clock_conflicts} violations against held clock nets, {kept_conflicts} against held nets beside clock metal')
    return 0


if __name__ == '__main__':
    sys.exit(main())
