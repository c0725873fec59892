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

Accounts of the moved sinks
===========================

Three accounts were run at commit e8fb6af on the build of the clean checkout
in *release-1.1.1* (revc-02 and eco-02 as released, sign-off's SPEF of both
at the slow corner). None of them is a check; each fails on a bad input
(``make leaf-budget-test``, ``make sink-paths-test``).

``make leaf-budget`` bounds from the slow corner's Liberty what a new clock
pin costs the old sinks of a leaf: the new pin's capacitance times the
smallest slope of the leaf buffer's rising delay over load anywhere in its
table, with the new wire left out. It is an estimate from a lumped load and
understates the change::

    sg13g2_buf_2: at least 2.119 ps/fF, so 5.92 ps for one new sink
    sg13g2_buf_4: at least 1.065 ps/fF, so 2.98 ps for one new sink
    sg13g2_buf_8: at least 0.524 ps/fF, so 1.46 ps for one new sink
    sg13g2_buf_16: at least 0.266 ps/fF, so 0.74 ps for one new sink
    45 of 45 leaves are over 5.0 ps at the lower bound
    Ungated clk_core leaves with registers and room, what each can take within the budget
      sg13g2_buf_2: 226 leaves, 0 new sinks
      sg13g2_buf_4: 10 leaves, 10 new sinks
      sg13g2_buf_8: 29 leaves, 61 new sinks
      sg13g2_buf_16: 22 leaves, 30 new sinks
    Distance from each new register to a leaf that can take it, nearest pairs first (um)
      lane 0: 17 registers, median 135, most 717
      lane 1: 17 registers, median 407, most 685
      lane 2: 17 registers, median 664, most 822
      lane 3: 17 registers, median 336, most 569

So no new register can join a ``sg13g2_buf_2`` leaf within 5 ps, wherever it
stands, and the 61 ungated leaves that could take one (101 new pins at the
lower bound, fewer once the wire counts) lie a median of 135 to 664 um from
where each lane's counter is placed. The trial in *What changed* that put the
registers on such leaves left the first route 0.78 ns short, and its second
repair added 772 cells where revc-02's added 30. On top of revc-02's 1,399
added and moved cells that comes to about 2,140, over the 3% budget (1,762
of revision B's 58,735 instances).

``make sink-paths`` follows each moved register clock pin up its tree
(arrivals at every clock pin, sign-off's SPEF, full precision, latest rising
arrival only) and adds up the changes of each net's wire and each cell::

    on a net with new sinks: 282
    on other nets: 391
    of those on other nets, 383 moved by no more than 5.0 ps on their own leaf net and its buffer, so that most of their change came from above it
    Nets and cells whose changes add up to most over the moved sinks on other nets (ps summed, sinks, ps a sink)
         325.5   316   1.03  clk_core_tap_2_net  wire  (net 207.46 -> 211.25 fF, ground 205.65 -> 209.54, coupling 1.82 -> 1.71)
         207.2   208   1.00  clknet_leaf_2_clk_core_tap_2_net  cell sg13g2_buf_16  (net 88.16 -> 88.68 fF, ground 87.51 -> 88.03, coupling 0.65 -> 0.65)
         165.6   316   0.52  clk_core_tap_2_net  cell sg13g2_buf_16  (net 207.46 -> 211.25 fF, ground 205.65 -> 209.54, coupling 1.82 -> 1.71)
        -143.2    21  -6.82  _00822_  cell sg13g2_slgcp_1  (net 18.34 -> 16.84 fF, ground 17.53 -> 16.72, coupling 0.81 -> 0.11)
         125.7   345   0.36  clk_core_upper_net  wire  (net 63.13 -> 63.29 fF, ground 57.78 -> 57.94, coupling 5.35 -> 5.35)
         116.0    91   1.28  clknet_1_0__f_clk_core_tap_2_net  cell sg13g2_buf_8  (net 18.49 -> 18.78 fF, ground 16.85 -> 16.69, coupling 1.64 -> 2.09)
         -69.5    21  -3.31  clknet_0__00822_  cell sg13g2_buf_16  (net 26.08 -> 26.01 fF, ground 25.95 -> 25.88, coupling 0.14 -> 0.14)
         -62.8    17  -3.69  clknet_0__00612_  cell sg13g2_buf_16  (net 62.97 -> 56.45 fF, ground 44.56 -> 45.24, coupling 18.41 -> 11.21)
          62.7   107   0.59  clknet_1_1_0_clk_core_tap_2_net  cell sg13g2_buf_16  (net 51.44 -> 52.99 fF, ground 50.38 -> 51.93, coupling 1.06 -> 1.06)
         -61.7    16  -3.86  clknet_0__00590_  cell sg13g2_buf_16  (net 92.56 -> 78.15 fF, ground 76.86 -> 74.27, coupling 15.69 -> 3.88)

(The per-pin tables count 673 pins over 5 ps where sink-compare's 4-decimal
tables count 666.) The sinks that moved without new sinks on their leaf moved
mostly above it. The trunk of tap 2, which crosses lanes 2 and 3 where their
counters stand, kept its wiring (``scripts/clock_wiring_check.py``) but
gained 3.8 fF. In its SPEF section the gain is ground capacitance (205.65 to
209.54 fF, while its listed coupling fell from 1.82 to 1.71 fF), which points
to many couplings under the extraction's 0.1 fF threshold, which it counts as
ground: new wires that cross the trunk or run beyond the keep-outs (not traced
wire by wire). A ring beside the trunk does not stop those. The register
file's gated roots and clock-gate outputs lost capacitance where the swept
cells' nets and released nets ran (``clknet_0__00590_`` 14.4 fF, most of it
listed coupling), and a clock gate's output (``sg13g2_slgcp_1``) moves by
about 4.5 ps a femtofarad (``_00822_``: 1.5 fF, 6.8 ps).

``make sink-causes`` now also compares sign-off's extraction with the flow's
sink by sink::

    Late changes, these tables against the flow's extraction, 9540 sinks: larger here
    by 0.25 ps on average (standard deviation 0.49 ps); over the tolerance here 666,
    in the flow's 433; 233 are over it only here, at 4.08 ps on average in the flow's

So the 301 against 68 of *Sign-off* is no separate cause: sign-off's
extraction reads each change a quarter of a picosecond larger on average, and
many sinks sit between 4 and 5 ps.
