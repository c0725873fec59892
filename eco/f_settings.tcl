# Revision F settings of the ECO stage on its routed database

# Setup repair
# As for revision D, the margin covers what rerouting the repaired nets takes
# back once they are extracted.
set eco_setup_margin 0.15
set eco_setup_hook tools/eco_setup_hook.tcl

