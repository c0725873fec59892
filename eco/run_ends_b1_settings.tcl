# Stepping B1 on revision B with run ends, over B1's own settings

# Buffers at far sources
# In this placement the flush and core-reset synchronizers stand about
# 1,000 um from the new cells, which took their output nets to a slew of
# 0.99 ns against B's 0.9 ns. The new cells take them through a buffer
# beside each driver instead.
set b1_source_buffer sg13g2_buf_4
set b1_source_reach_um 300.0

# Clock branch
# The nearest ungated clock nets without a macro lie about 800 um from the
# new core registers in this layout, and the branch from the tap's driver
# gave their clock pins 239 ps of slew at the typical corner against 150 ps.
set b1_branch_repeater sg13g2_buf_16
set b1_branch_repeat_um 300.0
