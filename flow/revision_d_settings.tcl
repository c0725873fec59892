# Revision D settings, read over the base settings

# Constraints
# The speed grade's period comes first, and the B stepping's hold uncertainty
# and transition limit after the mode's SDC.
set func_sdc {constraints/revision_d.sdc constraints/func.sdc constraints/revision_b.sdc}
set shift_sdc {constraints/shift.sdc constraints/revision_b.sdc}
