#!/usr/bin/env python3
"""Copy one view's SDC files with clk_core at another period, as if the speed grade's file had not been read."""
import re
import sys
from pathlib import Path

source, target, period = Path(sys.argv[1]), Path(sys.argv[2]), float(sys.argv[3])
target.mkdir(parents=True, exist_ok=True)
for name in ('model.sdc', 'flat.sdc'):
    text = (source / name).read_text()
    changed, count = re.subn(r'^(create_clock -name clk_core -period )[\d.]+',
                             lambda match: f'{match.group(1)}{period:.6f}', text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f'view_period_default: expected one clk_core clock in {source / name}, found {count}')
    (target / name).write_text(changed)
