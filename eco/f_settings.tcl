# Revision F settings of the ECO stage on its routed database

# Setup repair
# As for revision D, the margin covers what rerouting the repaired nets takes
# back once they are extracted.
set eco_setup_margin 0.15
set eco_setup_hook tools/eco_setup_hook.tcl

# Nets routed again
# Where sign-off's extraction of the DEF reads a net in pieces, which leaves
# an input with no path to its driver, the net is named here and routed again
# (net4009 of revf-02). The layout with the strided walk needs none.
set eco_reroute_nets {}
