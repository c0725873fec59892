# Revision F settings of the ECO stage on its routed database

# Setup repair
# As for revision D, the margin covers what rerouting the repaired nets takes
# back once they are extracted.
set eco_setup_margin 0.15
set eco_setup_hook tools/eco_setup_hook.tcl

# Nets routed again
# Sign-off's extraction of the DEF read this net in two pieces, which left one
# input with no path to its driver. Routed again, it comes out whole.
set eco_reroute_nets {net4009}
