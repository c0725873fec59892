=====================================================
revc2-01: stepping C2, the reset-crossing fix on C1
=====================================================

The C2, D1 and E1 steppings make the register handshake take each domain's
reset synchronously: a third synchronizer stage at each end, the core's
request registers and the slave's acknowledge registers cleared by their own
domain's reset, and a mask that holds the access and the acknowledge while
the other domain's reset is seen. Each stepping is a metal-only change of a
released routed database (revision C1, D and E), made with revision C's
spare cells by one script, ``eco/reset_fix_patch.tcl``, with the settings of
``eco/c2_settings.tcl``, ``eco/d1_settings.tcl`` and ``eco/e1_settings.tcl``,
and driven by ``eco/steppings.mk``.

The change
==========

The patch finds the handshake by the registers' RTL names and the gates
between them by what they connect, and wires in 12 spares a stepping:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Connections
   * - request_synced
     - sdfrbpq_1
     - D from the request synchronizer's second stage, Q to the compare XOR
       and request_seen's D
   * - flush_delay
     - sdfrbpq_1
     - D from flush
   * - mask_n
     - nor2_1
     - flush, flush_delay
   * - access_next
     - and2_1
     - request_new and mask_n, to access's D and the copy gate's enable
   * - acknowledge_next
     - and2_1
     - the old acknowledge next state and mask_n, to acknowledge's D
   * - core_reset
     - buf_2
     - a net of the core reset tree, to the RESET_B pins of the request
       synchronizer, request_seen, access and the two new flops
   * - acknowledge_synced
     - sdfrbpq_1
     - D from the acknowledge synchronizer's second stage, Q to the compare
       XOR and acknowledge_seen's D
   * - core_in_reset_delay
     - sdfrbpq_1
     - D from core_in_reset
   * - held_n, held
     - nor2_1, inv_1
     - core_in_reset or its delay; held takes every functional load of
       core_in_reset
   * - acknowledged
     - and2_1
     - the compare XOR and held_n, to the XOR's old loads
   * - fabric_reset
     - buf_2
     - a net of the fabric reset tree, to the RESET_B pins of the
       acknowledge synchronizer, acknowledge_seen and the two new flops

The moved RESET_B pins hang on a spare buffer of the reset tree rather than
on a tree net itself, so that every input that changes net lands on a net
that a spare drives, as the metal-only cell check asks, and so that no net
of the tree goes past the fanout of 8. Each spare is the one of its master
and cluster with the least sum of distances to what it joins
(``build/revision_c2/patch/spares.tsv`` lists every spare weighed). For C2:

.. list-table::
   :header-rows: 1

   * - Cell
     - Spare
     - Sum of distances (um)
     - Next best (um)
   * - request_synced
     - spare_registers_sdfrbpq_1_1
     - 568.1
     - 613.7
   * - flush_delay
     - spare_registers_sdfrbpq_1_0
     - 852.1
     - 
   * - mask_n
     - spare_registers_nor2_1_1
     - 735.4
     - 778.1
   * - access_next
     - spare_registers_and2_1_0
     - 602.3
     - 621.3
   * - acknowledge_next
     - spare_registers_and2_1_1
     - 428.6
     - 
   * - core_reset
     - spare_registers_buf_2_0 (buf_2_2 is left out: a held net beside clock metal covers its output)
     - 768.1
     - 773.9
   * - acknowledge_synced
     - spare_steering_sdfrbpq_1_1
     - 513.2
     - 513.4
   * - core_in_reset_delay
     - spare_steering_sdfrbpq_1_0
     - 2095.0
     - 
   * - held_n
     - spare_steering_nor2_1_2
     - 1628.0
     - 1643.3
   * - held
     - spare_steering_inv_1_2
     - 872.1
     - 885.2
   * - acknowledged
     - spare_steering_and2_1_0
     - 694.2
     - 704.3
   * - fabric_reset
     - spare_steering_buf_2_2
     - 651.1
     - 670.1

The equivalence checker proves C2's final netlist equal to the synthesis of
the patched RTL, register by register, with the four spare flops paired to
request_synced, flush_delay, acknowledge_synced and core_in_reset_delay by
the patch's log (``make revision-c2-equiv``).

