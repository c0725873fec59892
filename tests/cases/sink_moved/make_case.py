#!/usr/bin/env python3
"""Copy a clock report folder with one sink of the slow corner 6 ps late."""
import os
import shutil
import sys

source, target = sys.argv[1:3]
corners = ('slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C')
for corner in corners:
    os.makedirs(os.path.join(target, corner), exist_ok=True)
    shutil.copy(os.path.join(source, corner, 'clock_sinks.tsv'), os.path.join(target, corner, 'clock_sinks.tsv'))
path = os.path.join(target, corners[0], 'clock_sinks.tsv')
lines = open(path).read().split('\n')
header = lines[0].split('\t')
late = header.index('late_ns')
fields = lines[1].split('\t')
fields[late] = f'{float(fields[late]) + 0.006:.4f}'
lines[1] = '\t'.join(fields)
open(path, 'w').write('\n'.join(lines))
