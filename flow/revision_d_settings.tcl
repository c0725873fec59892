# Revision D settings, read over the base settings

# Constraints
# The speed grade's period comes first, and the B stepping's hold uncertainty
# and transition limit after the mode's SDC.
set func_sdc {constraints/revision_d.sdc constraints/func.sdc constraints/revision_b.sdc}
set shift_sdc {constraints/revision_d.sdc constraints/shift.sdc constraints/revision_b.sdc}

# Pins
# Revision A's floorplan, beside this revision's build folder, gives every
# signal pin its released layer, shape and place.
set released_pins_def [file dirname $build]/floorplan/$design.def

# Spare cells
# Revision C's clusters and mix, placed with the design from the first
# legalization on
set spare_cells_script eco/c_spares.tcl
