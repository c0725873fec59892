#!/usr/bin/env python3
"""Copy a netlist with one flop's scan enable moved from its tie net to scan_en."""
import re
import sys

source, target, instance = sys.argv[1:4]
inside = False
moved = 0
with open(source) as netlist, open(target, 'w') as copy:
    for line in netlist:
        if re.match(rf'\s*\S+\s+{re.escape(instance)}\s*\(', line):
            inside = True
        if inside:
            line, count = re.subn(r'\.SCE\([^)]*\)', '.SCE(scan_en)', line)
            moved += count
            if line.rstrip().endswith(');'):
                inside = False
        copy.write(line)
if moved != 1:
    sys.exit(f'make_case: {instance} has {moved} scan enable pins in {source}')
print(f'make_case: the scan enable of {instance} is on scan_en')
