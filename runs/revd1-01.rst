=====================================================
revd1-01: stepping D1, the reset-crossing fix on D
=====================================================

Stepping D1 is revision D with the register handshake taking the other
domain's reset only synchronously, by the metal-only ECO of stepping C2
(``runs/revc2-01.rst`` gives the change, the script and the route) on
revision D's released routed database (``build/revision_d/eco/final``), at
D's 6.25 ns core clock. ``make revision-d1-layout`` builds it.

D1 starts from revision D's released database (``build/revision_d/eco/final``,
the one that revision D's sign-off read) and keeps D's 6.25 ns core clock.
Its clusters lie where the plan puts them, and the same rules choose the
spares:

.. list-table::
   :header-rows: 1

   * - Cell
     - Spare
     - Sum of distances (um)
   * - request_synced
     - spare_registers_sdfrbpq_1_0
     - 873.4
   * - flush_delay
     - spare_registers_sdfrbpq_1_1
     - 1173.5
   * - mask_n
     - spare_registers_nor2_1_2
     - 1205.5
   * - access_next
     - spare_registers_and2_1_1
     - 914.3
   * - acknowledge_next
     - spare_registers_and2_1_0
     - 643.2
   * - core_reset
     - spare_registers_buf_2_2
     - 1290.9
   * - acknowledge_synced
     - spare_steering_sdfrbpq_1_1
     - 543.0
   * - core_in_reset_delay
     - spare_steering_sdfrbpq_1_0
     - 1754.9
   * - held_n
     - spare_steering_nor2_1_0
     - 1484.9
   * - held
     - spare_steering_inv_1_0
     - 725.6
   * - acknowledged
     - spare_steering_and2_1_0
     - 759.4
   * - fabric_reset
     - spare_steering_buf_2_2
     - 727.7

D's clusters are packed so close that held neighbours of
the clock crossed the spares' pins in a first route (4 markers), so D1 may
release those too (30 nets released in all). The route then closed::

  route: 56 nets rewired, 6 branches
  router markers 0, antenna violations 0, wiring faults 1

No clock net that arrives late enough lies within 140 um of the register
cluster, so both core flops join buf_2 nets over branches of 140 and 145 um:

.. list-table::
   :header-rows: 1

   * - Clock
     - Largest change, flow extraction (ps)
     - Largest change, sign-off extraction (ps)
     - Sinks over 1 ps (sign-off)
   * - clk_core
     - 130.3
     - 132.0
     - 135 of 8,600
   * - clk_fabric
     - 46.3
     - 47.0
     - 40 of 1,008

Skew at the slow corner is 0.515 ns. The equivalence checker proves D1's
final netlist equal to the patched RTL synthesized at 6.25 ns. Sign-off's
timing on D1 passed with setup +0.046 ns (D: +0.048) and hold +0.019 ns
(D: +0.019); the worst run editor path (lane 1, edited[14]) went from +0.048
to +0.046 ns and lane 3's edited[13] from +0.102 to +0.050 ns. Frozen failed
on the clock tree alone, on the four spare flops. ``revision-d1-checks``
passed.


Bench
=====

D1's testbench is revision D's own (``eco/d_bench.patch``) with the
``reset_phases`` run of C2 timed from D's 5:8 clock pattern
(``eco/d1_bench.patch``). In sign-off's bench it ran 100 trials, with 7 or 8
wait states a core access. The same run on revision D's RTL (``make
bench-d1-start``) fails, for example::

    trial 11, rst_fabric_n held at 29.980 ns (copy): REMAP_11 write not carried out, though the reset fell after the core took the request

Sign-off
========

The whole sign-off command with ``--record`` on this layout, from the
working build, with the configuration as committed in 9a64358, took 66
minutes at four jobs::

    PASS  equiv        6 of 6 items passed, 238 s
    PASS  frozen       7 of 7 items passed, 368 s
    PASS  slack        42 of 42 items passed, 655 s
    PASS  lvs          11 of 11 items passed, 1053 s
    PASS  ir           2 of 2 items passed, 2942 s
    PASS  drc          3 of 3 items passed, 3242 s
    PASS  mutants      2 of 2 items passed, 3965 s
    SIGNOFF PASS care_area_decompressor_d1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - D
     - D1
   * - Setup, slow corner (ns)
     - +0.048
     - +0.046
   * - Hold, fast corner (ns)
     - +0.019
     - +0.019
   * - Scan shift setup (ns)
     - +4.899
     - +4.900
   * - IR drop (VSS)
     - 0.074%
     - 0.074%
   * - Power (mW)
     - 42.7
     - 42.6
   * - Mutants (control logic)
     - 90.0% (100%)
     - 86.7% (100%)

On that run's extraction the start's sinks moved by up to 132.0, 77.7 and
43.3 ps at the slow, typical and fast corners (170, 136 and 85 sinks over 1
ps), the largest at the register file's leaf that took the two core flops
(``make stepping-sinks-d1``). The mutant score is the command's own run on
D1's RTL and bench and lies above the 85% bar.
