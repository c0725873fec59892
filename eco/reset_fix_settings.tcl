# Reset-crossing fix of the register handshake, settings shared by the steppings

set start $::env(STEPPING_START)
set stepping_build $::env(STEPPING_BUILD)

# Registers and nets of the handshake
# Registers go by their RTL names, without the suffix that synthesis gives
# the cell. The synchronizers' second stages are found by their output nets.
set request_sync_stages {u_register_file.u_request_sync.stage_first u_register_file.u_request_sync.stage_second}
set request_seen u_register_file.request_seen
set access u_register_file.access
set acknowledge u_register_file.acknowledge
set flush_register u_flush_sync.stage_second
set acknowledge_sync_stages {u_ahb_slave.u_acknowledge_sync.stage_first u_ahb_slave.u_acknowledge_sync.stage_second}
set acknowledge_seen u_ahb_slave.acknowledge_seen
set core_in_reset_register u_core_in_reset_sync.stage_second

# Resets
# A register that its domain's reset alone clears shows where that reset's
# buffer tree is: the tree is every buffered and inverted copy of the net at
# its root, and a RESET_B pin takes a copy of the same polarity as the
# reference's.
set core_reset_reference u_flush_sync.stage_first
set fabric_reset_reference u_core_in_reset_sync.stage_first

# Spares
# The core end takes the cluster beside the register file and the fabric end
# the one beside the stream steering. The moved RESET_B pins and the new
# flops' reset pins hang on a spare buffer of the domain's reset tree, so that
# every input that changes net lands on a net that a spare cell drives.
set core_cluster registers
set fabric_cluster steering
set max_fanout 8
set spares_avoided {}

# Clock
# The two new flops of each clock join the clock nets, or the one net, that
# the estimate table of scripts/leaf_choice.py gives the least worst arrival
# change, among the nets that arrive no more than clock_lead before the
# handshake registers that the flops feed (earliest arrivals, fast corner),
# and within clock_reach of the flop. In a first route of stepping C2 the
# third request stage, on a net 0.24 ns ahead of request_seen by these
# arrivals, missed hold into it by 20 ps, and the core-in-reset delay, whose
# paths pass a NOR gate and an inverter, missed by 63 ps from 0.45 ns ahead.
# The leads keep 40 ps in hand on a flop-to-flop path and 90 ps behind gates.
set clock_lead {request_synced 0.20 flush_delay 0.30 acknowledge_synced 0.20 core_in_reset_delay 0.30}
set clock_reach 150
# The specification's 0.6 ns of skew, less 50 ps for the new sink's own wire
# and load. A flop on a net that arrived 0.88 ns before the latest clk_core
# sink at the slow corner broke it in a first route of stepping C2.
set clock_window 0.55
set clock_joins {}

# Route
# The branches' route is pinned to four threads, so that it repeats exactly.
set stepping_route_threads 4
set stepping_route_options {}
