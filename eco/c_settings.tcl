# Revision C settings, over revision B's

set revision_c $::env(ECO_C_BUILD)

# Repair
# Patched paths are repaired to 150 ps of setup slack on the patched
# placement, and to 300 ps on the extraction of their first route: with the
# other nets held, the second route of the repaired nets takes longer ways,
# and a margin of 150 ps there left 7 ps in the final extraction.
set eco_setup_margin 0.15
set eco_fix_setup_margin 0.30
set eco_setup_hook tools/eco_setup_hook.tcl

# Route
set eco_route_hook tools/eco_route_hook.tcl

# Clock
# A new register joins a clock leaf whose buffer lies within this distance,
# so that the leaf keeps its slew under sign-off's 150 ps at the typical
# corner.
set leaf_reach 200
