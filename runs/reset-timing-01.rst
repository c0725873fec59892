==========================================================================
reset-timing-01: fabric reset stepped through a register access
==========================================================================

In every released revision the fabric reset clears the core's access strobe
(``u_register_file.access``) at any point of a ``clk_core`` cycle, while the
counter it writes keeps its clock. This run shows the resulting half-done
access on the routed netlists of the four starts (B, C1, D and E) and shows
that the steppings B1, C2, D1 and E1 have none. Each netlist was simulated
with its own slow-corner delays while ``rst_fabric_n`` fell at 20 ps steps
through a core-register access and through an idle handshake.

How it was run
==============

``make -f Makefile -f flow/reset_timing.mk reset-timing-NAME`` writes an SDF
of the routed netlist from its slow-corner extraction (1.08 V, 125 C) with
the router's timer (``flow/reset_timing_sdf.tcl``). The netlists are those
that the sign-off configurations name, so D and E are taken after their ECO
stage (``build/revision_d/eco/final``, ``build/revision_e/eco/final``). The
simulator annotates the SDF onto the netlist, the kit's cell models and the
SRAMs' functional models, at 1 ps resolution. Every cell, every delay arc and every timing check was
annotated. Of about 150,000 wire delays, 1 to 3 a netlist were not applied.
On C1 the one left is the 0.4 ps wire to the port ``s_axis_tready``.

The testbench (``tests/reset_timing/reset_timing_tb.sv``) runs the clocks at
a fixed phase: ``clk_core`` at 7.0 ns (6.25 ns in D and D1) from 3.5 ns and
``clk_fabric`` at 10.0 ns from 3.7 ns, so that the pair repeats every 70 ns
(50 ns). Each trial starts on an edge of that pattern and does this:

1. The four ``ERROR_COUNT_k``, the four ``STALL_COUNT_k`` (C1, D, E and their
   steppings) and ``STATUS.LANE_ERROR`` are loaded. The counters can't be
   written with a value of our choice, so the testbench forces the D pin of
   each flop over one core edge. The register that the reset meets holds
   0xFFFF, so that any split of its bits shows.
2. The access before is carried out whole and checked. It changes state if
   repeated: a write of ``ERROR_COUNT_0``, a read of ``STALL_COUNT_0`` or a
   ``STATUS`` write-1. Its register is then loaded again, so that a repeat
   would show.
3. At the next pattern edge the access that the reset meets starts, a write
   of ``ERROR_COUNT_1`` or a read of ``STALL_COUNT_1``, both of which clear
   the counter. In idle runs nothing starts, and both toggles are at 1.
4. ``rst_fabric_n`` falls at the step's offset and rises 50 ns later (long
   pulse) or 2 ns later (short pulse).
5. After 30 fabric cycles both handshake ends are compared
   (``u_ahb_slave.request_flag`` with ``u_register_file.request_seen``,
   ``u_register_file.acknowledge`` with ``u_ahb_slave.acknowledge_seen``),
   and every counter and ``STATUS`` is read back through AHB. The register of
   the cut access may hold its old or its new value, whole. Every other
   register must hold what was loaded.

The runs of each netlist:

.. list-table::
   :header-rows: 1

   * - Run
     - Access before
     - Access cut
     - Pulse (ns)
   * - access, counter read
     - ``STALL_COUNT_0`` read
     - ``STALL_COUNT_1`` read
     - 50 and 2
   * - access, counter write
     - ``ERROR_COUNT_0`` write
     - ``ERROR_COUNT_1`` write
     - 50 (and 2 in B and B1)
   * - idle
     - ``STATUS`` write-1, ``ERROR_COUNT_0`` write, ``STALL_COUNT_0`` read
     - none
     - 50
   * - idle
     - ``STALL_COUNT_0`` read (``ERROR_COUNT_0`` write in B and B1)
     - none
     - 2

B and B1 have no stall counters, so they leave out the runs with
``STALL_COUNT_k``.

A probe run without a reset gives the core edges of the access on each
netlist. The access window runs from the pattern edge before the address
phase to 2 ns after the access edge, which takes in the request toggle, its
synchronizer, the copy cycle and the access cycle. On C1 the copy edge is at
41.8 ns and the access edge at 48.8 ns, and the reset reaches the access
flop 3.97 ns after the pin, so the window (0 to 50.8 ns) holds both cycles
at that flop. The idle window runs 12 ns from a pattern edge, one whole
period of either clock. Nothing was narrowed.

