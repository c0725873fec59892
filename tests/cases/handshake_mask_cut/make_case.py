#!/usr/bin/env python3
"""Copy a stepping RTL folder with the delay flops taken out of the mask and of the held core_in_reset."""
import pathlib
import re
import shutil
import sys

source, target = (pathlib.Path(path) for path in sys.argv[1:3])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

for name, pattern, replacement in (
        ('register_file.v', r'wire mask = flush\b[^;]*;', 'wire mask = flush;'),
        ('ahb_slave.v', r'wire core_in_reset_held = core_in_reset\b[^;]*;', 'wire core_in_reset_held = core_in_reset;')):
    path = target / name
    text, count = re.subn(pattern, replacement, path.read_text())
    if count != 1:
        sys.exit(f'make_case: {path} has {count} lines that match {pattern}, where 1 was due')
    path.write_text(text)
