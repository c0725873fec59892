==========================================================================
revd-02: revision D closed at 6.25 ns, with spare cells and an ECO stage
==========================================================================

revd-02 is revision D's layout: revision C1's RTL, unchanged, at a 6.25-ns
core clock, laid out afresh in revision A's footprint. It keeps revd-01's
floorplan, clock tree and repair settings and adds what revd-01 showed to be
missing (runs/revd-01.rst):

* every signal pin is copied from revision A's floorplan
  (``flow/released_pins.tcl``), because the pin placer had put 418 of 453
  pins elsewhere for revision C1's netlist;
* spare cells from the first legalization, revision C's 19 clusters of 24
  cells with their 133 tie cells (589 cells), placed at each cluster's unit
  before repair (``flow/detail_place.tcl`` with ``eco/c_spares.tcl``);
* an ECO stage on the routed database (``eco/d_repair.tcl``, then revision
  B's route and final steps) that repairs setup and hold on the flow's
  extraction, sizing and buffering in place, with the clock nets frozen and
  only new and resized cells legalized.

Macro places, the output stage's place by the east edge, the register file
and remap group and the SRAMs' clock taps stay as in revision A, because no
path that failed in revd-01 ran through them: the SRAM captures met once the
taps came early, and the misses after routing were cell sizes on short
wires.

The DEF's sha256 is ``341e2fa21855a8cd...``. The figures below come from the
build of commit cf92d0a and from sign-off of that layout at the same commit.

.. image:: ../doc/images/revision_d.png
   :width: 420
   :alt: Revision D's routed layout, as make revision-d-picture draws it

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Notes
   * - detailed placement, route estimate, ideal clocks
     - -0.101
     - -0.816
     - not judged
     - spare cells in, pins copied
   * - global route
     - +0.136
     - 0
     - +0.099
     - one track of overflow on one gcell edge
   * - detailed route, flow's extraction
     - -0.065
     - -0.245
     - +0.003
     - 0 router markers
   * - ECO stage, flow's extraction
     - +0.026
     - 0
     - +0.026
     - shift mode +4.906 / +0.026 ns

The ECO stage's first version repaired with 0.05 ns of setup margin. It
resized 44 cells and read +0.050 ns on estimates, but a run editor's remap
path (lane 3, ``read_slot`` to ``edited[18]``) came back at -0.059 ns once its
nets were routed and extracted. With 0.15 ns of margin the repair reaches
+0.055 ns on estimates (it stops short of the margin), adds 2 cells, resizes
193, moves 64 in legalization and routes 479 nets again, with no router
marker and no antenna violation, and the extraction then reads +0.026 ns.

Sign-off's first whole run on this layout (commit 02882bb's configuration)
failed three checks that the layout did not cause:

* ``sdc``: the shift SDC bounded the crossings at 7.0 ns, where revision D's
  limits allow 6.25 ns. The shift SDC now takes the core period as the
  functional one does. The flow gave the same DEF with the new bound.
* ``power`` and ``ir``: the workload came from the locked testbench, whose
  fabric clock runs at 10:7 of the core clock (8.928 ns), and sign-off takes
  power only at the mode's periods. Revision D's sign-off now runs revision
  D's own testbench, a patched copy of the locked one at 6.25 / 10.0 ns, and
  the locked testbench runs unchanged in a configuration of its own
  (``signoff/care_area_decompressor_d_locked.toml``), whose clock item stands
  in ``signoff/pending``.

Own checks
==========

``make revision-d-checks revision-d-check-tests`` on this layout::

    insertion delay 2.119 ns (limit 3.0), skew 0.500 ns (limit 0.6)
    hold buffers 1029, 9841 um2 of 1141069 um2 of standard cells: 0.86% (limit 8.0%)
    scan flops: 9630, on chains: 9592, spares off the chains: 38
    scan_shift: passed
    check_floorplan: passed, utilization 0.538 at the floorplan
    Spare cells of build/revision_d/eco/final/care_area_decompressor.def: 589 in 19 clusters, tie cells included
    lef_pins: passed, 455 pins with 526 shapes and the outline equal to build/revision_d/checks/revision_a.lef
    XCHECK PASS
    revision D's RTL is revision C1's

