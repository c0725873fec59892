#!/usr/bin/env python3
"""Copy the route's wiring Tcl with the longest net's wiring moved one Metal2 track to the east."""
import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().split('\n')
longest = max((i for i, line in enumerate(lines) if line.startswith('eco_net ')), key=lambda i: len(lines[i]))
lines[longest] = re.sub(r'\{p (\d+) (\d+)\}', lambda m: f'{{p {int(m.group(1)) + 480} {m.group(2)}}}', lines[longest])
open(target, 'w').write('\n'.join(lines))
