==========================================================================
ends-02: revisions A, B and B1 with the row start after a burst
==========================================================================

ends-02 lays revision A's RTL out afresh in A's outline with the patches of
ends-01 and two more, ``eco/unused_bits.patch`` and ``eco/burst_start.patch``
(the plan, "Row start after a burst"), and runs revision B's ECO and stepping
B1's on it. It is built by ``make run-ends-b1`` in ``build/run_ends`` and
signed off by ``make signoff-run-ends``. The figures come from the build and
the sign-off runs with ``--record`` at commit e0ecb95 (A) and 256a8f6 (B
and B1).

What changed against ends-01
============================

Synthesis gives 45,760 cells against 45,601, with 9,752 flops against 9,840,
and the start utilization falls from 0.5399 to 0.5388. The floorplan, pins,
grid and every setting of ends-01 stay (``flow/run_ends_settings.tcl``).

B1's first layout on this B failed sign-off's clock check: two clock pins
had 239 ps of slew at the typical corner, against 150 ps::

    fail slew/func/typ_1p20V_25C: 239.18 ps (at most 150),
      u_register_file.flush_delay$_DFF_PN0_/CLK; 2 of 9756 pins over

The ECO hangs each clock's new registers on a tap and a buf_16 of their own,
on the ungated clock net without a macro that its taps would move least. In
this tree the nearest such nets lie about 1,500 um from the new core
registers in the register file, so the buf_16 drove a branch of that length.
The run-ends settings now name a repeater (``eco/run_ends_b1_settings.tcl``),
and a buf_16 halfway along each branch longer than 300 um takes the
registers. B1 adds 20 cells to B, none moved.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - B1
   * - Placed, global route, flow's extraction, setup (ns)
     - +0.171, +0.236, +0.271
     - as A
     - as A
   * - Sign-off setup / hold (ns)
     - +0.335 / +0.037
     - +0.335 / +0.017
     - +0.335 / +0.017
   * - Scan shift setup / hold (ns)
     - +5.380 / +0.037
     - +5.380 / +0.017
     - +5.378 / +0.017
   * - clk_core insertion / skew, flow's extraction (ns)
     - 2.274 / 0.385
     - as A
     - not reported
   * - Hold buffers
     - 1.52%
     - 1.52%
     - 1.52%
   * - Cells added or moved against the start
     - laid out afresh
     - 0 of 61,354
     - 20 added, none moved
   * - IR drop, power on the workload
     - 0.086%, 39.3 mW
     - 0.086%, 39.3 mW
     - 0.086%, 39.4 mW
   * - Mutants (control)
     - 86.7% (90.0%)
     - same RTL
     - 90.0% (90.0%)
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 29 checks, frozen open (``tool:``)
     - SIGNOFF PASS, 30 checks

B's clock arrivals equal A's within 1 ps at three corners (``make
clock-compare``). B1's clock sinks move by up to 1.10 ps against B's at the
slow corner (6 sinks past 1 ps, none at the typical and fast corners), a
listed miss, against 7.2 ps on ends-01.

Global route left 9 gcell edges over the adjusted capacity, none short of
tracks, and the detailed router 0 markers and 0 antenna violations. B's ECO
again needed no cell, so B's final DEF is A's and sign-off's frozen check
stops on it (``signoff/pending``, a ``tool:`` row). The mutants that survive
in A are 9, 10, 25 (the run FIFO's ``complete_next``, which ends-01 killed in
A), 26 and the control mutants 100 and 104 in the strided walk's probe
flags. No better test was written for them in this release.

Function
========

On A's RTL (``make bench-after-burst-run-ends``) every after_burst row gives
256 beats in 256 cycles from the cycle after the row before, where release
1.8's A began the V(0)-first rows 6 cycles after it (``make
bench-after-burst-1-8``). B1's lane RTL is A's (``make
bench-after-burst-b1-shares``). The after_burst_near rows miss as
``signoff/pending`` lists: H(a0), V(0) at a0 = 109 to 133 takes 260 cycles,
and rows that start with two to four V codes begin up to 3 cycles after the
row before. In the v_wait run row 5 takes 487 cycles and row 38 begins 3
cycles after the row before.

Not run
=======

The hand-off ran level by level (``make handoff-run-ends-a``, ``-b`` and
``-b1``): each DEF is the released one, and the views pass the view check on
every port (5,412 port checks, 0 failures). The whole ``make
handoff-run-ends`` with its failing cases (``handoff-excerpt-tests``,
``handoff-check-tests``) was not run. The reset-crossing check fails on A and
B on their handshake ends alone and passes on B1. The reset-timing sweep of the gate-level netlists
(reset-timing-01) was not run on these layouts.
