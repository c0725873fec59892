#!/usr/bin/env python3
"""Move the late input budget of pix_ready by 0.1 ns in a copy of hand-off constraints."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r'^(set_input_delay .* -max )([\d.]+)( \[get_ports pix_ready\])$', re.MULTILINE)
moved, count = pattern.subn(lambda match: f'{match.group(1)}{float(match.group(2)) + 0.1:.1f}{match.group(3)}', text)
if count != 1:
    sys.exit(f'budget_moved: expected one late pix_ready budget in {source}, found {count}')
open(target, 'w').write(moved)
