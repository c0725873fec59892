==============================================
revc-01: stall counters by functional ECO on B
==============================================

Revision C adds a 16-bit stall counter for each lane to revision B's routed
database (eco-02), with the flow of ``eco/c_*.tcl`` driven by ``eco/c.mk``.
The figures below come from commit 2df9927. A clean checkout of that commit
rebuilt all three layouts bit for bit in 7.6 minutes: route-10 (DEF sha256
``11f2deb3...``), eco-02 (``d4ada9ee...``) and revc-01 (``5bb7c614...``).

Patch
=====

Synthesis of the RTL with ``STALL_COUNTERS`` gave 44,068 cells against
revision A's 43,710. The patch copies the cones of the new and changed
registers from that netlist into revision B's, and reuses every net of
revision B that a solver proves to have the same function. The equivalence
check picked the changed registers in three rounds::

    patch round 1: 0 changed registers     NOT-EQUIVALENT
    patch round 2: 16 changed registers    NOT-EQUIVALENT
    patch round 3: 32 changed registers    EQUIVALENT (exit 0)

The 68 added registers are the four lanes' stall flags and 16-bit counters.
The 32 changed ones are the register file's ``read_data[15:0]`` and 16 flops of
the AHB slave (``hold_address``, ``state``, ``hold_write``, ``write_pending``,
``core_started``, ``response_error``), whose decode now takes 0x040 to 0x04C.
The patch copied 1,036 cells, 53 of them inverters in front of reused nets of
the other polarity, and swept 659 cells of revision B that then drove nothing.

The first layouts failed in three ways, each mended in the flow:

========================================  ===================================  ==========================
Problem                                   Cause                                Change
========================================  ===================================  ==========================
Setup -0.081 ns, repair adds no buffers   counters in the full register file   counters beside each lane's expander
Clock slew 205 ps at the typical corner   sinks 227 um from their leaf buffer  registers placed by a leaf with room
Sign-off electrical, 11 ports             copied cones read the AHB ports      cones read the ports' buffered nets
========================================  ===================================  ==========================

New registers join the nearest ungated ``clk_core`` leaf with fewer than eight
sinks, at most 114 um from its buffer, and go into the nearest ``clk_core``
scan chain. No clock cell was added, moved or resized.

Repair and route
================

Repair ran on the patched placement with revision B's extraction of the
untouched nets (209 cells added, setup estimated at +0.154 ns) and again on
the extraction of a first route, where setup read -0.297 ns (10 more cells,
10 resized, +0.156 ns estimated). Every route had 0 router markers and 0
antenna faults. On the final layout's own extraction::

    func setup 0.146 ns, hold 0.029 ns
    shift setup 5.627 ns, hold 0.029 ns
    slew, capacitance and fanout misses, held inputs free: 0

Own checks
==========

=======================================  =================================================
Check                                    Result
=======================================  =================================================
Added plus moved (fill excluded)         1,336 of 58,735, 2.27% (limit 3%, 1,762)
Spare cells, counted apart               589: 456 cells and 133 tie cells in 19 clusters
Hold buffers                             0.67% of standard-cell area (limit 8%)
Macros                                   all 12 in place
Feed points                              equal to the configuration's
Scan shift                               8 chains, 9,592 flops, 0 wrong bits
Equivalence with the counters' RTL       EQUIVALENT, registers paired, scan_en held at 0
=======================================  =================================================

``make revision-c-check-tests`` shows each failing on its bad input: cells
moved, hold area, a shifted macro, a cut scan chain and a swapped gate.
