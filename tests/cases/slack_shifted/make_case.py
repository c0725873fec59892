#!/usr/bin/env python3
"""Lower the worst hold slack of a copy of a hand-off timing report by 2 ps."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r'^worst slack min (-?[\d.]+)$', re.MULTILINE)
shifted, count = pattern.subn(lambda match: f'worst slack min {float(match.group(1)) - 0.002:.4f}', text)
if count != 1:
    sys.exit(f'slack_shifted: expected one "worst slack min" line in {path}, found {count}')
open(path, 'w').write(shifted)
