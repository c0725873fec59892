# Revision C settings, over revision B's

set revision_c $::env(ECO_C_BUILD)

# Repair
# Patched paths are repaired to 50 ps of setup slack, on the extraction of
# their first route in the second run.
set eco_setup_margin 0.05
set eco_setup_hook tools/eco_setup_hook.tcl
