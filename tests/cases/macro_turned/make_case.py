#!/usr/bin/env python3
"""Turn the first code buffer of a placed layout by 180 degrees, so that its pins face south."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r'(- \S*u_code_buffer\S* RM_IHPSG13_2P_256x32_c2_bm_bist \+ FIXED \( -?\d+ -?\d+ \) )FS')
text, count = pattern.subn(r'\1N', text, count=1)
if count != 1:
    sys.exit('make_case: no code buffer placed FS in ' + source)
open(target, 'w').write(text)
