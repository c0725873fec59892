# Synthesis of care_area_decompressor with gatesyn
# Words: top=NAME rtl=FILE_LIST sdc=FILE[,FILE] netlist=FILE stages=DIR reports=DIR threads=N [defines=A,B] [core_period=NS]

foreach word $argv {
    lassign [split $word =] key value
    set option($key) $value
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top $option(top)
set reports $option(reports)
file mkdir $reports

# Libraries
# The slow corner alone, standard cells first because the first file sets the
# units, and the two SRAMs last. Standard cells are the flow platform's views,
# which the layout and sign-off read too.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Cells kept out of the netlist
# Scan flops come in with the scan swap after the floorplan, delay cells with
# hold repair, and the only latch is the one inside the scan-ready clock gate,
# which the library itself marks dont_use.
set_dont_use {
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_dlygate*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp
    sg13g2_decap* sg13g2_fill*
}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Every register of the RTL keeps its own flop, with its polarity, so that the
# sign-off RTL check and eqcheck can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $option(threads)

# Design
set file_list [open $option(rtl)]
set sources [split [string trim [read $file_list]] \n]
close $file_list
if {[info exists option(defines)]} {
    foreach name [split $option(defines) ,] {
        read_rtl -define $name
    }
}
read_rtl -top $top {*}$sources
# A speed grade's core period reaches the SDC as a global variable.
if {[info exists option(core_period)]} {
    set ::core_period $option(core_period)
}
foreach sdc [split $option(sdc) ,] {
    read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $option(stages)
write_netlist $option(netlist)

# Reports
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 -group_path_count 5 -digits 3 > $reports/paths.txt
report_estimate > $reports/estimate.txt
