#!/usr/bin/env python3
"""Cut a scan chain of a netlist: the scan input of a flop halfway down the netlist is tied low."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
flops = re.findall(r'sg13g2_sdf\w+\s+(\\\S+\s|\w+)\s*\((.*?)\);', text, re.S)
candidates = [(name, pins) for name, pins in flops if re.search(r'\.SCD\(\s*[^)\s]+\s*\)', pins)]
if len(candidates) < 2:
    sys.exit('make_case: no scan flops in ' + source)
name, pins = candidates[len(candidates) // 2]
cut = re.sub(r'\.SCD\(\s*(\\\S+\s|[^()]*?)\s*\)', ".SCD(1'b0)", pins, count=1)
text = text.replace(pins, cut, 1)
open(target, 'w').write(text)
print(f'make_case: scan input of {name.strip()} tied low')
