#!/usr/bin/env python3
"""Delay one clk_core register sink by 1 ns in a table of clock arrivals."""
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
for number, line in enumerate(lines[1:], start=1):
    fields = line.split('\t')
    if fields[0] == 'clk_core' and fields[1] == 'register':
        fields[5] = f'{float(fields[5]) + 1.0:.4f}'
        lines[number] = '\t'.join(fields)
        break
else:
    sys.exit('make_case: no clk_core register in ' + source)
open(target, 'w').write('\n'.join(lines) + '\n')
