# Stream a routed DEF to GDS with the cells' own layouts merged in.
# Run as: klayout -zz -r scripts/def_to_gds.py -rd def=D -rd gds=G -rd tech=T.lyt
#   -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..." -rd top=NAME
import os
import sys

import pya


def fail(message):
    print(f'def_to_gds: FAIL, {message}')
    sys.exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
# The layer map is named relative to the technology file, and the LEF files
# are given in full, so that the DEF can be read from any folder.
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), lefdef.map_file)
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()['def'], options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f'no cell {top} in {globals()["def"]}')

# Cells from the DEF hold only their LEF pins and obstructions. Each is
# replaced by the layout of the same name from the cell libraries.
abstract = {cell.name for cell in layout.each_cell() if cell.cell_index() != top_cell.cell_index()
            and not cell.name.startswith('VIA_')}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
found = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    found |= names & abstract
    layout.read(path, merge)

missing = sorted(abstract - found)
if missing:
    fail(f'{len(missing)} cells have no layout, such as {", ".join(missing[:5])}')

# Cells of the libraries that the design does not use are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

layout.write(gds)
print(f'def_to_gds: {len(found)} cells merged into {top}, written to {gds}')
