=====================================================================
revc-02: revision C routed with the other nets held, clock sinks kept
=====================================================================

revc-02 is revision C's layout after revc-01's own check of the clock sinks
failed: 4,552 of revision B's 9,540 clock sinks moved by more than 5 ps in
the flow's extraction at the slow corner, with 77 clock nets rerouted by the
ECO's route and new wires beside the trunks. The patch, the spare cells and
the repair are revc-01's; the placement of new and resized cells and both
routes change. The flow figures below come from a trial build of commit
b213cd4's flow; the clean checkout in *release-1.1.1* rebuilt it bit for bit
(DEF sha256 ``ea2bca70...``).

.. image:: ../doc/images/revision_c_change.png
   :width: 480
   :alt: Revision C over revision B: added cells orange, spare cells blue, new registers red

Added cells orange, spare cells blue, new registers red, over revision B's
cells (``make change-picture`` on this layout).

What changed
============

* **Room for new cells** (``eco/c_room.tcl``). Before each legalization of
  new or resized cells, the sites under clock Metal1 and Metal2 are blocked
  (about 28,500 blockages, taken out after it). A signal net whose Metal1 lies
  over a placed cell is released and routed again: 317 after the patch, 4 and
  36 after the two repairs.
* **Held route** (``scripts/def_hold_nets.py``, ``eco/c_route_held.tcl``). The
  router runs on a DEF in which every net that keeps its wiring is special
  wiring. Keep-out rings two tracks wide stand beside clock metal on Metal2
  to Metal5 (about 218,000), cut back from all held metal, the pins, and on
  Metal2 from each cell with a pin to route. A held signal net that the
  router's violations pair with a routed net is released for a second round,
  unless it lies beside clock metal (18,232 nets do).
* **Back into the database** (``scripts/def_route_wires.py``,
  ``eco/c_route.tcl``). The routed nets' wiring is written into the repaired
  database. ``drt::check_drc`` then checks the whole layout; what is left is
  mended by one more route with the keep-outs as routing obstructions, and
  the clock nets that the mend changes are listed.
* **Setup margin of the second repair** 300 ps, against 150 ps before: the
  second route takes longer ways round held metal, and at 150 ps the final
  extraction left 7 ps.

Trials, on the flow's own extraction at the slow corner (sinks of revision B
that moved by more than 5 ps, of both clocks), after the first route or on
the final layout:

================================================================  ===========  ======  ==========  ==========
Flow                                                              Extraction   Sinks   clk_fabric  Setup (ns)
================================================================  ===========  ======  ==========  ==========
revc-01, ECO route free to move any wire                          final        4,552   1,005       +0.146
Nets held, keep-out of one track on Metal3 to Metal5              first route  3,138   170         -
Keep-out of two tracks                                            first route  920     125         -
Keep-out of two tracks                                            final        946     130         -
Keep-out on Metal2 too                                            first route  602     37          -
Nets beside clock metal not released                              first route  474     0           -
Keep-outs also during the mend, second repair at 150 ps           final        411     0           +0.007
Second repair at 300 ps (revc-02)                                 final        433     0           +0.094
================================================================  ===========  ======  ==========  ==========

Two other leaf rules were tried and dropped. Registers only on leaves with a
strong buffer (size 8 or 16): 39 ungated leaves of any kind have one and room,
but no leaf with flops among them lies within 150 um of the counters' logic,
so the registers landed far from it; the first route's extraction read
-0.78 ns and the second repair added 772 cells and resized 1,326. And the
leaves with the fewest sinks within 150 um: 68 registers on 47 leaves with
294 old sinks, against 44 leaves with 275 under the nearest-leaf rule that
revc-01 and revc-02 keep.

Route
=====

First route: 2,946 nets to route, 279 held nets released after round one and
5 after round two; 462 markers in the database after the splice, mended with
4 clock nets changed (``_00594_``, ``clknet_leaf_0__00617_``,
``clknet_leaf_3__00736_``, ``clknet_leaf_84_clk_core_tap_3_net``); 0 markers
and 0 antenna violations after it. The first route's extraction read setup
-1.038 ns, and the second repair added 30 cells and resized 132 (+0.143 ns
estimated). Second route: 412 nets, 21 released, 36 markers mended with no
clock net changed, 0 markers and 0 antenna violations. On the final layout's
own extraction::

    func setup 0.094 ns, hold 0.028 ns
    shift setup 5.604 ns, hold 0.028 ns
    slew, capacitance and fanout misses, held inputs free: 0

Clock sinks
===========

``make sink-causes`` sorts the sinks that still move (flow's extraction, slow
corner)::

    clk_core, on a leaf with new sinks, later: 282 sinks, at most 75.8 ps
    clk_core, on other leaves, earlier: 83 sinks, at most 10.3 ps
    clk_core, on other leaves, later: 68 sinks, at most 9.3 ps

* The 282 are the old sinks of the 45 leaves that took the 68 new registers.
  No clock cell may be added, so each new register loads an existing leaf,
  and near the counters those leaves are driven by ``sg13g2_buf_2``: at the
  slow corner 1 fF delays it by 2.4 ps (the kit's Liberty), and one new sink
  with its wire is 4 fF or more. The leaves with buffers of size 8 or 16 that
  would keep the change under 5 ps lie too far from the counters' logic.
* The earlier ones lost coupling: nets of the 659 swept cells are gone (on
  ``clknet_0__00590_``, ``_12008_`` alone took 7.5 fF), and released nets
  left the clock wires.
* The later ones gained a few femtofarads beside trunks and gated roots
  beyond the keep-outs, on weak drivers such as the clock gates' outputs.

The clock nets that kept their pins kept their wiring, but for the 4 that the
mend changed (``make revision-c-checks``, ``scripts/clock_wiring_check.py``).

Sign-off
========

The clean checkout of commit 3d50b7d in *release-1.1.1* rebuilt revc-02 bit
for bit and gave SIGNOFF PASS on revision C's configuration with ``--record``
(30 checks passed): setup +0.039 ns (the register file's read decode), hold
+0.024 ns, shift +5.587 / +0.024 ns, IR 0.069%, frozen 6 of 6. In sign-off's
extraction 666 sinks at the slow corner moved by more than 5 ps: the same 282
on the new registers' leaves, 83 earlier and 301 later, against 68 later in
the flow's own extraction.
