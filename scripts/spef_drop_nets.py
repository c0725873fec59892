#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a change list, so that their parasitics are estimated anew."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('spef')
    parser.add_argument('--changes', required=True, help='change list with one "rerouted NET" line a net')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    dropped_names = set()
    for line in open(args.changes):
        if line.startswith('rerouted '):
            dropped_names.add(line.split(None, 1)[1].strip().replace('\\', ''))
    if not dropped_names:
        print(f'spef_drop_nets: FAIL, {args.changes} names no rerouted net')
        return 1

    # The name map comes before the first net
    names = {}
    dropped = 0
    skipping = False
    in_nets = False
    with open(args.spef) as source, open(args.out, 'w') as target:
        for line in source:
            if line.startswith('*D_NET'):
                in_nets = True
                key = line.split()[1]
                skipping = names.get(key, key.replace('\\', '')) in dropped_names
                dropped += skipping
            elif not in_nets:
                match = re.match(r'(\*\d+) (\S+)', line)
                if match:
                    names[match.group(1)] = match.group(2).replace('\\', '')
            if not skipping:
                target.write(line)
            if line.startswith('*END'):
                skipping = False
    if not in_nets:
        print(f'spef_drop_nets: FAIL, {args.spef} holds no net')
        return 1
    print(f'spef_drop_nets: {dropped} of {len(dropped_names)} rerouted nets left out of {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
