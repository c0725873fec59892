# Liberty view of the block in one mode at one corner

source flow/handoff_corner.tcl

write_timing_model -library_name ${design}_$::env(HANDOFF_MODE)_$corner -cell_name $design $::env(HANDOFF_LIBERTY)
