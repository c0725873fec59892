# Revision F settings, read over the base settings
# Revision E's outline, pins and flow, with band 0's code buffer lifted off the
# south edge, clocked spare flops and the corrected wire estimate
source flow/revision_e_settings.tcl

# Floorplan
# Band 0's code buffer stands its halo and two rows above the core's edge. The
# strip under it holds the first cells of the south pins below it, each fixed
# directly over its pin.
set code_buffer_lift [dict create 0 [expr {$macro_halo + 2 * $row_height}]]
set port_cells_script flow/port_cells.tcl
set port_cell sg13g2_buf_4
# The north inputs take a first cell too: without one, the hold repair hung a
# delay cell 630 um inside on ahb_hwdata[23]'s port net (112.3 fF against the
# 100 fF cap). The smallest buffer keeps them to 880 um2 in all.
set north_port_cell sg13g2_buf_1

# Spare cells
set spare_cells_script flow/revision_f_spares.tcl
set spare_groups_table flow/revision_f_spare_groups.tsv

# Clock tree
# Revision E's views count the ports from its register latency, so F's bands
# are brought to E's slowest band at this stage (2.06 ns) rather than to their
# own. The tree takes only the two strongest buffers, so that no band is later
# than that to begin with, and every spare flop's leaf is a buf_8 or larger.
set clock_tree_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_band_latency 2.06
set spare_leaf_buffer sg13g2_buf_8
set spare_leaf_spacing *2

# Global route
# Layer values fitted to the routed extraction of revision E's outline, so
# that repair at global route sees the slack that the routed layout will have
set route_rc flow/revision_f_rc.tcl
