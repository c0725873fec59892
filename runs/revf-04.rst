==============================================================
revf-04: revision F with the strided walk and the row start
==============================================================

revf-04 lays revision F out again on revf-03's flow, floorplan, pins and
settings, with ``eco/strided_walk.patch``, ``eco/unused_bits.patch`` and
``eco/burst_start.patch`` added to F's patches (the plan, "Strided walk" and
"Row start after a burst"). From the row decoder to the output, F's RTL is
now A's. It is built by ``make revision-f-eco`` in ``build/revision_f``, and
the figures come from the build and the sign-off run with ``--record`` at
commit e0ecb95. The DEF's sha256 is ``d918fd227628297d...``.

.. image:: ../doc/images/revision_f.png
   :width: 420
   :alt: Revision F's routed layout, as make revision-f-picture draws it

Changes against revf-03
=======================

Synthesis gives 46,222 cells against 45,527, and the start utilization at
the floorplan is 0.6589 against 0.6588, inside the 0.65 target's 0.01. The
strided walk alone had taken it to 0.6601 to 0.6619 in three forms
(mend-01). Code bits 27:20 and the run lists' start column, which no reader
takes, are now written as zero, and the flops that only carried them make
room for the walk and the row start. Sign-off allows the 16 code-bit inputs
of ``s_axis_tdata`` as unread, with that reason.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - revf-03
     - revf-04
   * - Detailed placement, setup (ideal clocks)
     - +0.388 ns
     - +0.134 ns
   * - Global route, setup / hold
     - +0.139 / +0.098 ns
     - +0.190 / +0.098 ns
   * - Detailed route, flow's extraction, setup / hold
     - +0.170 / +0.039 ns
     - +0.219 / +0.028 ns
   * - ECO stage
     - no change
     - no change
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Sign-off setup / hold, scan shift setup / hold
     - +0.255 / +0.033, +5.425 / +0.033 ns
     - +0.287 / +0.027, +5.422 / +0.027 ns
   * - Insertion / skew (flow's extraction)
     - 2.240 / 0.574 ns
     - 2.255 / 0.583 ns
   * - IR drop, power on the workload
     - 0.075%, 45.5 mW
     - 0.076%, 45.6 mW
   * - Mutants (control)
     - 86.7% (100%)
     - 86.7% (100%)

Sign-off ran at commit e0ecb95 with ``--record``::

    SIGNOFF PASS care_area_decompressor_f: 30 passed; not applicable: rebuilt, levels, faults, record

Global route left 9 gcell edges over the adjusted capacity, none short of
tracks. The skew of 0.583 ns leaves 17 ps to the 0.6 ns limit. The own checks
pass: hold buffers 0.96% of the cell area, the scan shift through every
chain, the floorplan check at 0.659, the largest port net ``clk_fabric`` at
26.7 fF, 24 spare clusters, the four-state reset check and the equivalence of
the stitched netlist with the RTL. Four mutants survive within the bars: 9,
10, 25 in the run FIFO's ``complete_next`` and 26 in the decoder's
``queue_last``.

Function
========

``make bench-after-burst`` passes on F's RTL: every after_burst row gives
256 beats in 256 cycles from the cycle after the row before. ``make
bench-v-wait``: every row but 5 and 38 gives 256 cycles with a gap of 1;
rows 8 and 11, 288 cycles on revf-03, give 256 with the walk. Row 5 takes 487
cycles (806 on revf-03) and row 38, three V(0) codes first after a burst,
begins 3 cycles after the row before. ``make bench-f-full-rate-open``: rows 3
and 36 to 42 give 256 cycles with a gap of 1, row 33 takes 487, and rows 6 to
30, outside the conditions, begin up to 12 cycles late or take up to 265
cycles. ``make bench-after-burst-near``: H(a0), V(0) at a0 = 109 to 133 takes
260 cycles. These are listed misses (``signoff/pending``).

Not run
=======

The hand-off (``make handoff-f``) passes its DEF and view checks on every
port, with the 16 code-bit inputs of ``s_axis_tdata`` listed as untimed on
both sides, as F's four other unused inputs are. The comparison of F's port
arcs with E's views was not run: E's views were not in this build. The
reset-timing sweep of the gate-level netlist was not run
on revf-04.
