# Revision C settings, over revision B's

set revision_c $::env(ECO_C_BUILD)

# Repair
# Patched paths are repaired to 150 ps of setup slack, on the extraction of
# their first route in the second run.
set eco_setup_margin 0.15
set eco_setup_hook tools/eco_setup_hook.tcl

# Clock
# A new register joins a clock leaf whose buffer lies within this distance,
# so that the leaf keeps its slew under sign-off's 150 ps at the typical
# corner.
set leaf_reach 200
