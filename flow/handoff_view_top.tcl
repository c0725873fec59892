# Stub top around the block's view, timed as a top would see the block

source flow/settings.tcl

# Views
# Only the kit's cells of the corner are read beside the view, for the port
# drivers of the SDC.
set corner $::env(HANDOFF_CORNER)
read_lef $tech_lef
read_lef $::env(HANDOFF_VIEW_LEF)
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(HANDOFF_VIEW_LIBERTY)
read_verilog $::env(HANDOFF_VIEW_STUB)
link_design $::env(HANDOFF_VIEW_TOP)
set_thread_count $::env(FLOW_THREADS)

read_sdc $::env(HANDOFF_VIEW_TOP_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

source flow/handoff_view_slack.tcl
