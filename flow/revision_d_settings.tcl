# Revision D settings, read over the base settings

# Constraints
# The speed grade's period comes first, and the B stepping's hold uncertainty
# and transition limit after the mode's SDC.
set func_sdc {constraints/revision_d.sdc constraints/func.sdc constraints/revision_b.sdc}
set shift_sdc {constraints/shift.sdc constraints/revision_b.sdc}

# Spare cells
# Revision C's clusters and mix, placed with the design from the first
# legalization on
set spare_cells_script eco/c_spares.tcl

# ECO on the routed database
# The last setup misses are repaired on the flow's extraction with a small
# margin, by sizing and buffering in place. Only new and resized cells are
# legalized, and clock nets stay as the tree left them.
set eco_setup_margin 0.05
set eco_setup_hook tools/eco_setup_hook.tcl
