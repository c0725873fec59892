#!/usr/bin/env python3
"""Write a copy of a constraint file with the core period, or the clk_core scan budget, in a form the hand-off cannot resolve."""
import re
import sys

kind, source, target = sys.argv[1:4]
text = open(source).read()
if kind == 'period':
    pattern = re.compile(r'^set ::core_period [\d.]+$', re.MULTILINE)
    replacement = 'set ::core_period [expr {1000.0 / 160}]'
elif kind == 'budget':
    pattern = re.compile(r'^set core_scan_budget \[expr \{0\.25 \* \$::core_period\}\]$', re.MULTILINE)
    replacement = 'set core_scan_budget [expr {$::core_period / 4}]'
else:
    sys.exit(f'period_unresolved: unknown kind {kind}, expected period or budget')
changed, count = pattern.subn(lambda match: replacement, text)
if count != 1:
    sys.exit(f'period_unresolved: expected one {kind} setting in {source}, found {count}')
open(target, 'w').write(changed)
