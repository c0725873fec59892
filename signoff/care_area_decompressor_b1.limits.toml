# Care-area decompressor, revision B1 (the B1 stepping: the reset-crossing fix, by a functional ECO on revision B)
kind = "block"
kit = "ihp-sg13g2"
# Twice the planned 31,000 cells
cells = 62000

[limits]
# The block's 2% of the 3% limit, because the top grid's drop adds to ours
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# The reliability review of the B stepping: 0.9 ns on every net
max_slew_ns = 0.9
max_delay_ns = 7.0

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.06, 0.21]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.06, 0.3]

# Scan shift mode, both clocks from the tester at 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.21]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.3]

# North edge: code stream and AHB-Lite, on clk_fabric
[[timing.port]]
name = ["s_axis_*", "ahb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# West edge: stage offset, on clk_core
[[timing.port]]
name = ["offset_*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

# East edge: pixel output, on clk_core
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# South edge: scan, in every mode
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Functional ports while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# The outline fixed at RTL freeze: die 2,113.44 x 1,595.16 um (core 2,073.12 x
# 1,557.36 um), from 53% utilization in a 4:3 rectangle. The band admits no
# change of a row or a site.
[[goal]]
figure = "die_area_um2"
min = 3371000
max = 3371600

# Sustained output rate of the workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min = 31.9

# What the B1 stepping keeps from revision B. The project names the
# start, the routed database of revision B. Revision B has no spare cells, so
# the few cells of the fix are added and placed, as the B stepping did.
[frozen]
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the B1 stepping makes the register handshake take the other domain's reset synchronously, with a few added cells: ports, pins, outline and the clock tree of revision B stay"
