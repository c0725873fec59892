#!/usr/bin/env python3
"""Make the offset_valid setup arc of a copy of a Liberty view 50 ps longer."""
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
    sys.exit('view_arc_shifted: unbalanced group')


source, target = sys.argv[1:3]
text = open(source).read()
pin = text.find('pin("offset_valid")')
if pin < 0:
    sys.exit(f'view_arc_shifted: no offset_valid pin in {source}')
pin_end = group_end(text, pin)
for match in re.finditer(r'timing\(\)', text[pin:pin_end]):
    start = pin + match.start()
    end = group_end(text, start)
    arc = text[start:end]
    if 'timing_type : setup_rising' in arc and 'related_pin : "clk_core"' in arc:
        longer = re.sub(r'-?\d+\.\d+(?=[",])', lambda number: f'{float(number.group(0)) + 0.05:.5f}', arc)
        open(target, 'w').write(text[:start] + longer + text[end:])
        break
else:
    sys.exit(f'view_arc_shifted: no setup arc of offset_valid on clk_core in {source}')
