==========================================================================
ends-03: revisions A, B and B1 with the head read mended
==========================================================================

ends-03 lays revision A's RTL out afresh in A's outline with the patches of
ends-02 and ``eco/head_read.patch`` (the plan, "Row start after a burst"; the
design review, H-4 and H-5), and runs revision B's ECO and stepping B1's on
it. It is built by ``make run-ends-b1`` in ``build/run_ends`` and signed off
by ``make signoff-run-ends``. The figures come from the build and the sign-off
runs with ``--record`` at commit 3d17d3b (A and B) and bef8b2b (B1).

.. image:: ../doc/images/run_ends.png
   :width: 420
   :alt: Revision A's routed layout with run ends, as make run-ends-picture draws it

What changed against ends-02
============================

Release 1.9's head read had two faults that give wrong region IDs in legal
streams: a probe jump in the cycle after the head read dropped the read but
left it counted, and an END that finished a short row and blanked the
reference queued the finished row's entry 0 behind the blank entry. The patch
keeps the head read through the restart and drops the head entry where the new
reference is empty. Synthesis gives 45,711 cells against 45,760, with 9,752
flops as before, and the start utilization is 0.5386 against 0.5388. The
floorplan, pins, grid and every setting of ends-02 stay.

A first form of the patch, which gated the head entry with the END decode,
was laid out once in this run at 0.5390, and its sign-off was stopped,
because it took F's outline past its target (the run record revf-05).

B's ECO on this A needed 4 cells (3 hold buffers and a load buffer) and
moved 1, so B's DEF differs from A's and sign-off's frozen check runs on it
and passes; on ends-02 it had stopped on an ECO with no change, a ``tool:``
row that is now gone. B1's first sign-off failed its frozen check, because
its table still allowed a repeater on the clk_core branch, which this layout's
branch (under 300 um) does not take; the table now allows only clk_fabric's
repeater (branch of 377 um). B1 adds 19 cells to B, none moved.

Figures
=======

Sign-off's summary lines, with ``--record``::

    SIGNOFF PASS care_area_decompressor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS care_area_decompressor_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS care_area_decompressor_b1: 30 passed; not applicable: rebuilt, levels, faults, record

B1's first run, before its frozen table was corrected::

    FAIL  frozen       5 of 6 items passed, 240 s
            fail listed: 1 frozen.except names that match no change: eco_b1_clk_core_repeater

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - B1
   * - Placed, global route, flow's extraction, setup (ns)
     - +0.333, +0.238, +0.267
     - as A
     - as A
   * - Sign-off setup / hold (ns)
     - +0.344 / +0.025
     - +0.344 / +0.011
     - +0.344 / +0.011
   * - Scan shift setup / hold (ns)
     - +5.637 / +0.025
     - +5.637 / +0.011
     - +5.637 / +0.011
   * - clk_core insertion / skew, flow's extraction (ns)
     - 2.285 / 0.384
     - as A
     - not reported
   * - Hold buffers
     - 1.72%
     - 1.72%
     - 1.72%
   * - Cells added or moved against the start
     - laid out afresh
     - 4 added, 1 moved, of 62,424
     - 19 added, none moved (sign-off's frozen check counts 18)
   * - IR drop, power on the workload
     - 0.081%, 40.1 mW
     - 0.081%, 40.1 mW
     - 0.081%, 40.2 mW
   * - Mutants (control)
     - 90.0% (90.0%)
     - same RTL
     - 90.0% (90.0%)
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks

B's clock arrivals equal A's within 1 ps at three corners (``make
clock-compare``). B1's clock sinks move by up to 2.90 ps against B's at the
slow corner, 2.00 ps at the typical and 1.40 ps at the fast corner (365, 102
and 102 sinks past 1 ps; ``make stepping-sinks-b1``), a listed miss, against
1.10 ps on ends-02. The cause was not analysed on this layout.

Global route left 1 gcell edge over the adjusted capacity, none short of
tracks, and the detailed router 0 markers and 0 antenna violations. The
mutants that survive in A are 9, 10, 26 and the control mutants 100 and 104.
Control mutant 100 inverts a bit of the head read's restart mask in lane 3,
which the locked testbench does not see; ``make bench-head-read-mutants``
makes that change and its twin in every lane and the head_read run fails on
both, but sign-off's mutant check runs the locked testbench and still counts
it. No better test was written for the others in this release.

Function
========

On A's RTL (``make bench-head-read-run-ends``) the six head_read cases give
every pixel and error count of the model, where release 1.9's A gives wrong
pixels in five of them (``make bench-head-read-1-9``): region 77 for 5 at
row 59 of head_read, 24 for 0 after the blank reference, and 248 for 1 in the
first random stream. ``make bench-after-burst-run-ends`` passes. The
after_burst_near and v_wait rows miss as ``signoff/pending`` lists, with the
figures of ends-02: H(a0), V(0) at a0 = 109 to 133 takes 260 cycles, rows
that start with two to four V codes after a burst begin 3 cycles after the
row before, and the v_wait case's row 5 takes 487 cycles.

Hand-off and not run
====================

The hand-off ran level by level (``make handoff-run-ends-a``, ``-b`` and
``-b1``): each DEF is the released one, and the views pass the view check on
every port (5,412 port checks, 0 failures, on each). The whole ``make
handoff-run-ends`` with its failing cases (``handoff-excerpt-tests``,
``handoff-check-tests``) was not run. The reset-crossing check fails on A and B on their handshake
ends alone (227 edges of 5 expected groups) and passes on B1. The reset-timing
sweep of the gate-level netlists (reset-timing-01) was not run on these
layouts.
