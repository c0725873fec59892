============================================================
revf-03: revision F with the strided walk and the row start
============================================================

revf-03 lays revision F out again on revf-02's flow, floorplan, pins and
settings, with ``eco/strided_walk.patch`` and ``eco/row_start.patch`` after
F's run ends (the plan, "Strided walk" and "Row start after a burst"). It is
built by ``make revision-f-eco`` in ``build/revision_f``, and the figures
come from the build and the sign-off run with ``--record`` at commit
@COMMIT@. The DEF's sha256 is ``426617f0d1641de1...``.

.. image:: ../doc/images/revision_f.png
   :width: 420
   :alt: Revision F's routed layout, as make revision-f-picture draws it

Changes against revf-02
=======================

Synthesis gives 45,774 cells against 45,310. The start utilization at the
floorplan is 0.6598, against 0.6575, inside the 0.65 target's 0.01 by about
500 um2 (the first synthesis with the strided walk alone read 0.6601, and the
row start's change to the run FIFO took synthesis back under the target).

The first layout's own checks failed on one port net: the hold repair at
global route had hung a delay cell 630 um inside on ``ahb_hwdata[23]``'s port
net, which took 112.3 fF of wire against the floorplan's 100 fF cap. F's
north inputs now get a first cell over their pins on the core's last row, as
its south pins have had since revf-01, in ``sg13g2_buf_1`` cells to stay within
the utilization target (about 880 um2 for 120 pins). The ECO stage routes no
net again: revf-02's ``net4009`` is not in this layout, and sign-off's
extraction read every net whole.

Figures
=======

@FIGURES@

Function
========

``make bench-v-wait`` on F's RTL: rows 2 to 26 but 5 give 256 beats in 256
cycles with a gap of 1, where revf-02 took 287 cycles in rows 8 and 11 and
began every row from 8 on 2 cycles late. Row 5 takes 491 cycles (806 on
revf-02). Rows 29 to 38 begin 6 cycles after the row before and row 41 2
cycles. ``make bench-f-full-rate-open``: rows 3 and 36 to 42 give 256 cycles
(287, 447, 448 and 281 on revf-02), row 33 takes 491 (806), and rows 6 to 30,
which fall outside the conditions as the interface counts them now, begin 7
to 15 cycles late or take up to 265 cycles. Both runs are listed misses
(``signoff/pending``).

Not run
=======

@NOTRUN@
