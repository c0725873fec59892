#!/usr/bin/env python3
"""Swap the places of two pixel bits of lane 1 in a layout, so that the lane's bits leave out of order."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
places = {}
for name in ('pix_data[70]', 'pix_data[71]'):
    match = re.search(r'- %s \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)' % re.escape(name), text, re.S)
    if not match:
        sys.exit(f'make_case: no placed pin {name} in {source}')
    places[name] = match
first, second = places['pix_data[70]'], places['pix_data[71]']
if first.start() > second.start():
    first, second = second, first
swapped = (text[:first.start(1)] + second.group(1) + ' ' + second.group(2)
           + text[first.end(2):second.start(1)] + first.group(1) + ' ' + first.group(2) + text[second.end(2):])
open(target, 'w').write(swapped)
