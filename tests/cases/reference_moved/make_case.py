#!/usr/bin/env python3
"""Point the clk_core budgets of a port slack table at another register's clock pin."""
import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
moved, count = re.subn(r'^(edge\tcore_edge\t-clock clk_core -reference_pin )\{[^}]+\}$',
                       lambda match: match.group(1) + '{' + pin + '}', text, flags=re.MULTILINE)
if count != 1:
    sys.exit(f'reference_moved: expected one core_edge line in {source}, found {count}')
open(target, 'w').write(moved)