Clock
=====

A new flop's clock pin adds its own 2.8 fF and its branch to a clock net,
which the net's driver turns into delay for every sink below it: at least
0.27 ps/fF for a buf_16, 0.52 for a buf_8 and 2.1 for a buf_2
(``scripts/leaf_choice.py``, from the Liberty's tables). So no sink can stay
within 1 ps unless the flop joins a buf_16 net within about 6 um. No spare
flop of the register or steering cluster has one: the best, a buf_16 leaf
10.8 um from the register cluster in C2, is estimated at 1.16 ps. The
estimate also keeps out nets whose metal would break the antenna ratio on
the flop's gate. The fabric clock's trunk, 10 um from the steering cluster,
broke it at 543 on Metal4 in a first route; the branch now lands on Metal5
over the trunk and joins it by a via (``scripts/branch_anchors.py``).

The trunk also arrives 0.45 ns before the acknowledge registers, and the
third acknowledge stage on it missed hold by 550 ps, more than the cluster's
spares can pad. The patch therefore takes only nets that arrive within 0.20
ns (flop to flop) or 0.30 ns (behind gates) of the registers that the new
flop feeds, and no earlier than 0.55 ns before the clock's latest sink, since
a first try on an early leaf widened clk_core's skew to 0.883 ns against the
specification's 0.6. Of what is left, the least estimated change wins. For
C2 these are ``clknet_5_0__f_clk_core_tap_2_net`` (buf_8) for both core
flops, ``clknet_4_11__f_clk_fabric_tap_net`` and
``clknet_leaf_63_clk_fabric_tap_net`` (buf_2, 121 and 134 um away) for the
fabric flops.

Measured on C2's extraction and on sign-off's, at the slow corner::

  slow_1p08V_125C: 9608 sinks of the reference, largest change 137.80 ps, at u_stream_steering.held_data[2][9]$_DFFE_PP_/CLK; 4 new sinks
  sink_compare: FAIL, 261 sinks outside 1.0 ps or lost

.. list-table::
   :header-rows: 1

   * - Clock
     - Largest change, flow extraction (ps)
     - Largest change, sign-off extraction (ps)
     - Sinks over 1 ps (sign-off)
   * - clk_core
     - 15.3
     - 15.0
     - 41 of 8,600
   * - clk_fabric
     - 140.0
     - 137.8
     - 52 of 1,008

The 1 ps target is missed. Insertion (2.117 ns) and skew (0.495 ns) at the
slow corner are as in revision C1.

Route
=====

As in revision C1, every net with wiring is held as special wiring with the
tracks beside clock metal kept free, nets that lose pins are cut back, and a
pin that joins a net with wiring is routed as a branch to one of its wires.
Three things were added after first routes of C2 left 30 and then 9
markers. The spares' tie nets that lose pins are routed afresh, because
their kept wiring still ran over the pins that left them. A net that loses
pins and gains others (the two synchronizers' second stages and
core_in_reset) is routed whole. A held net that the router's violations name
is released and the route runs again, as in revision C (two rounds in C2).

::

  branch_anchors: 3 nets routed whole, 0 anchors moved, 0 jumpers, USE CLOCK given back to 3 nets
  held_route_conflicts: 7 held nets released, 17 in all; 10 violations against held clock nets, 30 against held nets beside clock metal
  route: 38 nets rewired, 6 branches
  router markers 0, antenna violations 0, wiring faults 9

The nine wiring faults are revision C1's own loops on clock leaf nets.

Timing
======

``eco/timing.tcl`` on C2's extraction gives func setup +0.077 ns and hold
+0.028 ns (revision C1: +0.094 and +0.028), shift +5.604 and +0.028, with no
slew, capacitance or fanout miss. Sign-off's frozen and timing checks on C2
(``signoff run signoff/care_area_decompressor_c2.toml --only frozen,timing -j
4 --out build/revision_c2/signoff_partial``) passed timing, with setup
+0.007 ns and hold +0.024 ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Revision C1 (ns)
     - C2 (ns)
   * - func, slow, setup
     - +0.039
     - +0.007
   * - func, fast, hold
     - +0.024
     - +0.024
   * - shift, slow, setup
     - +5.587
     - +5.587
   * - access_address[4] to read_data[3], setup
     - +0.039
     - +0.007
   * - access_address[4] to read_data[1], setup
     - +0.123
     - +0.043
   * - access_address[7] to g_remap[15]'s clock gate, setup
     - +2.203
     - +2.196

The worst path lost 32 ps in its cells' delays (access_address[4]'s output
+6.7 ps, the o21ai near read_data +10 ps) with the same cells and clock: the
new long nets through the register file add coupling there.

