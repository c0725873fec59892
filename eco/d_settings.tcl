# Revision D settings of the ECO stage on its routed database

# Setup repair
# The last setup misses are repaired on the flow's extraction, by sizing and
# buffering in place. Only new and resized cells are legalized, and clock
# nets stay as the tree left them. The margin covers what rerouting the
# repaired nets takes back: with 0.05 ns a run editor's remap path read +0.050
# ns on estimates and -0.059 ns once routed and extracted.
set eco_setup_margin 0.15
set eco_setup_hook tools/eco_setup_hook.tcl
