#!/usr/bin/env python3
"""Take every arc off the pix_last pin of a copy of a Liberty view."""
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit('view_pin_dropped: unbalanced group')


source, target = sys.argv[1:3]
text = open(source).read()
pin = text.find('pin("pix_last")')
if pin < 0:
    sys.exit(f'view_pin_dropped: no pix_last pin in {source}')
pin_end = group_end(text, pin)
block = text[pin:pin_end]
arcs = [(match.start(), group_end(block, match.start())) for match in re.finditer(r'timing\(\)', block)]
if not arcs:
    sys.exit(f'view_pin_dropped: pix_last has no arcs in {source}')
for start, end in reversed(arcs):
    block = block[:start] + block[end:]
open(target, 'w').write(text[:pin] + block + text[pin_end:])
