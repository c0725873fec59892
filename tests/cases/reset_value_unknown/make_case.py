#!/usr/bin/env python3
"""Copy an RTL folder with pix_valid's reset value made unknown in the output stage."""
import pathlib
import shutil
import sys

source, target = (pathlib.Path(path) for path in sys.argv[1:3])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
stage = target / 'output_stage.v'
text = stage.read_text()
if text.count("pix_valid <= 1'b0;") != 1:
    sys.exit(f"make_case: {stage} does not reset pix_valid to 0 exactly once")
stage.write_text(text.replace("pix_valid <= 1'b0;", "pix_valid <= 1'bx;"))
