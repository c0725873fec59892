#!/usr/bin/env python3
"""Give a fifth of the scan flops of a layout the names of hold buffers."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index('\nCOMPONENTS ')
end = text.index('\nEND COMPONENTS')
flops = re.findall(r'^\s*- (\S+) sg13g2_sdf', text[start:end], re.M)
if not flops:
    sys.exit('make_case: no scan flops in ' + source)
chosen = set(flops[:len(flops) // 5])
count = 0


def rename(match):
    global count
    if match.group(2) not in chosen:
        return match.group(0)
    count += 1
    return f'{match.group(1)}- hold{900000 + count} {match.group(3)}'


components = re.sub(r'^(\s*)- (\S+) (sg13g2_sdf\w+)', rename, text[start:end], flags=re.M)
open(target, 'w').write(text[:start] + components + text[end:])
