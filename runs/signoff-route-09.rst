=====================
Sign-off of route-09
=====================

The whole sign-off command ran twice on the layout of route-09 (DEF sha256
d54dbdf9...), which a clean checkout rebuilds bit for bit. Both runs passed 29
checks and failed only ``record``. The first found no ``runs/signoff.csv``;
the figures of slack, clocks, power, ir, placement and routing were then
written with ``--record`` from a partial run. The second listed 34 figures
missing from it, first of all the bench's. The bench's 30 were recorded next
from a bench run on the same RTL; a recording run of coverage and mutants, and
one of size, structure and crossings, added no other figure, so up to four of
the 34 are still to be found. ``record`` stands in ``signoff/pending`` until a
whole run compares them.

Lines of the second run::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        15 of 15 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  macros       11 of 11 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        1 of 1 items passed
    FAIL  record       10 of 11 items passed
            fail listed: 34 figures are not in runs/signoff.csv (--record writes them)
    SIGNOFF FAIL care_area_decompressor (not signed off): 29 passed; failed: record;
        not applicable: frozen, rebuilt, levels, faults

Notes that say what a check left out:

* crossings: crossings inside the two-port SRAM, which takes both clocks, are
  not seen; shift mode was not searched; Gray coding and data stability are
  left to the bench.
* equiv and rtl: compared with ``scan_en`` and ``test_mode`` at 0, scan outputs
  not compared (the scan shift is the own script's).
* lvs and drc: the SRAMs are the kit's black boxes, not checked inside.
* corners: the kit's extraction rules are nominal only; max and min RC are
  its capacitance times 1.12 and 0.88.
* power: activity from a run without cell delays, so glitch power is left out.
* ir: static, with the supply fed at the 519 VDD and 533 VSS points where the
  assumed top grid crosses the block's TopMetal1 straps.

Main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner (func, slow)
     - +0.186 ns
   * - Hold slack, worst (fast)
     - +0.060 ns
   * - Clock latency, clock skew at port registers, port skew
     - 2.056 ns, 0.249 ns, 0.129 ns
   * - Clock pin slew at the typical corner
     - 104 ps
   * - Power on the workload, of which clock
     - 37.5 mW, 12.5 mW
   * - Static IR drop
     - 0.42 mV (0.04%)
   * - Placed cells, utilization
     - 57,563, 58.0%
   * - Wire length, vias
     - 3,676,719 um, 462,180
   * - DRC markers, router markers
     - 0, 0
   * - Mutants caught, all and control
     - 86.7%, 85.0%
   * - Coverage, lines and branches
     - 98.3%, 98.2%
