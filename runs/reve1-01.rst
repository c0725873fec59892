=====================================================
reve1-01: stepping E1, the reset-crossing fix on E
=====================================================

Stepping E1 is revision E with the register handshake taking the other
domain's reset only synchronously, by the metal-only ECO of stepping C2
(``runs/revc2-01.rst`` gives the change, the script and the route) on
revision E's released routed database (``build/revision_e/eco/final``).
``make revision-e1-layout`` builds it.

Revision E's outline moves the handshake away from the plan's clusters: the
AHB slave lies 690 um from the steering cluster and the register file 290
um from the register cluster. With those clusters no fabric clock net within
150 um arrived late enough for hold, and a 275 um net into acknowledge's D
broke the antenna ratio (232). E1 takes the clusters of run editor 3 (core
end) and run editor 0 (fabric end) instead:

.. list-table::
   :header-rows: 1

   * - Cell
     - Spare
     - Sum of distances (um)
   * - request_synced
     - spare_editor_3_sdfrbpq_1_1
     - 119.3
   * - flush_delay
     - spare_editor_3_sdfrbpq_1_0
     - 331.9
   * - mask_n
     - spare_editor_3_nor2_1_3
     - 402.7
   * - access_next
     - spare_editor_3_and2_1_1
     - 167.9
   * - acknowledge_next
     - spare_editor_3_and2_1_0
     - 135.4
   * - core_reset
     - spare_editor_3_buf_2_2
     - 242.4
   * - acknowledge_synced
     - spare_editor_0_sdfrbpq_1_1
     - 872.0
   * - core_in_reset_delay
     - spare_editor_0_sdfrbpq_1_0
     - 332.0
   * - held_n
     - spare_editor_0_nor2_1_2
     - 361.4
   * - held
     - spare_editor_0_inv_1_3
     - 56.9
   * - acknowledged
     - spare_editor_0_and2_1_0
     - 541.1
   * - fabric_reset
     - spare_editor_0_buf_2_2
     - 1029.6

The core flops join ``clknet_7_11__f_clk_core_tap_2_net`` and
``clknet_leaf_148_clk_core_tap_2_net`` (buf_2), and both fabric flops
``clknet_4_3__f_clk_fabric_tap_net`` (buf_8, 126 and 132 um away).

The first routes ended with 2 router markers, with the default seed and
with seed 7::

  Metal Spacing, net:eco_request_synced inst:spare_editor_3_sdfrbpq_1_1, (191.21, 985.22) on Metal1
  Metal Spacing, net:net15118 net:eco_flush_delay, (199.83, 991.94) on Metal1

Both come from held Metal2 over the Q pins of the two spare flops. Slot 0's
``data[11]`` of run editor 3 holds the track at x = 192.00 um over
request_synced's Q, and ``net10367`` the track at x = 199.20 um over
flush_delay's Q. The router therefore dropped each via on the next track,
and its Metal1 pad came 0.165 um from the flop's own metal and 0.14 um from
the via on max_cap15127's input (the rule is 0.18 um). Neither marker names
a held net beside the pin's track, so the release rounds never moved them.
The two nets are now released before the first round
(``STEPPING_RELEASE_e1`` in ``eco/steppings.mk``), and the seed is back to
the default. net10367 lies beside clock metal, which revision E allows to
be released. The route then closed::

  held_route_conflicts: 2 held nets released, 14 in all; 6 violations against held clock nets, 6 against held nets beside clock metal
  route: 40 nets rewired, 6 branches
  router markers 0, antenna violations 0, wiring faults 4

The four wiring faults are revision E's own loops on clock leaf nets, whose
wiring the ECO leaves as it is. ``revision-e1-checks`` and
``revision-e1-check-tests`` passed (no cell added, moved or resized among
119,935, 60,457 nets outside the change list unchanged, 14 nets released,
9 metal and via masks changed, hold buffers 0.75%, the scan shift through
every chain). The equivalence checker proves E1's final netlist equal to
the patched RTL, with the four spare flops paired by the patch's log, and
answers no (exit 2) on the swapped gate.

Clock
-----

.. list-table::
   :header-rows: 1

   * - Clock
     - Largest change, flow extraction (ps)
     - Largest change, sign-off extraction (ps)
     - Sinks over 1 ps (sign-off)
   * - clk_core
     - 51.5
     - 49.5
     - 24 of 8,600
   * - clk_fabric
     - 26.2
     - 25.3
     - 40 of 1,008

The 1 ps target is missed. ``clknet_7_11__f_clk_core_tap_2_net`` drives
four leaf buffers, so the new flop on it delays every sink below (30 ps,
against an estimate of 9.8), and the sinks of leaf 148 take another 21 ps
from the second flop. Insertion (2.130 ns) and skew (0.522 ns) at the slow
corner are as in revision E. The skew among registers alone grows from
0.246 to 0.355 ns, because the flop on the upper net is now the earliest
register.

Timing
------

Sign-off's frozen and timing checks on E1, with the four spare flops as the
frozen exceptions, passed::

  PASS  frozen       7 of 7 items passed, 79 s
        note: clock_tree: frozen.except allows 4 changes
  figures: period_ns=7 setup_slack_ns=0.1416 hold_slack_ns=0.039152

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Revision E (ns)
     - E1 (ns)
   * - func, slow, setup
     - +0.202
     - +0.142
   * - func, slow, hold
     - +0.149
     - +0.149
   * - func, typ, setup
     - +2.178
     - +2.178
   * - func, typ, hold
     - +0.125
     - +0.125
   * - func, fast, setup
     - +2.931
     - +2.931
   * - func, fast, hold
     - +0.039
     - +0.039
   * - shift, slow, setup
     - +5.011
     - +5.011
   * - shift, fast, hold
     - +0.039
     - +0.039

The worst path is the same (lane 3's run editor, read_slot to edited[14]).
read_slot sits on leaf 148, so its launch is 50 ps later and the path loses
60 ps.

Not run: the whole sign-off of any stepping, and the check tests of D1 (the
same targets as C2's).

Sign-off
========

The whole sign-off command with ``--record`` on this layout, from the
working build at commit 2c74724, took 55 minutes at four jobs::

    PASS  equiv        6 of 6 items passed, 323 s
    PASS  frozen       7 of 7 items passed, 396 s
    PASS  slack        42 of 42 items passed, 636 s
    PASS  lvs          11 of 11 items passed, 1055 s
    PASS  bench        16 of 16 items passed, 1118 s
    PASS  drc          3 of 3 items passed, 2648 s
    PASS  ir           2 of 2 items passed, 2738 s
    PASS  mutants      2 of 2 items passed, 3303 s
    SIGNOFF PASS care_area_decompressor_e1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - E
     - E1
   * - Setup, slow corner (ns)
     - +0.202
     - +0.142
   * - Hold, fast corner (ns)
     - +0.039
     - +0.039
   * - Scan shift setup (ns)
     - +5.011
     - +5.011
   * - IR drop (VSS)
     - 0.151%
     - 0.151%
   * - Power (mW)
     - 39.3
     - 39.3
   * - Mutants (control logic)
     - 90.0% (100%)
     - 86.7% (100%)

On that run's extraction the start's sinks moved by up to 49.5, 31.4 and
18.8 ps at the slow, typical and fast corners (64 sinks over 1 ps at each),
the largest at the request synchronizer's leaf (``make stepping-sinks-e1``).
