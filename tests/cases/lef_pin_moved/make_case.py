#!/usr/bin/env python3
"""Move the first shape of pix_ready one track (0.42 um) along its edge in a LEF."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r'PIN pix_ready\n.*?END pix_ready\n', text, flags=re.DOTALL)
if not pin:
    sys.exit('make_case: no pin pix_ready in ' + source)
block = pin.group(0)
rect = re.search(r'RECT\s+(\S+) (\S+) (\S+) (\S+) ;', block)
if not rect:
    sys.exit('make_case: pix_ready has no RECT in ' + source)
x1, y1, x2, y2 = (float(value) for value in rect.groups())
moved = block.replace(rect.group(0), f'RECT  {x1:g} {y1 + 0.42:g} {x2:g} {y2 + 0.42:g} ;', 1)
open(target, 'w').write(text.replace(block, moved, 1))
