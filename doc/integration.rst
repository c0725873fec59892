==============================================
Care-area decompressor: integration notes
==============================================

``care_area_decompressor`` is a hard block of 2,113.44 x 1,595.16 um (die,
fixed at RTL freeze) with 12 SRAM macros inside. It
takes code words from the DMA on the north edge and stage offsets from the
metrology block on the west edge, and gives 256-bit pixel beats to the
defect-detection block, which abuts the east edge. It routes signals on Metal1
to Metal5 and its supply grid on TopMetal1. TopMetal2 belongs to the top.

The ports, the registers and the effect of each reset are specified in
*Care-area decompressor: interface*. These notes give what the top needs
around them. A figure that comes from a run names it. The others are the
specification's limits or estimates marked as such.

Ports and budgets
=================

Every input except ``pix_ready`` is captured in a register at the block's edge,
and every output comes from a register. Budgets are the external input and
output delays that the block is built for, counted from the mean clock
arrival at the block's registers, with 0.0 ns as the minimum. Every port is
timed with an ``sg13g2_buf_4`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 12 30

   * - Edge
     - Ports
     - Clock
     - Budget
     - Left inside the block
   * - North
     - ``s_axis_*``, ``ahb_*``
     - fabric
     - 5.0 ns in and out
     - 10.0 - 5.0 - 0.3 = 4.7 ns
   * - North
     - ``clk_fabric``, ``rst_fabric_n``
     -
     -
     -
   * - West
     - ``offset_data``, ``offset_valid``, ``offset_ready``
     - core
     - 2.8 ns in and out
     - 7.0 - 2.8 - 0.21 = 3.99 ns
   * - East
     - ``pix_data``, ``pix_valid``, ``pix_last``, ``pix_ready``
     - core
     - 2.5 ns in and out
     - 7.0 - 2.5 - 0.21 = 4.29 ns
   * - South
     - ``clk_core``, ``rst_core_n``
     -
     -
     -
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - both
     - 25% of the period
     - 75% of the period, less uncertainty

In shift mode every port has 25% of the 40 ns period. ``pix_ready`` is the
one input that is not registered at the edge. It drives the output registers
of all four lanes within its 4.29 ns.

Lane k's pixels leave the east edge within the lane's own quarter of the
height (``pix_data[64k+63:64k]``, lane 0 in the south). ``pix_valid``,
``pix_last`` and ``pix_ready`` sit at mid-height of the east edge and the
offset ports at mid-height of the west edge. The north pins lie along the western
900 um of the north edge. On the south edge, ``clk_core`` lies under the
block's central channel, 1,160 um from the west side of the die, and
``rst_core_n`` and the scan ports lie west of it. The LEF gives every pin's
place.

Clocks
======

``clk_core`` (7.0 ns) enters at the south edge and ``clk_fabric`` (10.0 ns) at
the north edge. The two are asynchronous. Every crossing between them is inside
the block, and no port is timed against the other clock, so the top needs no
crossing constraint for this block.

On ``clk_core`` the insertion delay is at most 3.0 ns and the skew at most
0.6 ns over every sink, macro clock pins included. The top balances the
neighbouring blocks' trees to 3.0 ns. Because the port budgets count from the
mean arrival at our registers, any difference between that arrival and 3.0 ns
comes out of the top's share of each port path. The measured insertion delay
will be in the insertion-delay report and the Liberty views of each revision.

Resets
======

``rst_core_n`` and ``rst_fabric_n`` are active low and asserted
asynchronously. Each is released through a synchronizer inside the block, so
neither needs a timing relation to either clock. Either may be applied alone,
for any length and in any state, and no port takes a transfer while the logic
behind it is in reset. A core reset clears every register. A fabric reset
keeps the core registers. The interface document gives the full effect of
each.

After either reset the block discards code words until the four lanes are
aligned on one swath start, and software must restart the offset samples with
the code stream:

1. After a core reset, wait until ``FABRIC_STATUS.CORE_IN_RESET`` reads 0,
   because core registers answer with ERROR until then. Write again every
   window and remap entry that should differ from its reset value.
2. Set ``CONTROL.OFFSET_DRAIN``, and let the metrology block deliver its
   remaining samples of the old swath. The block takes and drops them.
3. Clear ``CONTROL.OFFSET_DRAIN``.
4. Restart the source at a swath start, and the metrology block with that
   swath's first row. In each lane the source sends the END with the
   swath-start mark and the new swath number (bits 15:8), then row 0.

``FABRIC_STATUS.ALIGNING`` reads 1 until the lanes are aligned, and
``ALIGN_DISCARDS`` counts the words dropped meanwhile. A reset in the middle of
a swath loses the rest of it.

Stream order
============

The source must send every lane's row r before any lane's row r+1. Within a
row, the order of words across lanes is free. A stream that breaks the rule,
for example one that sends several rows of one lane first, fills that lane's
buffer and stalls with ``s_axis_tready`` low until a reset.

The block takes one beat a fabric cycle while the stripe tags rotate among the
lanes, and one beat every two fabric cycles into a single lane. At full output
rate it uses about 89 words per lane and row on average (derived from the
rates, END and FILL words included). The full-rate conditions are in the
interface document, section "Full rate".

Power
=====

The supplies are VDD and VSS. The block's supply pins are TopMetal1 straps
that run vertically over its whole area, in VDD and VSS pairs. The LEF gives
their places. The block uses no TopMetal2.

We assume the top's grid has TopMetal2 straps running horizontally over the
block, a VDD and a VSS strap each 10 um wide every 100 um, joined to our
TopMetal1 straps by vias at every crossing. The VDD straps are taken at
25 um + k x 100 um and the VSS straps at 75 um + k x 100 um above the die's
lower edge. The block's drop is computed with the supply fed at those
crossings (519 VDD and 533 VSS points in route-10), and came out at 0.82 mV,
0.07% of the supply, at the workload's 39.1 mW (sign-off ir and power, route-10).
Revision B has the same grid and feed points.
A top grid with fewer crossings raises the block's share of the drop.

The 3% static drop limit is split with the top, because the top's drop adds to ours:

=====================================  ==========  ========================
Part                                   Share       At 1.20 V (typical)
=====================================  ==========  ========================
Block, from its TopMetal1 pins         2%          24 mV per supply
Top, down to the block's pins          1%          12 mV per supply
=====================================  ==========  ========================

Scan
====

The block has eight scan chains, each within one clock domain, from
``scan_in[7:0]`` to ``scan_out[7:0]`` on the south edge. In shift mode both
clocks run at 25 MHz (40 ns) from the tester, and ``scan_en`` and ``test_mode``
are held at 1. ``test_mode`` makes every reset synchronizer pass its raw reset
pin, so both resets must be held high during shift. In functional operation
``scan_en`` and ``test_mode`` are held at 0. The chain lengths come with the
netlist.

Hand-off
========

Each revision is handed over as these views:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - The routed layout with the macros merged in
   * - LEF
     - Outline, pins and obstructions (Metal1 to Metal5 and TopMetal1 over
       the block)
   * - Liberty
     - One file per corner: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C). Each is written in a session with only its own
       corner loaded, to avoid slow delays in the fast view, and from an SDC
       without the driving cells.
   * - Netlist
     - The routed Verilog netlist, scan included
   * - SPEF
     - One file per corner (maximum RC with slow, nominal with typical,
       minimum RC with fast)
   * - SDC
     - The ``func`` and ``shift`` modes

The timing, insertion-delay and IR reports of each revision come with its
views.

Revision B
==========

Revision B is an ECO on revision A's routed database for the B stepping. It
raises the hold uncertainty to 60 ps and cuts the max transition on core nets
to 0.9 ns. Its outline, pins, macros, clock tree and RTL are those of revision
A, so its LEF is the same, and at most 3% of its instances are added or moved.
The top takes revision B's GDS, netlist, SPEF and Liberty for the B stepping
without a floorplan change. Top-level timing should be run again with them,
because cell sizes and hold buffers change along the block's port paths.
Revision A's views stay in use for the A stepping.

Revision D
==========

Revision D is the 160 MHz speed grade of revision C1, for a top that places
it where the released revisions go. It has revision C1's ports, registers and
behaviour, and it is signed off as ``care_area_decompressor_d`` on layout
revd-02 (release 1.3). Figures without a run are the specification's limits,
derived budgets or estimates marked as such.

Footprint
---------

The footprint is that of revision A's routed layout, and revision D's
sign-off holds it there:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision D
   * - Outline
     - Die 2,113.44 x 1,595.16 um, core 2,073.12 x 1,557.36 um, as released
   * - Signal pins
     - The same 453 pins, with the same names, layers, shapes, places and
       order, so the LEF's pins equal revision A's
   * - Supply
     - VDD and VSS on vertical TopMetal1 straps, and no TopMetal2
   * - Routing
     - Metal1 to Metal5, and TopMetal1 for the grid
   * - Obstructions
     - Metal1 to Metal5 and TopMetal1 over the whole block, as released

Everything inside the outline may differ from the released revisions: macro
places, the grid below TopMetal1, the placement and the clock tree. The top
therefore takes revision D's own GDS, netlist, SPEF and Liberty, and runs its
timing again with them. The top grid assumed under `Power`_ serves revision D
unchanged. Its switching power grows with the clock, to about 44 mW on the
workload (estimate, route-10's 39.1 mW scaled by 7.0 / 6.25), and the block's
drop stays within its 2% per supply.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 6.25 ns (160 MHz)
     - 0.21 ns
     - 0.06 ns
   * - ``clk_fabric``
     - 10.0 ns (100 MHz)
     - 0.3 ns
     - 0.06 ns

The clocks enter at the same pins and stay asynchronous, and in shift mode
both run at 40 ns from the tester as before. On ``clk_core`` the insertion
delay is at most 3.0 ns over every sink and the skew at most 0.6 ns over the
register sinks. The SRAM clock pins are left out of the skew because they are
tapped about 0.3 ns early on purpose, for the read path and the SRAM input
hold (*Care-area decompressor: plan*, section "Clock tree"). The top balances
the neighbouring trees to 3.0 ns as for the other revisions. The tree is new,
so the top must balance to revision D's own clock report and Liberty, not to
revision C1's. Transition is held to 0.9 ns on every net, as in the B
stepping.

The external port budgets stay in nanoseconds, so the shares inside the block
shrink with the core period. The neighbours on the west and east edges, which
run on ``clk_core`` too, must meet the same budgets at 6.25 ns:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Budget
     - Left inside the block
   * - North
     - ``s_axis_*``, ``ahb_*``
     - 5.0 ns in and out
     - 10.0 - 5.0 - 0.3 = 4.7 ns, as before
   * - West
     - ``offset_*``
     - 2.8 ns in and out
     - 6.25 - 2.8 - 0.21 = 3.24 ns
   * - East
     - ``pix_*``
     - 2.5 ns in and out
     - 6.25 - 2.5 - 0.21 = 3.54 ns

``pix_ready`` is still the one input without a register at the edge, and it
has 3.54 ns inside the block. The crossings need nothing from the top.

The raw resets ``rst_core_n`` and ``rst_fabric_n`` are bounded by 6.25 ns in
all, from the top's reset source through the pin to the reset synchronizers.
As for the released revisions (*Care-area decompressor: hand-off*, "Timing
views", 5.49 ns of 7.0 ns), the top must bound its own part of that path
itself. In revd-02's layout the block's part takes at most 1.42 ns
(``rst_fabric_n``, slow corner, 4.83 ns of slack on the 6.25 ns bound in
revision D's hand-off timing), so the top bounds its part by 4.82 ns.

The source must allow for the lower input rate at 160 MHz, 80
words per lane and row on average at full output rate, and software for five
or six wait states on a core-register access, both given in *Care-area
decompressor: interface*, section "Revision D at 160 MHz".

Revision E
==========

Revision E is revision C1's function and clocks in a smaller block, for a
second inspector chip with less room. It has revision C1's ports, registers
and behaviour, and it is signed off as ``care_area_decompressor_e`` on layout
reve-02. Nothing inside it is shared with the released revisions: outline,
pins, macro places, grid, placement and clock tree are its own, so the top
takes revision E's own LEF, GDS, netlist, SPEF and Liberty.

Footprint
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision E
   * - Outline
     - Die 2,032.80 x 1,368.36 um (2.782 mm2, aspect 1.4856), core 1,992.48 x
       1,330.56 um
   * - Signal pins
     - The same 453 pins on the same edges as released, at new places, 0.2 x
       0.72 um on Metal2 (north, south) and Metal3 (east, west)
   * - Supply
     - VDD and VSS on vertical TopMetal1 straps, 8 um wide at a 60 um pitch,
       and no TopMetal2
   * - Routing
     - Metal1 to Metal5, and TopMetal1 for the grid
   * - Obstructions
     - Metal1 to Metal5 and TopMetal1 over the whole block

Pins by edge, with places along the edge from the die's south-west corner:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - North
     - ``s_axis_*`` from x = 32.9 um, ``clk_fabric`` at 423.8 um, then
       ``ahb_*`` and ``rst_fabric_n`` up to 917.3 um, at a 5.43 um pitch
   * - West
     - ``offset_data[15:0]``, ``offset_valid`` and ``offset_ready`` within 100
       um of mid-height (684.18 um)
   * - East
     - ``pix_data[64k+63:64k]`` within band k (each band 332.64 um high, lane 0
       in the south), in bit order upward at a 4.89 um pitch; ``pix_valid``,
       ``pix_ready`` and ``pix_last`` at 679.98, 684.18 and 688.38 um
   * - South
     - ``rst_core_n``, ``test_mode``, ``scan_en`` and the chains' ``scan_in``
       and ``scan_out`` in pairs from x = 57.5 um at a 54.7 um pitch, and
       ``clk_core`` at 1,079.52 um, under the central channel

The LEF in the hand-off gives every pin's exact place.

Clocks and budgets
------------------

The clocks are revision C1's: ``clk_core`` at 7.0 ns with 0.21 ns of setup
uncertainty, ``clk_fabric`` at 10.0 ns with 0.3 ns, 60 ps of hold uncertainty
on both, and 40 ns for both in shift mode. The port budgets and what they
leave inside the block are those of `Ports and budgets`_. On ``clk_core`` the
tree's insertion delay is at most 3.0 ns over every sink and its skew at most
0.6 ns over the register sinks (reve-02: 2.142 ns and 0.531 ns at the slow
corner, on the flow's extraction). The tree is new, so the top balances to
revision E's own clock report and Liberty. Transition is held to 0.9 ns on
every net, as in the B stepping.

The raw resets keep their 7.0 ns bound from the top's reset source through the
pin to the reset synchronizers. In revision E the fabric reset synchronizers
sit at the west column's south end, so the block's part of ``rst_fabric_n``'s
bound is larger than in revision A: at most 3.66 ns, at the slow corner
(3.34 ns of slack on the 7.0 ns bound in revision E's hand-off timing, 0.76 ns
of it a delay cell that hold repair put on the pin's net), so the
top bounds its part by 3.34 ns.

Revision F takes revision E's place with the same pins and outline, but its
own tree and repeaters. At the slow corner ``rst_fabric_n`` takes 2.38 ns
inside F, within E's 3.66 ns, but ``rst_core_n`` takes 1.32 ns against E's
1.19 ns, so a top must leave F's ``rst_core_n`` 0.14 ns more than E's. F's
Liberty views differ from E's by more than 0.1 ns on 2,115 of 5,268 port arcs
(revf-02), so the top is timed again on F's views rather than taking E's
closure as it stands.

Grid assumed at the top
-----------------------

The top is assumed to cross the block's TopMetal1 straps with TopMetal2 straps
every 100 um, as for the released revisions, which gives 434 VDD and 409 VSS
feed points on revision E's straps. The static drop of the block's own grid,
with those feed points, is 0.128% on VDD and 0.151% on VSS (1.81 mV) at 39.3
mW (reve-02 sign-off), within the 2% per supply. The top's own drop comes on
top of it.

Steppings B1, C2, D1 and E1
===========================

Each stepping takes its start's place unchanged: B1 that of revision B, C2
that of C1, D1 that of D and E1 that of E. The outline, pins, pin order,
ports, grid, feed points and clock tree of the start stay, and so do its
clocks and port budgets, so the top needs no change of floorplan or
constraints. The steppings differ from their starts only inside the
register handshake (the plan, "Steppings B1, C2, D1 and E1"):

* Each synchronizer of the handshake has a third stage, so a core-register
  access has 7 or 8 wait states at both core clocks (the interface,
  "Register access"). A master that waits on ``HREADYOUT``, as AHB-Lite
  requires, needs no change.
* ``FABRIC_STATUS.CORE_IN_RESET`` stays high one fabric cycle longer after a
  core reset.
* Four new flops join the clock tree, two on ``clk_core`` and two on
  ``clk_fabric`` (in B1 each pair through a tap and a buffer of its own).
  They move some sinks of the start's tree by more than the
  1 ps that the steppings aimed at, as each run record gives, so the top
  balances to the stepping's own clock report.

The top must keep three conditions that the handshake relies on:

* The AHB master starts no core-register transfer while ``rst_fabric_n`` is
  low. AHB-Lite masters drive IDLE in reset, so a master on the same reset
  keeps it.
* Each raw reset pulse lasts at least the minimum pulse width of the reset
  synchronizers' flops, so that both domains see it.
* Both resets are applied after test mode, before functional use.
