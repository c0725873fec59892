==============================================================================
ends-01: revisions A, B and B1 with run ends, strided walk and early row start
==============================================================================

ends-01 lays revision A's RTL out afresh in A's outline with the run ends,
the strided reference walk and the early row start (``eco/a_full_rate.patch``,
``eco/strided_walk.patch`` and ``eco/row_start.patch``), and runs revision
B's ECO and stepping B1's on it. It is built by ``make run-ends-b1`` in
``build/run_ends`` and signed off by ``make signoff-run-ends``. The figures
come from the build and the sign-off runs with ``--record`` at commit
01d2a1a (A and F), 40ecf58 (B1) and cc2ea70 (B).

.. image:: ../doc/images/routed.png
   :width: 420
   :alt: Revision A's routed layout with run ends, as make run-ends-picture draws it

What changed against route-10
=============================

Synthesis gives 45,601 cells against route-10's 43,710, and the start
utilization rises from 0.529 to 0.5399, within A's 0.53 target's 0.01 by
about 300 um2. The floorplan, pins, grid and scripts are A's. Three settings of the layout
differ, all in ``flow/run_ends_settings.tcl``:

* The global route reads wires with the layer values fitted to E's
  extraction (corr-01). With the platform's values the first layout's
  estimate read the run FIFO's new end paths at +0.427 ns, and its routed
  extraction at -0.146 ns.
* The SRAM clock pins lead their band's registers by 0.22 ns, where A's lead
  is 0.30 ns. The end columns deepen each band's tree, and with 0.30 ns the
  routed skew came to 0.625 ns against the 0.6 ns limit (run ends alone).
* Repair keeps 0.15 ns of hold margin, where A keeps 0.10 ns. With the later
  SRAM clock, hold into lane 1's run list inputs left the detailed route at
  -0.006 ns (lead 0.22 ns) and -0.009 ns (lead 0.26 ns, skew 0.584 ns), on the
  first RTL with the strided walk.

Stepping B1's patch needed three changes to run on these layouts. The flush
and core-reset synchronizers stand 580 to 800 um from the new cells, which
took their nets to a slew of 0.99 ns against B's 0.9 ns in the first trial,
so the new cells now take a far synchronizer output through a buffer beside
its driver (``eco/run_ends_b1_settings.tcl``; two buffers in the kept
layout). One trial's synthesis gave the acknowledge compare as an XNOR, where
the patch had only known an XOR, so its AND gate masked the complement and
the equivalence check failed on ``ahb_hreadyout``; an XNOR now takes an OR
with the held reset (the kept layout has an XOR). And in that trial the
router hung an antenna diode on the fabric clock tap's branch, which B1's
route step now takes in (none in the kept layout). The run ends follow
``eco/b1.patch`` as ``eco/b1_full_rate.patch``, the same change moved by one
line. B1 adds 16 cells to B, none moved.

Trials
======

Each trial is a whole layout of A, judged on the flow's extraction of the
routed database (``build/run_ends/final/timing.txt`` and the clock report).

.. list-table::
   :header-rows: 1

   * - RTL after run ends
     - Settings against A's
     - Setup / hold (ns)
     - Insertion / skew (ns)
     - Result
   * - none
     - none
     - -0.146 / +0.051
     - 2.336 / 0.625
     - setup and skew miss
   * - none
     - fitted layer values at global route
     - +0.397 / +0.022
     - 2.332 / 0.625
     - skew misses
   * - none
     - and a tree of buf_8 and buf_16 only
     - +0.372 / +0.021
     - 2.456 / 0.618
     - skew misses
   * - none
     - fitted values, SRAM lead 0.25 ns
     - +0.387 / -0.001
     - 2.344 / 0.534
     - hold misses
   * - none
     - fitted values, SRAM lead 0.22 ns
     - +0.368 / +0.029
     - 2.323 / 0.517
     - met; its sign-off was stopped for the strided walk
   * - strided walk, row start
     - fitted values, lead 0.22 ns
     - +0.301 / -0.006
     - 2.617 / 0.527
     - hold misses at a run list's inputs
   * - strided walk, row start
     - fitted values, lead 0.26 ns
     - +0.383 / -0.009
     - 2.619 / 0.584
     - hold misses
   * - strided walk, row start
     - fitted values, lead 0.22 ns, hold margin 0.15 ns
     - +0.390 / +0.036
     - 2.645 / 0.552
     - SIGNOFF PASS (setup +0.434, hold +0.033), replaced after design
       review G-1
   * - strided walk with the landing check, row start
     - as above
     - +0.350 / +0.069
     - 2.234 / 0.421
     - kept

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - B1
   * - Flow's extraction, setup / hold (ns)
     - +0.350 / +0.069
     - +0.350 / +0.049
     - +0.350 / +0.049
   * - Sign-off setup / hold (ns)
     - +0.431 / +0.065
     - +0.431 / +0.045
     - +0.431 / +0.045
   * - Scan shift setup / hold (ns)
     - +5.292 / +0.065
     - +5.292 / +0.045
     - +5.220 / +0.045
   * - clk_core insertion / skew, sign-off's extraction (ns)
     - 2.224 / 0.414
     - 2.224 / 0.414
     - not reported
   * - Hold buffers
     - 1.35%
     - 1.35%
     - 1.35%
   * - Cells added or moved against the start
     - laid out afresh
     - 0 of 62,167
     - 16 added, none moved
   * - IR drop, power on the workload
     - 0.067%, 39.8 mW
     - 0.067%, 39.8 mW
     - 0.067%, 39.9 mW
   * - Mutants (control)
     - 90.0% (95.0%)
     - same RTL
     - 86.7% (95.0%)
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 29 checks, frozen open (``tool:``)
     - SIGNOFF PASS, 30 checks

Global route left 1 gcell edge over the adjusted capacity, with free tracks,
and the detailed router 0 markers and 0 antenna violations. B's ECO needed no
cell: A's layout already meets B's 60 ps of hold uncertainty and 0.9 ns on
every net, so B's final DEF is A's byte for byte, and sign-off's frozen check
stops on it (``signoff/pending``, a ``tool:`` row). B's clock tree is A's by
construction. The mutants that survive in A are 9, 10 and 26 and the control
mutant 100 in the probe flags of the strided walk; no better test was written
for 100 in this release.

Function
========

On the RTL of A, B and B1 (``make bench-v-wait-run-ends``) the v_wait rows
give the same cycles as on F: rows 2 to 26 but row 5 give 256 beats in 256
cycles with a gap of 1, row 5 takes 491 cycles, and rows 29 to 41 begin 6 and
2 cycles late (``signoff/pending``, v-wait). The interface's long-H example,
128 cycles lost in A to E1 as released, gives 256.

Not run
=======

The hand-off ran level by level (``make handoff-run-ends-a``, ``-b`` and
``-b1``): each DEF is the released one, and the views pass the view check on
every port (5,412 port checks, 0 failures). The whole ``make handoff-run-ends``
with its failing cases (``handoff-excerpt-tests``, ``handoff-check-tests``)
was not run. The reset-timing sweep of the gate-level netlists
(reset-timing-01) was not run on these layouts. B1's clock sinks move by up to 7.2 ps against B's at
the slow corner (379, 289 and 47 sinks past 1 ps at the slow, typical and
fast corners), a listed miss as for revb1-01. The reset-crossing check fails
on A and B on their handshake ends alone and passes on B1, and B's clock
arrivals equal A's within 1 ps at three corners.
