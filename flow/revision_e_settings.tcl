# Revision E settings, read over the base settings

# Constraints
# The released period, with the B stepping's hold uncertainty and transition
# limit after the mode's SDC
set func_sdc {constraints/func.sdc constraints/revision_b.sdc}
set shift_sdc {constraints/shift.sdc constraints/revision_b.sdc}

# Floorplan
# 65% starting utilization in a 3:2 rectangle. The macro row keeps its length,
# so the west column takes what the narrower core leaves.
set core_width 1992.48
set core_height 1330.56
set target_utilization 0.65
set remap_region_height 660.0

# Pins
set interface_pins_script flow/interface_pins.tcl

# Spare cells
# Revision C's clusters and mix, placed with the design from the first
# legalization on
set spare_cells_script flow/spare_cells.tcl

# Placement
set placement_density 0.68
