#!/usr/bin/env python3
"""Spoil a scan description: swap two flops, cut a chain short, rename a flop, or lengthen a logged chain."""
import re
import sys

mode, source, target = sys.argv[1:4]
lines = open(source).read().split('\n')
flops = [index for index, line in enumerate(lines) if re.search(r'\( IN \S+ \) \( OUT \S+ \)', line)]
chains = [index for index, line in enumerate(lines) if line.startswith('- ')]

if mode in ('swap', 'truncate', 'rename'):
    if len(chains) < 1 or len(flops) < 4:
        sys.exit(f'make_case: {source} has no chain to spoil')
    chain = chains[len(chains) // 2]
    end = next(index for index in range(chain, len(lines)) if 'STOP PIN' in lines[index])
    members = [index for index in flops if chain < index < end]
    middle = members[len(members) // 2]
    if mode == 'swap':
        lines[middle], lines[middle + 1] = lines[middle + 1], lines[middle]
        position = members.index(middle) + 1
        print(f'make_case: {lines[chain][2:]} positions {position} and {position + 1} swapped')
    elif mode == 'truncate':
        del lines[members[-3]:end]
        print(f'make_case: the last 3 flops of {lines[chain][2:]} dropped')
    else:
        lines[middle] = re.sub(r'^(\s*\S+)', r'\1_renamed', lines[middle])
        print(f'make_case: flop {members.index(middle) + 1} of {lines[chain][2:]} renamed')
elif mode == 'lengthen':
    logged = [index for index, line in enumerate(lines) if re.match(r'scan chain \d+: \S+, \d+ flops', line)]
    if not logged:
        sys.exit(f'make_case: {source} logs no scan chain')
    index = logged[-1]
    lines[index] = re.sub(r'(\d+) flops', lambda match: f'{int(match.group(1)) + 1} flops', lines[index])
    print(f'make_case: {lines[index]}')
else:
    sys.exit(f'make_case: unknown mode {mode}')
open(target, 'w').write('\n'.join(lines))
