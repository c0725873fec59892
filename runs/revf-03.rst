==============================================================
revf-03: revision F with the early row start
==============================================================

revf-03 lays revision F out again on revf-02's flow, floorplan, pins and
settings, with ``eco/row_start.patch`` after F's run ends (the plan, "Row
start after a burst"). It is built by ``make revision-f-eco`` in
``build/revision_f``, and the figures come from the build and the sign-off
run with ``--record`` at commit 01d2a1a. The DEF's sha256 is
``dcea1362882e595b...``.

.. image:: ../doc/images/revision_f.png
   :width: 420
   :alt: Revision F's routed layout, as make revision-f-picture draws it

Changes against revf-02
=======================

Synthesis gives 45,527 cells against 45,310, and the start utilization at
the floorplan is 0.6588 against 0.6575, inside the 0.65 target's 0.01. The
strided walk of A, B and B1 was laid out in F first (setup +0.271 ns, hold
+0.048 ns, skew 0.562 ns on the flow's extraction, SIGNOFF PASS at 30 checks
with the walk in its first form), but the design review found that it slowed
rows of short H, V pairs (G-1), and the walk with the check that mends them
took F's start utilization to 0.6619, and 0.6609 in a coarser form, past the
0.66 that the target allows. F therefore takes the row start alone.

The first layout with the walk failed F's own port-net check: the hold repair
at global route had hung a delay cell 630 um inside on ``ahb_hwdata[23]``'s
port net, which took 112.3 fF of wire against the floorplan's 100 fF cap. F's
north inputs now get a first cell over their pins on the core's last row, as
its south pins have had since revf-01, in ``sg13g2_buf_1`` cells to stay
within the utilization target (about 880 um2 for 120 pins). The ECO stage
routes no net again: revf-02's ``net4009`` is not in this layout.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - revf-02
     - revf-03
   * - Detailed placement, setup (ideal clocks)
     - +0.351 ns
     - +0.388 ns
   * - Global route, setup / hold
     - +0.165 / +0.100 ns
     - +0.139 / +0.098 ns
   * - Detailed route, flow's extraction, setup / hold
     - +0.208 / +0.048 ns
     - +0.170 / +0.039 ns
   * - ECO stage
     - 1 net routed again
     - no change
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Sign-off setup / hold, scan shift setup / hold
     - +0.290 / +0.045, +5.091 / +0.045 ns
     - +0.255 / +0.033, +5.425 / +0.033 ns
   * - Insertion / skew (flow's extraction)
     - 2.211 / 0.531 ns
     - 2.240 / 0.574 ns
   * - IR drop, power on the workload
     - 0.078%, 45.7 mW
     - 0.075%, 45.5 mW
   * - Mutants (control)
     - 90.0%
     - 86.7% (100%)

Sign-off ran at commit 01d2a1a with ``--record``::

    SIGNOFF PASS care_area_decompressor_f: 30 passed; not applicable: rebuilt, levels, faults, record

Global route left 3 gcell edges over the adjusted capacity, each with free
tracks. The own checks pass: hold buffers 0.92% of the cell area, the scan
shift through every chain, the floorplan check at 0.659, the largest port net
``clk_fabric`` at 26.3 fF, 24 spare clusters, the four-state reset check and
the equivalence of the stitched netlist with the RTL. Four mutants survive
within the bars: 9 and 10 as before, and 24 and 25 in the run FIFO's
``complete_next`` and the decoder's ``queue_last``, which F's testbench does
not reach.

Function
========

``make bench-v-wait`` on F's RTL: rows 2 and 14 to 26 give 256 beats in
256 cycles (257 in row 14) with a gap of 1, where revf-02 began every row
from 8 on 2 cycles late. Rows 8 and 11 take 288 cycles (287 on revf-02),
because the row now starts a cycle earlier against the same walk, and row 5
takes 806. Rows 29 to 38 begin 6 cycles after the row before and row 41 2
cycles. ``make bench-f-full-rate-open``: row 3 takes 288 cycles with a gap
of 1 (287 and 2 on revf-02), rows 33 to 42 take 806, 447, 448 and 281 as
before, and rows 6 to 30, which fall outside the conditions as the interface
counts them now, begin 7 to 15 cycles late or take up to 316 cycles. Both
runs are listed misses (``signoff/pending``).

Not run
=======

The hand-off's arc comparison with E's views was run after the sign-off
(``make handoff-f``); its result is in the release notes. The reset-timing
sweep of the gate-level netlist was not run on revf-03.