The probe's figures:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Copy edge (ns)
     - Access edge (ns)
     - Reset pin to the access flop (ns)
   * - B
     - 41.8
     - 48.8
     - 3.88
   * - C1
     - 41.8
     - 48.8
     - 3.97
   * - D
     - 36.925
     - 43.175
     - 2.03
   * - E
     - 34.8
     - 41.8
     - 5.06
   * - B1, C2
     - 48.8
     - 55.8
     - not reset by it
   * - D1
     - 43.175
     - 49.425
     - not reset by it
   * - E1
     - 41.8
     - 48.8
     - not reset by it

The steppings' copy edge is one core cycle later, because of the third
request synchronizer stage.

Results
=======

Half writes are the trials in which the cut access left its register
neither old nor new. No trial of any netlist showed a repeated or invented
access, a changed register other than the cut access's, or unequal
handshake ends. Offsets count from the pattern edge before the access. The
last two columns are for the main run of each netlist with the 50 ns pulse
(the ``STALL_COUNT_1`` read, or the ``ERROR_COUNT_1`` write in B and B1):
the last reset that left the register old and the first that left it new.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Trials
     - Half writes
     - Reset falls that gave them (ns)
     - First value seen (old 0xFFFF)
     - Last old / first new (ns)
   * - B
     - 6,885
     - 86
     - 44.34 to 45.18
     - 0xFFBF
     - 44.32 / 45.20
   * - C1
     - 10,027
     - 121
     - 43.62 to 44.64
     - 0xFFBF
     - 43.60 / 44.38
   * - D
     - 9,181
     - 102
     - 40.08 to 41.20
     - 0xF7FF, 0xFFFE
     - 40.50 / 41.22
   * - E
     - 8,977
     - 104
     - 35.46 to 36.92
     - 0xE7FF, 0xDFFF
     - 36.22 / 36.94
   * - B1
     - 7,585
     - 0
     - none
     -
     - 33.34 / 33.36
   * - C2
     - 11,077
     - 0
     - none
     -
     - 33.28 / 33.30
   * - D1
     - 10,120
     - 0
     - none
     -
     - 30.46 / 30.48
   * - E1
     - 10,027
     - 0
     - none
     -
     - 25.36 / 25.38

In the starts the half writes of one run lie within 0.6 to 0.9 ns of reset
time, where the cleared strobe reaches the counter's D inputs around the
access edge. As the reset moves later, more bits take the new value, for
example on C1 (``STALL_COUNT_1``, 50 ns pulse)::

  TRIAL 273 window=access offset_ps=43620 ... STALL_COUNT_1:half=ffbf old=ffff new=0000
  TRIAL 282 window=access offset_ps=43800 ... STALL_COUNT_1:half=dfaf old=ffff new=0000
  TRIAL 297 window=access offset_ps=44100 ... STALL_COUNT_1:half=9400 old=ffff new=0000
  TRIAL 310 window=access offset_ps=44360 ... STALL_COUNT_1:half=1000 old=ffff new=0000

The simulator's timing check report of those chunks lists setup violations
on the flops of ``stall_count[1]``, which is the race itself. The 2 ns pulse
gives the same trials as the 50 ns one, since the damage is done as the
reset asserts. The idle runs show nothing in the starts, because the reset
that can make ``request_new`` pulse as it clears the synchronizer and
``request_seen`` also holds the access strobe cleared until at least two core
edges after it is released.

In the steppings the fabric reset reaches the handshake only through the
flush. The cut access is carried out whole or not at all, with the edge
between the two where the flush mask meets the request toggle at the copy
edge (33.3 ns in B1 and C2, 30.5 ns in D1, 25.4 ns in E1). Neither pulse
length nor the idle handshake gives any fault.

The starts were first run with an SDF from OpenSTA 3.1.0 (``write_sdf``) and
an access window that began 5 ns (7 ns for E) before the copy cycle. Every
half-write window and count came out the same to the step, and only E's
first value differed (0xF7FF against 0xE7FF).

Run times
=========

One trial simulates about 1.3 us and took 0.12 s on one process on C1,
after 1.5 s to read the netlist and annotate the SDF. Each run therefore
holds many trials, each starting from the fabric reset of the one before,
and a netlist's runs are cut into chunks that run four at a time. A netlist
took 3.0 to 8.6 minutes of wall time (B 3.0, C1 6.9, D 6.2, E 6.4, B1 3.8,
C2 8.6, D1 8.2, E1 7.9), with other work on the machine.

What was not checked
====================

* One clock phase only. The reset was stepped, not the phase of the two
  clocks against each other.
* The slow corner alone, without on-chip variation. The fast corner was not
  run.
* The cell models resolve a setup or hold violation to 0 or 1 by their
  delays. Metastability is not modelled, so the run gives the window in
  which a half write can happen, not how often.
* Only the fabric reset was stepped. The core reset and the acknowledge
  phase of the access are left to the bench run on RTL.
* The counters were loaded by forcing their flops, not by traffic.
