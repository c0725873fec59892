===================================================================
ends-01: revisions A, B and B1 with run ends, the strided walk and
the early row start
===================================================================

ends-01 lays revision A's RTL out afresh in A's outline with the run ends,
the strided reference walk and the early row start (``eco/a_full_rate.patch``,
``eco/strided_walk.patch`` and ``eco/row_start.patch``), and runs revision
B's ECO and stepping B1's on it. It is built by ``make run-ends-b1`` in
``build/run_ends`` and signed off by ``make signoff-run-ends``. The figures
come from the build and the sign-off runs with ``--record`` at commit
@COMMIT@.

.. image:: ../doc/images/routed.png
   :width: 420
   :alt: Revision A's routed layout with run ends, as make run-ends-picture draws it

What changed against route-10
=============================

Synthesis gives @A_CELLS@ cells against route-10's 43,710, and the start
utilization rises from 0.529 to 0.5392, within A's 0.53 target's 0.01. The
floorplan, pins, grid and scripts are A's. Three settings of the layout
differ, all in ``flow/run_ends_settings.tcl``:

* The global route reads wires with the layer values fitted to E's
  extraction (corr-01). With the platform's values the first layout's
  estimate read the run FIFO's new end paths at +0.427 ns, and its routed
  extraction at -0.146 ns.
* The SRAM clock pins lead their band's registers by 0.22 ns, where A's lead
  is 0.30 ns. The end columns deepen each band's tree, and with 0.30 ns the
  routed skew came to 0.625 ns against the 0.6 ns limit.
* Repair keeps 0.15 ns of hold margin, where A keeps 0.10 ns. With the later
  SRAM clock, hold into lane 1's run list inputs left the detailed route at
  -0.006 ns (lead 0.22 ns) and -0.009 ns (lead 0.26 ns, skew 0.584 ns).

Stepping B1's patch needed two changes to run on this layout. The flush and
core-reset synchronizers stand 650 to 800 um from the new cells, which took
their nets to a slew of 0.99 ns against B's 0.9 ns, so the new cells now take
a far synchronizer output through a buffer beside its driver
(``eco/run_ends_b1_settings.tcl``). Synthesis also gave the acknowledge compare
as an XNOR, where the patch had only known an XOR, so its AND gate masked the
complement and the equivalence check failed on ``ahb_hreadyout``; an XNOR now
takes an OR with the held reset. And the router hung an antenna diode on the
fabric clock tap's branch, which B1's route step now takes in. The run ends
follow ``eco/b1.patch`` as ``eco/b1_full_rate.patch``, the same change moved by
one line.

Figures
=======

@FIGURES@

Function
========

On the RTL of A, B and B1 (``make bench-v-wait-run-ends``) the v_wait rows
give the same cycles as on F: rows 2 to 26 but row 5 give 256 beats in 256
cycles with a gap of 1, row 5 takes 491 cycles, and rows 29 to 41 begin 6 and
2 cycles late (``signoff/pending``, v-wait). The interface's long-H example,
128 cycles lost in A to E1 as released, gives 256.

Not run
=======

@NOTRUN@