Frozen check
============

Frozen failed on the clock tree alone, on the four spare flops that join it::

  fail clock_tree: 4 changes: spare_registers_sdfrbpq_1_0 (was on spare_registers_tie_5.L_LO, is on clkbuf_5_0__f_clk_core_tap_2_net.X), ...

Ports, pins, pin order, outline and base layers passed.

Own checks
==========

``make -f Makefile -f eco/steppings.mk revision-c2-checks`` passed:
eco_cells (no cell added, removed, moved or resized among 164,923), wiring
(60,192 nets outside the change list unchanged, the power grid unchanged, 12
released nets rerouted), the mask list (9 metal and via layers differ, no
base layer), hold buffers 0.67%, macro places, clock wiring and the scan
shift through all 8 chains. Each check was seen to fail on its case
(``revision-c2-check-tests``).

The same script and route make steppings D1 (``runs/revd1-01.rst``) and E1
(``runs/reve1-01.rst``).
Bench
=====

The stepping's testbench copy (``eco/c2.patch``) adds the ``reset_phases``
run after ``resets``. It asserts each reset alone at each phase of an access
(idle with both toggles at 1, the request, the copy cycle, the access cycle
and the acknowledge) after an access that changes state when repeated (a
``STATUS`` write-1, an ``ERROR_COUNT_k`` clear, a ``STALL_COUNT_k`` read),
then makes an access in the first cycle after the release, and compares
every core register and the response with the expected outcome. In sign-off's
bench it ran 104 trials. The simulator's run with the probes of both
handshake ends (``make reset-phases-probes``) passed on C2's, B1's and D1's
RTL. The same run on revision C1's RTL (``make bench-c2-start``) fails, for
example::

    trial 11, rst_fabric_n held at 29.980 ns (copy): REMAP_11 write not carried out, though the reset fell after the core took the request
    trial 32, rst_fabric_n pulse at 29.820 ns (copy): STALL_COUNT_2 read not carried out, though the reset fell after the core took the request

E1 runs the same bench as C2.


Sign-off
========

The whole sign-off command with ``--record`` on this layout ran from the
working build at commit c546081 (two earlier runs were ended by the kernel
for lack of memory, with three sign-off runs going at once) and took 52
minutes at four jobs::

    PASS  equiv        6 of 6 items passed, 220 s
    PASS  slack        42 of 42 items passed, 317 s
    PASS  frozen       7 of 7 items passed, 329 s
    PASS  bench        16 of 16 items passed, 373 s
    PASS  lvs          11 of 11 items passed, 769 s
    PASS  ir           2 of 2 items passed, 2362 s
    PASS  drc          3 of 3 items passed, 2391 s
    PASS  mutants      2 of 2 items passed, 3091 s
    SIGNOFF PASS care_area_decompressor_c2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - C1
     - C2
   * - Setup, slow corner (ns)
     - +0.039
     - +0.007
   * - Hold, fast corner (ns)
     - +0.024
     - +0.024
   * - Scan shift setup (ns)
     - +5.587
     - +5.587
   * - IR drop (VSS)
     - 0.069%
     - 0.069%
   * - Power (mW)
     - 39.6
     - 39.5
   * - Mutants (control logic)
     - 90.0% (100%)
     - 86.7% (100%)

On that run's extraction the start's sinks moved by up to 137.8, 80.3 and
49.5 ps at the slow, typical and fast corners (90, 88 and 83 sinks over 1
ps), the largest at the stream steering's fabric leaf that took the two
fabric flops over branches of 121 and 134 um (``make stepping-sinks-c2``).
C2's setup slack of +0.007 ns is the thinnest of any signed-off layout.
