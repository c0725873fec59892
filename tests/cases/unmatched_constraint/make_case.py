#!/usr/bin/env python3
"""Add a false path to a register that the design does not have."""
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text += '\n# Deliberately wrong: no such register\nset_false_path -hold -to [get_pins {u_missing_register/D}]\n'
open(target, 'w').write(text)
