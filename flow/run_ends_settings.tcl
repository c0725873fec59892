# Revision A with run ends, laid out afresh in A's outline

# Clock tree
# The run FIFO's end columns deepen the band trees, and A's 0.30 ns lead of
# the SRAM clock pins took the routed skew to 0.625 ns (limit 0.6). A lead of
# 0.22 ns gives about 0.53 ns.
set macro_clock_lead 0.22

# Repair after the tree
# With the later SRAM clock, hold into lane 1's run list inputs came out of
# the detailed route at -0.006 ns (0.22 ns lead) and -0.009 ns (0.26 ns) where
# the global route's estimate had kept A's 0.10 ns, so this layout keeps more.
set hold_margin 0.15

# Global route
# The global router's wires take the per-layer values fitted to E's slow-corner
# extraction (run corr-01). With the platform's values the estimate read the
# run FIFO's new end paths 0.57 ns better than the routed layout.
set route_rc flow/revision_f_rc.tcl