Each check also failed on its bad case (a clock sink moved, a target
utilization, hold buffers over 8%, a scan input cut, a macro turned, an
unmatched constraint, a pin moved by one track in the LEF).

RTL freeze
==========

Revision D's RTL is frozen as revision C1's, byte for byte
(``build/revision_c1/source/rtl``): no timing change was made, because what
failed in revd-01 was a sizing loss after routing that the ECO stage repairs.
The stitched netlist was proved equal to that RTL by the flow's equivalence
step, and sign-off's equiv and rtl checks passed.

Sign-off
========

``signoff run signoff/care_area_decompressor_d.toml -j 6 --record`` on this
layout, at commit cf92d0a, took 40 minutes::

    PASS  bench        16 of 16 items passed, 134 s
    PASS  slack        42 of 42 items passed, 204 s
    PASS  frozen       4 of 4 items passed, 277 s
    PASS  ir           2 of 2 items passed, 1432 s
    PASS  mutants      2 of 2 items passed, 1899 s
    PASS  drc          3 of 3 items passed, 2427 s
    SIGNOFF PASS care_area_decompressor_d: 30 passed; not applicable: rebuilt, levels, faults, record

``--record`` wrote revision D's 59 figures to ``runs/signoff.csv``. The main
ones:

.. list-table::
   :header-rows: 1

   * - Figure
     - revd-01 (sign-off's slack check)
     - revd-02
   * - Setup, func, slow corner
     - -0.074 ns
     - +0.048 ns
   * - Hold, every corner (fast worst)
     - +0.025 ns
     - +0.019 ns
   * - Shift setup / hold
     - not run
     - +4.899 / +0.019 ns
   * - Clock latency / skew / slew (sign-off's reading)
     - not run
     - 1.873 ns / 0.300 ns / 99.8 ps
   * - Power, workload at 6.25 / 10.0 ns; IR drop
     - not run
     - 42.7 mW; 0.074% (0.88 mV)
   * - Output rate; offset to first beat
     - not run
     - 32.0 pixels a cycle, 5.12 Gpixel/s; 6 cycles
   * - Rows of 80 / 96 words per lane
     - not run
     - 32.0 / 26.671 pixels a cycle
   * - Mutants (all / control); coverage (lines / branches)
     - not run
     - 90.0% / 100%; 98.66% / 98.48%

The frozen check compared ports, pins, pin order and outline with revision
A's routed DEF and found them equal. The bench is revision D's own copy of
the locked testbench. The locked testbench, run unchanged on the same RTL
(``make bench-d-locked``), passes every run and misses only the fabric
clock's period, as ``signoff/pending`` records. Mutant 24 was set aside by the
command's rule, as in revision C1's run, and survivors 9, 10 and 25 are the
same as revision C1's.

Revision D's hand-off (``make handoff-d``) passed every check on this layout
and sign-off run: port budgets 0.0 ps from the project's SDC, worst slacks
within 1 ps of sign-off's, 5,412 view port checks with no failure, and the
functional views at 6.25 ns. Its port timing gives the raw resets 4.95 ns
(``rst_core_n``) and 4.83 ns (``rst_fabric_n``) of slack on the 6.25-ns bound
at the slow corner, so the block takes at most 1.42 ns and the top bounds its
part by 4.82 ns.

The release run of commit 6865967 built the same DEF from an empty build
folder (``runs/release-1.3.rst``).

Not checked
===========

* No ATPG run was made, as for the other revisions.
* Setup slack is +0.048 ns, within one ECO round of the flow's own reading
  (+0.026 ns). The flow's extraction reads lower than sign-off's here, as it
  did for the released revisions.
