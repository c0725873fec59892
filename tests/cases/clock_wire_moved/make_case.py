#!/usr/bin/env python3
"""Copy a DEF with one wire segment of a clock net that kept its pins moved by one track."""
import re
import sys

source, target, net = sys.argv[1:4]
text = open(source).read()
start = text.find(f'\n    - {net} ')
if start < 0:
    sys.exit(f'make_case: no net {net} in {source}')
end = text.find(';', text.find('+ ROUTED', start))
entry = text[start:end]
match = re.search(r'NEW (Metal\d) \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)', entry)
if not match:
    sys.exit(f'make_case: no wire segment on {net}')
layer, x, y, x2, y2 = match.groups()
moved = f'NEW {layer} ( {x} {int(y) + 420} ) ( {x2} {y2 if y2 == "*" else int(y2) + 420} )'
entry = entry[:match.start()] + moved + entry[match.end():]
open(target, 'w').write(text[:start] + entry + text[end:])
