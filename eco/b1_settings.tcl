# Revision B1 settings, over revision B's

set revision_b1 $::env(ECO_B1_BUILD)

# New cells
# The new flops are plain reset flops, so that no scan chain and no tie cell
# changes. Revision B1 adds them without scan, like the synchronizer stages
# that they extend.
set b1_register sg13g2_dfrbpq_1
set b1_nor2 sg13g2_nor2_1
set b1_and2 sg13g2_and2_1
set b1_or2 sg13g2_or2_1
set b1_inverter sg13g2_inv_1

# Clock taps
# Each clock's new flops hang on a tap cell with a 1.4 fF input, on an
# ungated buf_16 net beside its driver, and a buf_16 of their own
# (eco/b1_patch.tcl).
set b1_clock_tap sg13g2_dlygate4sd1_1
set b1_clock_driver sg13g2_buf_16
set b1_tap_driver sg13g2_buf_16
set b1_tap_candidates 24
set b1_tap_reach_um 20.0
set b1_tap_delay_ns 0.42

# Sink change per femtofarad on a clock net, measured on the first routes of
# the change at the slow corner on sign-off's extraction
set b1_tap_pin_ff 1.4
set b1_branch_ff_per_um 0.2
set b1_leaf_ps_per_ff 0.35
set b1_trunk_ps_per_ff 0.65

# Places
# New cells take free sites near their logic, with no start cell moved.
# Wires are looked up within this distance of the first places.
set b1_window_um 150.0

# Reset nets
# A reset pin of the change joins the nearest net of its domain's reset tree
# with fewer loads than this.
set b1_max_fanout 8

# Route
# The route of the change is pinned to the thread count of the ECO.
set b1_route_threads 4

# Settings of a start laid out afresh, read over the above
if {[info exists ::env(ECO_B1_SETTINGS)] && $::env(ECO_B1_SETTINGS) ne ""} {
    source $::env(ECO_B1_SETTINGS)
}
