#!/usr/bin/env python3
"""Tie every pin that the test_mode port drives directly to 0, so the reset bypass never opens."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r'(\.\w+\()\s*test_mode\s*\)', r"\g<1>1'b0)", text)
if count == 0:
    sys.exit(f'make_case: no pin of {source} is on test_mode')
open(target, 'w').write(text)
print(f'make_case: {count} pins on test_mode tied to 0')
