==============================================================
revf-03: revision F with the early row start
==============================================================

revf-03 lays revision F out again on revf-02's flow, floorplan, pins and
settings, with ``eco/row_start.patch`` after F's run ends (the plan, "Row
start after a burst"). It is built by ``make revision-f-eco`` in
``build/revision_f``, and the figures come from the build and the sign-off
run with ``--record`` at commit @COMMIT@. The DEF's sha256 is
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

@FIGURES@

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

@NOTRUN@
