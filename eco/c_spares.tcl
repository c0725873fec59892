# Spare cells of revision C, for later fixes in the metal layers alone
#
# Sourced by eco/c_patch.tcl before the new cells are legalized. Each cluster
# sits at the mean place of one unit's cells. Every input is tied low through
# tie cells of at most eight loads, outputs stay open, and every spare and its
# tie cells are dont_touch, so that repair leaves them alone.

set spare_mix {
    sg13g2_nand2_1 4
    sg13g2_nor2_1 4
    sg13g2_inv_1 4
    sg13g2_buf_2 3
    sg13g2_and2_1 2
    sg13g2_o21ai_1 2
    sg13g2_a21oi_1 1
    sg13g2_mux2_1 2
    sg13g2_sdfrbpq_1 2
}
set spare_clusters {
    expander_0 {u_pixel_pipeline.g_lane\[0\].u_expander.*}
    expander_1 {u_pixel_pipeline.g_lane\[1\].u_expander.*}
    expander_2 {u_pixel_pipeline.g_lane\[2\].u_expander.*}
    expander_3 {u_pixel_pipeline.g_lane\[3\].u_expander.*}
    output_0 {u_pixel_pipeline.u_output_stage.g_lane\[0\].*}
    output_1 {u_pixel_pipeline.u_output_stage.g_lane\[1\].*}
    output_2 {u_pixel_pipeline.u_output_stage.g_lane\[2\].*}
    output_3 {u_pixel_pipeline.u_output_stage.g_lane\[3\].*}
    editor_0 {u_pixel_pipeline.g_lane\[0\].u_run_editor.*}
    editor_1 {u_pixel_pipeline.g_lane\[1\].u_run_editor.*}
    editor_2 {u_pixel_pipeline.g_lane\[2\].u_run_editor.*}
    editor_3 {u_pixel_pipeline.g_lane\[3\].u_run_editor.*}
    decoder_0 {g_lane\[0\].u_row_decoder.*}
    decoder_1 {g_lane\[1\].u_row_decoder.*}
    decoder_2 {g_lane\[2\].u_row_decoder.*}
    decoder_3 {g_lane\[3\].u_row_decoder.*}
    registers {u_register_file.*}
    remap {u_register_file.g_remap*}
    steering {u_stream_steering.*}
}

set spare_count 0
set spare_ties 0
set spare_table [open $reports/spares.txt w]
puts $spare_table "cluster\tcells\tties\tx_um\ty_um"
foreach {cluster pattern} $spare_clusters {
    set x 0
    set y 0
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            set box [$inst getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr members
        }
    }
    if {$members == 0} {
        error "spare cluster $cluster: no cell matches $pattern"
    }
    set x [expr {$x / $members}]
    set y [expr {$y / $members}]

    # Cells
    set inputs {}
    set spares {}
    set cells 0
    foreach {master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set name "spare_${cluster}_[string map {sg13g2_ {}} $master]_$index"
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            place_new $inst $x $y
            lappend spares $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            incr cells
        }
    }

    # Ties, eight loads each
    set ties 0
    for {set first 0} {$first < [llength $inputs]} {incr first 8} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_${cluster}_tie_$ties"]
        place_new $tie $x $y
        lappend spares $tie
        set net [odb::dbNet_create $block "spare_${cluster}_low_$ties"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
            $iterm connect $net
        }
        incr ties
    }
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
    incr spare_count $cells
    incr spare_ties $ties
    set units [[$db getTech] getDbUnitsPerMicron]
    puts $spare_table "$cluster\t$cells\t$ties\t[format %.1f [expr {double($x) / $units}]]\t[format %.1f [expr {double($y) / $units}]]"
}
puts $spare_table "total\t$spare_count\t$spare_ties"
close $spare_table
puts "spare cells: $spare_count in [expr {[llength $spare_clusters] / 2}] clusters, with $spare_ties tie cells"
