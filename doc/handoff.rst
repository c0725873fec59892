=================================
Care-area decompressor: hand-off
=================================

``care_area_decompressor`` goes to chip integration as a hard block in six
revisions. Revision A is the base design and ships in the A stepping.
Revision B is an ECO on revision A's routed database for the B stepping, with
60 ps of hold uncertainty and a 0.9 ns transition limit on every net.
Revision C, for the C stepping, is revision B with a stall counter for each
lane (``STALL_COUNT_k`` at 0x040 to 0x04C), added by a functional ECO on
revision B's routed database, and with spare cells. Revision C1, for the C1
stepping, is revision C with stall counters that clear on read, made in the
metal and via layers alone with 9 of revision C's spare cells (see Revision
C1 below). All four have the same outline, pins, pin order and macros, so the
top places any of them in the same spot. Revision C keeps revision B's clock
cells and adds 68 sinks to its ungated ``clk_core`` leaves, and revision C1
keeps revision C's clock tree and base layers as they are. Revision D, the
160 MHz speed grade, has revision C1's RTL with ``clk_core`` at 6.25 ns and is
a layout of its own with the same pins, pin order and outline (see Revision D
below). Revision E has revision C1's RTL and clocks in a smaller outline with
pins at new places on the same edges, for a second chip (see Revision E
below).

Release 1.10 hands A, B and stepping B1 over again, laid out afresh in the
same outline with the same pins, pin order and macros, with the decoder's run
ends, strided walk and the row start after a burst (run ends-03). ``make
handoff-run-ends`` writes their views and reports to
``build/run_ends/handoff/a``, ``b`` and ``b1`` from ``build/run_ends`` and its
sign-off runs, and checks their DEFs against ends-03's (sha256
``285cb03b2e364097...`` for A, ``1e5a7c1d6ed645d3...`` for B and
``068e1d225a4bbb18...`` for B1). Their clock tree, port timing and IR figures
differ from the ones that the sections below give for release 1.0's A and B;
the hand-off reports and the run record ends-03 hold the new ones. The 16 inputs ``s_axis_tdata[27:20]`` and
``[59:52]`` now reach no register in A, B, B1 and F, as code bits 27:20 are
ignored. C to E1 stay as they were, and F is laid out again in revf-05.

.. image:: images/revision_c_change.png
   :width: 480
   :alt: Revision C over revision B: added cells orange, spare cells blue, new registers red

Revision C's change over revision B (``make change-picture``): cells of
revision B grey, macros dark grey, added cells orange, spare cells blue and
the 68 new registers red.

``make handoff`` writes one folder of views and reports for each revision,
``build/handoff/a``, ``build/handoff/b``, ``build/handoff/c``,
``build/handoff/c1`` and ``build/handoff/d``. This note says what is in them,
how each file is made and what the top must provide around the block. The
ports, clocks and resets themselves are described in *Care-area decompressor:
integration notes*. Since release 1.0.1 every view stands on its own: the
constraints source nothing, the parasitics are the ones that sign-off timed,
and the Liberty views and the scan description are checked against the
block.

Views
=====

Every view carries the design name, so a revision's files can be dropped into
the top's library as they are. ``SHA256SUMS`` lists them, and ``inputs.txt``
names the layout, the constraints and the sign-off run that they came from.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - File
     - Content
     - Made by
   * - ``care_area_decompressor.gds``
     - Routed and filled layout with the standard cells and SRAMs merged in
     - ``make gds`` (``scripts/def_to_gds.py``), copied
   * - ``care_area_decompressor.def``
     - Routed DEF, written before extraction
     - ``make final`` (``flow/final.tcl``), copied
   * - ``care_area_decompressor.odb``
     - The router's own database of the same layout. Other tools read the DEF.
     - ``make final``, copied
   * - ``care_area_decompressor.v``
     - Routed netlist, scan chains included, without supply pins
     - ``make final``, copied
   * - ``care_area_decompressor_power.v``
     - The same netlist with ``VDD`` and ``VSS`` on every cell, for LVS and
       power-aware simulation
     - ``make final``, copied
   * - ``care_area_decompressor.lef``
     - Abstract with the outline, every pin, and an obstruction over the whole
       block on Metal1 to Metal5 and TopMetal1. The supply pins are the
       TopMetal1 straps.
     - ``flow/handoff_abstract.tcl`` (``write_abstract_lef
       -bloat_occupied_layers``)
   * - ``care_area_decompressor_<corner>.spef``
     - Parasitics at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``, the extraction that the sign-off run timed
     - the sign-off command (``parasitics/<corner>.spef`` of its run), copied
   * - ``care_area_decompressor_<mode>_<corner>.lib``
     - Liberty view of the block in the ``func`` or ``shift`` mode at that
       corner
     - ``flow/handoff_view.tcl`` (``write_timing_model``)
   * - ``care_area_decompressor_<mode>_<corner>.sdc``
     - Constraints of each mode at each corner, with every port budget
       written out and nothing sourced
     - ``scripts/handoff_sdc.py``, from ``constraints/``
   * - ``care_area_decompressor.scandef``
     - The scan chains in DEF ``SCANCHAINS`` syntax
     - ``scripts/scan_description.py``

Constraints
-----------

The project's constraints count each port budget from the clock arrival at
one register of the block, the one nearest the mean arrival of all its
registers at that corner. They find that register through the sign-off
command's SDC procedures, which a top on another machine does not have. The
hand-off constraints name it instead (``set_input_delay -clock clk_core
-reference_pin [get_pins {...}]``), a form that any timer reads. Because the
register nearest the mean differs from corner to corner, each mode has one
file per corner. Revision B's files also hold ``constraints/revision_b.sdc``,
which raises the hold uncertainty to 0.06 ns and sets the 0.9 ns transition
limit, and so do revision C's.

A session on the routed layout with sign-off's extraction reads the project's
constraints for each mode and corner and records the registers that they
resolved. ``scripts/handoff_sdc.py`` writes the hand-off file from the same
constraints with those registers in place of the procedure calls, and checks
that they are the ones that the sign-off run's own session resolved. A second
session then reads the hand-off file, and the worst setup and hold slack of
each of the 27 port groups (a bus or a single port) must equal the project's
within 1 ps. All three revisions pass at every mode and corner with no difference
at all (``reports/sdc_check.txt``). These sessions run in OpenROAD, as
sign-off's own do. The router's timer resolved other registers at every
corner and gave output checks less credit for the clock path that they share
with the register, which left its output slacks up to 0.13 ns below
sign-off's.

Parasitics and timing reports
-----------------------------

The SPEF files are sign-off's own extraction with the kit's rules and via
resistances, one file for each corner. Release 1.0 handed off the flow's
extraction, whose slow and fast files only scaled the capacitance, and read
setup 0.09 ns lower than sign-off at the slow corner. That extraction is no
longer handed off. The timing reports of the hand-off, one session for each
mode and corner on the hand-off DEF, SPEF and SDC, now give sign-off's worst
slacks within 1 ps in all three revisions (``reports/signoff_match.txt``):

======================  =======  ========  ========  ========  ==========
Worst slack (ns)        Mode     slow      typical   fast      Revision
======================  =======  ========  ========  ========  ==========
Setup and recovery      func     0.2486    2.0717    2.8688    A and B
Hold and removal        func     0.2143    0.1182    0.0310    A
Hold and removal        func     0.1943    0.0982    0.0241    B
Setup and recovery      shift    5.6393    6.1997    6.4930    A and B
Hold and removal        shift    0.2144    0.1182    0.0310    A
Hold and removal        shift    0.1944    0.0982    0.0241    B
Setup and recovery      func     0.0388    2.0159    2.8369    C
Hold and removal        func     0.1975    0.1000    0.0241    C
Setup and recovery      shift    5.5865    6.1702    6.4787    C
Hold and removal        shift    0.1975    0.0999    0.0241    C
======================  =======  ========  ========  ========  ==========

Revisions B and C have less hold slack because of their 60 ps of uncertainty.
Revision C's setup slack is 210 ps lower than revision B's, on the register
file's read decode that the patch copied (release 1.1's layout had 71 ps less
than revision B, on a stall counter's carry chain). Total
negative slack is 0 everywhere, and no pin is over a transition, capacitance
or fanout limit.

Layout
------

The hand-off also checks that each revision's DEF is byte for byte the one of
release 1.0 (``reports/def_sha256.txt``): sha256 ``11f2deb3ce0bfab8...`` for
revision A (route-10) and ``d4ada9eeffeb8ea2...`` for revision B (eco-02),
and the one of release 1.1.1, ``ea2bca7083a03546...``, for revision C (revc-02).
``make handoff-check-tests`` shows this check, the constraint check and the
comparison with sign-off failing on a DEF with one byte changed, a
``pix_ready`` budget moved by 0.1 ns, budgets counted from another register,
and a timing report 2 ps off sign-off.

Reports
=======

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Report
     - Content
     - Made by
   * - ``reports/timing_<mode>_<corner>.txt``
     - Worst and total setup and hold slack, transition, capacitance and
       fanout violators, and the five worst paths of each group, with the
       hand-off SDC and SPEF. One session for each mode and corner.
     - ``flow/handoff_timing.tcl``
   * - ``reports/signoff_match.txt``
     - The worst slacks of those reports against the sign-off run's
     - ``scripts/handoff_signoff_match.py``
   * - ``reports/sdc_check.txt``
     - Worst slack of every port group with the hand-off SDC against the
       project's
     - ``flow/handoff_port_slack.tcl``, ``scripts/port_slack_compare.py``
   * - ``reports/def_sha256.txt``
     - The DEF against release 1.0's
     - ``scripts/handoff_def_check.py``
   * - ``reports/view_check.txt``
     - Every port check of the Liberty views in a stub top against flat
       timing
     - ``flow/handoff_view_*.tcl``, ``scripts/handoff_view_check.py``
   * - ``reports/scan_chains.txt``, ``scan_check.txt``, ``scan_structure.txt``
     - The chain table, the check of the SCANDEF against the routed netlist,
       and the test structure that the top's ATPG sees
     - ``scripts/scan_description.py``, ``scan_check.py``,
       ``scan_structure.py``
   * - ``reports/clock_report.txt``, ``reports/clock/``
     - Insertion delay and skew of ``clk_core`` and the insertion delay of
       ``clk_fabric`` at every corner, the SRAM clock lead in each band, and
       the worst paths. These use the sign-off run's parasitics.
     - ``make clock-corners`` (``flow/clock_corners.tcl``)
   * - ``reports/ir.txt``
     - Static drop of VDD and VSS with the feed points named in the sign-off
       configuration, and again with the top grid at twice the pitch
     - ``flow/handoff_ir.tcl``, ``scripts/handoff_ir.py``
   * - ``reports/top_grid.txt``
     - The TopVia2 arrays that the grid generator places when the assumed top
       grid is laid over the LEF abstract
     - ``flow/handoff_top_grid.tcl``

The IR analysis runs OpenROAD's ``analyze_power_grid`` on the routed DEF.
Each instance draws the total power that the sign-off run gave it on the
workload (``power/instances.tsv`` of that run), so the current is the one
behind the sign-off power figure. No Liberty is loaded in that session,
because the analysis then adds each cell's own computed power to the power set
for it and doubles the current. The feed points are 8 um squares on the
TopMetal1 straps where the assumed TopMetal2 straps cross them, written by
``scripts/handoff_sources.py`` from the ``[power]`` table of the revision's
sign-off configuration. The router's own grid analysis gave 3.06 mV on VDD for
the same inputs, seven times the sign-off figure, so this step runs in
OpenROAD, as sign-off does.

``make handoff-excerpts`` cuts a few lines of each report into
``runs/handoff-a.rst`` and ``runs/handoff-b.rst`` (``scripts/handoff_excerpts.py``).

Building
========

``make handoff`` builds all three revisions, and ``make handoff-a``,
``make handoff-b`` or ``make handoff-c`` one of them. Revision A's views come
from ``build/final``, revision B's from ``build/revision_b/final`` and
revision C's from ``build/revision_c/final``. The views and reports also
need the revision's whole sign-off run, for its extraction, its power table,
its reading of the constraints and its slacks: ``build/signoff/revision_a``
for revision A, ``build/signoff/revision_b`` for revision B and
``build/signoff/revision_c`` for revision C (``make
signoff``). Each input is a make variable (``HANDOFF_LAYOUT_a``,
``HANDOFF_SIGNOFF_a``, ``HANDOFF_CONFIG_a``, ``HANDOFF_EXTRA_SDC_b`` and so
on), so a layout made elsewhere can be handed off too::

    make handoff-a HANDOFF_LAYOUT_a=/path/to/final/care_area_decompressor \
        HANDOFF_SIGNOFF_a=build/signoff/revision_a HANDOFF_RUN_a=route-10

With ``make -j4 handoff`` and three threads a session, revisions A and B took
8.4 minutes for release 1.0.1, and revision C alone 2.8 minutes for release
1.1 and 14.6 minutes for release 1.1.1, beside a sign-off run. The 36 OpenROAD timing sessions took about 45 s
each, most of it in reading the DEF and SPEF, the IR session three minutes a
revision, and each router session for the views a few seconds. A view is
copied again whenever the path, the layout's DEF or the sign-off run named for
it changes, so a hand-off of another layout never leaves stale copies behind.

What the top must provide
=========================

Supply grid
-----------

The block's supply pins are 8 um wide TopMetal1 straps that run vertically
over the whole block, 33 for VDD and 34 for VSS, in pairs about 64 um apart.
The IR figures assume the top's TopMetal2 grid below:

==========================  ===============================================
Item                        Assumed
==========================  ===============================================
Straps                      TopMetal2, horizontal over the whole block
Width                       10 um, VDD and VSS alike
Pitch                       100 um for each net
Place                       VDD at 25 um + k x 100 um, VSS at 75 um + k x
                            100 um above the die's lower edge
Vias                        TopVia2 at every crossing with a TopMetal1
                            strap of the same net. The 8 by 10 um overlap
                            takes 4 by 5 cuts at the kit's 1.96 um cut
                            pitch, about 0.11 ohm.
Crossings                   519 on VDD and 533 on VSS
==========================  ===============================================

Laid over the LEF abstract of route-10 by the grid generator, this grid gets
520 via arrays on VDD and 533 on VSS (``reports/top_grid.txt``). All but 35
are full 4 by 5 arrays. The last VSS strap, at 1,575 um, only partly covers
the upper ends of the TopMetal1 straps, so its 33 arrays have 4 by 3 cuts.

The static drop limit of 3% is shared between the levels. The block keeps 2%
(24 mV at 1.20 V) from its TopMetal1 pins, and the top 1% (12 mV) down to
them. The figures below tie each crossing to an ideal supply, so the TopVia2
arrays and the TopMetal2 straps are the top's share.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top grid
     - Revision A (route-10)
     - Revision B (eco-02)
   * - VDD
     - TopMetal2 every 100 um
     - 0.824 mV (0.069%)
     - 0.824 mV (0.069%)
   * - VSS
     - TopMetal2 every 100 um
     - 0.798 mV (0.067%)
     - 0.798 mV (0.067%)
   * - VDD
     - TopMetal2 every 200 um, estimate
     - 0.824 mV (0.069%)
     - 0.824 mV (0.069%)
   * - VSS
     - TopMetal2 every 200 um, estimate
     - 0.802 mV (0.067%)
     - 0.802 mV (0.067%)

All eight come from the hand-off runs of release 1.0, at the 39.1 mW of the
workload in each revision's sign-off run, whose own ir check read the same
0.82 mV on VDD. The figures at twice the pitch are an estimate from the same
analysis with every other TopMetal2 strap pair left out (260 and 268 feed
points), not a model of a real top grid. They show that the drop is set by
the TopMetal1 straps, the stacked vias down to the rails and the Metal1 rails,
not by the spacing of the feed points along the straps. A top grid at 200 um
keeps the block's drop at about 0.8 mV, far inside its 24 mV. The rail vias
are four cuts wide since route-10, to free the vertical tracks under the
straps, which doubled the drop from route-09's 0.42 mV.

Clock balance
-------------

``clk_core`` enters at the south edge and ``clk_fabric`` at the north edge.
On ``clk_core`` the insertion delay must stay at most 3.0 ns and the skew at
most 0.6 ns at every corner, and the top balances the neighbouring blocks'
trees to 3.0 ns. Because the port budgets count from the mean arrival at our
registers, the difference between that arrival and the top's 3.0 ns comes out
of the top's share of each port path. The Liberty views carry the block's
clock latency in their arcs.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion, latest sink
     - ``clk_core`` skew, all sinks
     - ``clk_fabric`` insertion
     - Revision B
     - Revision C
   * - slow_1p08V_125C
     - 2.117 ns
     - 0.496 ns
     - 2.017 ns
     - the same within 0.1 ps
     - 2.117, 0.495 and 2.017 ns
   * - typ_1p20V_25C
     - 1.346 ns
     - 0.322 ns
     - 1.269 ns
     - the same within 0.1 ps
     - 1.346, 0.322 and 1.269 ns
   * - fast_1p32V_m40C
     - 0.908 ns
     - 0.218 ns
     - 0.836 ns
     - the same within 0.1 ps
     - 0.908, 0.217 and 0.836 ns

Revision A's figures come from the hand-off run on route-10 with the
parasitics of its sign-off run, revision B's from eco-02's (``make
clock-compare`` holds them within 1 ps) and revision C's from revc-02's.
Revision C's trees are within the limits, but not every sink keeps revision
B's arrival within 5 ps: in sign-off's extraction 666, 341 and 251 sinks moved
by more at the slow, typical and fast corners, all on ``clk_core``, at most
76.9 ps (``scripts/sink_compare.py``). At the slow corner 282 of them are the
old sinks of the 45 leaves that took the new registers, up to 76.9 ps later,
because each new register loads a leaf whose ``sg13g2_buf_2`` buffer slows by
about 10 ps for it; 83 arrive up to 10.7 ps earlier, where clock wires lost
the coupling of swept or rerouted nets; and 301 arrive up to 10.2 ps later,
with coupling to new wires (``make sink-causes``). The change was routed with
every other net held and the tracks beside clock wires kept free, and of the
clock nets that kept their pins only four changed their wiring. A top that
balances its trees to revision C must use revision C's own clock report. The
skew counts the SRAM clock pins, which are tapped about 0.3 ns early at the
slow corner on purpose. The mean
register arrival of each band at the slow corner lies between 1.941 and 2.001
ns.

Port budgets
------------

The block is built for the external delays below, counted from the mean clock
arrival at its registers, with 0.0 ns as the minimum. Every port is timed with
an ``sg13g2_buf_4`` driver and a 10 fF load, and the top must not give a port
a later arrival or a weaker driver.

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 20 18

   * - Edge
     - Ports
     - Clock
     - External delay, in and out
     - Left inside the block
   * - North
     - ``s_axis_*``, ``ahb_*``
     - fabric
     - 5.0 ns
     - 4.7 ns
   * - West
     - ``offset_data``, ``offset_valid``, ``offset_ready``
     - core
     - 2.8 ns
     - 3.99 ns
   * - East
     - ``pix_data``, ``pix_valid``, ``pix_last``, ``pix_ready``
     - core
     - 2.5 ns
     - 4.29 ns
   * - South
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - core
     - 1.75 ns
     - 25% of the period is the top's
   * - South
     - ``scan_in[7]``, ``scan_out[7]``
     - fabric
     - 2.5 ns
     - 25% of the period is the top's
   * - South
     - ``scan_en``, ``test_mode``
     - both
     - 1.75 ns (core), 2.5 ns (fabric)
     - 25% of the period is the top's
   * - North, south
     - ``rst_fabric_n``, ``rst_core_n``
     - none
     - Asserted asynchronously. Inside the block the reset trees are bounded
       to 7.0 ns.
     -

In shift mode both clocks run at 40 ns and every port has 10.0 ns (25%) on
its own clock. ``pix_ready`` is the one input that is not registered at the
edge, so its 4.29 ns inside the block are a path to the output registers of
all four lanes.


Timing views
============

Each revision comes with one Liberty view of the block for each mode and
corner, six in all. The router's timing model writer makes each one from the
hand-off DEF, SPEF and SDC of that mode and corner, in a session that loads
only that corner's Liberty, because with several corners loaded the fast view
takes the slow corner's clock-to-output times and hides hold misses at the
top. The SDC is read without its ``set_driving_cell`` lines. Every view names
its cell ``care_area_decompressor``, as the LEF and the netlist do, and its
library ``care_area_decompressor_<mode>_<corner>``. The top reads the ``func``
views in its functional sessions and the ``shift`` views in its shift
sessions, never both in one session.

What a view carries
-------------------

The slow functional view of revision A was written again with one part of
its SDC changed at a time, and the views were compared arc by arc (``make
handoff-view-contents``).

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Part of the block's timing
     - In the view
     - At the top
   * - Clock insertion
     - Clock-to-output arcs run from the block's clock pin through its tree.
       Setup and hold arcs count from the clock pin with the tree taken off.
     - The top sets no latency for the block.
   * - 5% OCV derates
     - In all 264 setup and hold arcs, the minimum period and the pulse
       width, but not in the 604 clock-to-output arcs
     - The top keeps its cell and net delay derates, which then derate the
       clock-to-output arcs as flat timing does, and sets no check derate.
   * - Port budgets, drivers, clock uncertainty
     - None in the arcs. Budgets moved by over 1 ns and drivers on every
       input gave the same view byte for byte. The uncertainty changes only
       the minimum period.
     - The top's own
   * - Case analysis
     - The mode's, so ``scan_en`` and ``test_mode`` have no arcs
     - The top holds ``scan_en`` and ``test_mode`` as the mode does.
   * - Path exceptions
     - Those from ports hold, so the raw resets have no removal arc in the
       functional view. Exceptions to inner pins (the crossings) are left
       out, which moves no port check outside the tolerance below.
     - See the raw resets below.

Without the top's delay derates the outputs of the slow functional view came
out 111 to 195 ps optimistic, and ``make handoff-view-tests`` keeps that top
as a failing case.

How the views are checked
-------------------------

A stub top (``care_area_decompressor_stub``, written from the LEF's pins by
``scripts/handoff_view_top.py``) ties every block pin to a top port of the
same name. The top session reads the technology LEF, the block's LEF, the
kit's cell Liberty of the corner, the view and the stub, and times every
port. Its SDC is the flat constraints with each port budget turned into a
number against the clock port: an input's late budget adds the late clock
arrival at the budget's reference register, and its early budget the early
one, and an output's budgets take them off the other way round. The flat
session times the same ports on the hand-off DEF with sign-off's extraction
and the hand-off SDC. Both sessions run in the router.

``scripts/handoff_view_check.py`` compares the two slacks of every port bit
and check, 902 per mode and corner. A view's slack must be within 10 ps of
flat timing. A view gives each arc as a table over slew and load, so some
interpolation error remains, and 10 ps is a quarter of revision A's 40 ps
hold uncertainty. A share of the arc, such as 2%, would allow from 6 ps on
the shortest arcs to over 90 ps on the 4.7 ns ones, while an error costs the
top the same margin whatever the arc's length. The check fails on a
difference outside the tolerance without a listed cause, on a port or check
that is timed on one side only, and on a missing table.
``make handoff-view-tests`` shows it failing on an arc moved by 50 ps, a pin
with its arcs dropped, the slow view timed at the fast corner, a top without
derates and a missing table.

Results
-------

Every one of the 5,412 port checks of each revision passed
(``reports/view_check.txt``, runs route-10, eco-02 and revc-02). The table gives the
view's slack minus the flat slack, with the raw resets left out and each
output's common-path credit (below) taken off.

========  =====  ================  ======================  ======================
Revision  Mode   Corner            Difference (ps)         Output credit (ps)
========  =====  ================  ======================  ======================
A         both   slow_1p08V_125C   -7.3 to +4.2            57.0 to 141.8
A         both   typ_1p20V_25C     -5.4 to +3.3            35.9 to 102.8
A         both   fast_1p32V_m40C   -3.9 to +2.6            24.4 to 50.4
B         both   slow_1p08V_125C   -7.5 to +4.2            57.0 to 141.8
B         both   typ_1p20V_25C     -5.7 to +3.4            35.9 to 102.8
B         both   fast_1p32V_m40C   -4.1 to +2.6            24.4 to 50.4
C         both   slow_1p08V_125C   -7.5 to +4.2            57.0 to 188.1
C         both   typ_1p20V_25C     -5.6 to +3.4            35.9 to 102.8
C         both   fast_1p32V_m40C   -5.7 to +2.7            24.4 to 68.8
========  =====  ================  ======================  ======================

``pix_ready`` is the one input that is not registered at the edge. It reaches
36 endpoints, all in ``u_pixel_pipeline.u_output_stage``: the credit and beat
counters, the enables of the eight output and skid clock gates, ``pix_valid``,
``pix_last`` and the stage's control flops. Its setup slack in revision A, 0.675 ns at the
slow corner to ``flushing``, is the block's worst port slack, and the view
gives it within 3.4 ps.

Checks outside the tolerance
----------------------------

Outputs, ``scan_out`` included, read 22 to 146 ps worse in the view in every
mode and corner in revisions A and B, and up to 194 ps in revision C, whose
slow-corner budgets count from another register. The flat budget counts from the clock pin of a register
inside the block, and the output's own register shares the clock tree with it
down to where the branches split, so flat timing takes that shared part off
as clock reconvergence pessimism. At the top the budget counts from the clock
port and nothing is shared. With each output's credit added back, every
output is within 7.5 ps. The view is on the safe side here.

The raw resets ``rst_core_n`` and ``rst_fabric_n`` read 0.69 to 1.73 ns
better in the functional views. Flat timing bounds them by
``set_max_delay 7.0 -ignore_clock_latency`` to the reset synchronizers. The
view cannot hold such a bound, so it gives a recovery arc against the clock
pin with the capture register's clock latency already taken off, and the
top's bound then ignores the clock (the latency was 1.76 ns at the slow
corner and 0.71 ns at the fast one). No script of the view can mend this, so
the top must not take these slacks from the view. The block's own part of the
bound uses at most 1.50 ns at slow, so a top that bounds the path from its
reset source to the block's pin by 5.49 ns (the smaller flat slack, at
``rst_fabric_n``) keeps the 7.0 ns in total.

Neither side times ``scan_en`` and ``test_mode``, which each mode holds, the
removal at the raw resets in the functional mode, which a false path takes
off, and the inputs that no register reads (``offset_data[10:0]``,
``ahb_htrans[0]`` and ``ahb_hwdata[30:28]``).

The shift views
---------------

The top needs the shift views for its shift timing. In shift mode
``test_mode`` passes the raw resets past the synchronizers to the registers
of both domains. The shift view therefore has recovery arcs for them (4.67 ns
for ``rst_core_n`` against ``clk_core`` at slow, where the functional view has
-0.34 ns for the synchronizer alone) and removal arcs, which the functional
view lacks. These eight arcs are the only ones that differ between the two
views of a corner. The kit's scan flops check their scan input whatever
``scan_en`` is, so the scan ports have the same arcs in both views.

Scan
====

The block has 9,524 scan flops (``sg13g2_sdfrbpq_1`` and ``_2``) in eight
chains, from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the south edge. Chains
0 to 6 are on ``clk_core`` and chain 7 on ``clk_fabric``. Every flop takes data
on the rising edge, and no chain inverts or crosses a clock domain, so there
are no lockup latches. The chains were stitched by location after the first
global placement. Neither the repair buffers of the routed layout nor
revision B's ECO changed their order, so revisions A and B have the same
chains, flop for flop. Revision C's ECO puts each of its 68 new registers into
the nearest ``clk_core`` chain just ahead of the nearest chain flop, so chains
0 to 5 grow by 8 to 16 flops. Its 38 spare flops stay off the chains.

``care_area_decompressor.scandef`` gives each chain from ``START PIN
scan_in[i]`` through its flops, each as ``( IN SCD ) ( OUT Q )``, to ``STOP PIN
scan_out[i]``. Every flop is ``ORDERED``, and the ``PARTITION`` names the clock
and edge. ``reports/scan_chains.txt`` has one row per chain:

=====  ==============  ===============  ==============  =============  ==========
Chain  Scan in         Scan out         Clock           Length, A, B   Length, C
=====  ==============  ===============  ==============  =============  ==========
0      ``scan_in[0]``  ``scan_out[0]``  ``clk_core``    1,218          1,226
1      ``scan_in[1]``  ``scan_out[1]``  ``clk_core``    1,218          1,229
2      ``scan_in[2]``  ``scan_out[2]``  ``clk_core``    1,218          1,228
3      ``scan_in[3]``  ``scan_out[3]``  ``clk_core``    1,218          1,227
4      ``scan_in[4]``  ``scan_out[4]``  ``clk_core``    1,218          1,234
5      ``scan_in[5]``  ``scan_out[5]``  ``clk_core``    1,218          1,232
6      ``scan_in[6]``  ``scan_out[6]``  ``clk_core``    1,212          1,212
7      ``scan_in[7]``  ``scan_out[7]``  ``clk_fabric``  1,004          1,004
=====  ==============  ===============  ==============  =============  ==========

Shift and capture
-----------------

.. list-table::
   :header-rows: 1
   :widths: 26 22 30 22

   * - Input
     - Shift
     - Capture
     - Functional operation
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``rst_core_n``, ``rst_fabric_n``
     - 1
     - 1, or pulsed low to test the reset paths
     - from the system
   * - ``clk_core``, ``clk_fabric``
     - both at 25 MHz (40 ns) from the tester
     - one of the two in each capture cycle
     - 143 MHz and 100 MHz

In shift each flop takes its scan input ``SCD`` on the rising edge of its
chain's clock. Every scan port has 10.0 ns (25% of the period) outside the
block on its own clock. A load takes 1,218 cycles in revisions A and B,
48.72 us at 25 MHz, and 1,234 cycles (49.36 us) in revision C; chain 7 needs
214 leading fill bits (230 in revision C) when it shifts beside the others. Both
clocks can be pulsed together during shift.

``test_mode`` drives only the select pins of four multiplexers, one in each
reset synchronizer. With ``test_mode`` at 1 they pass the reset ports
straight to the flops, so the asynchronous clears come from the tester: 1,864
flops clear from ``rst_core_n``, 45 from ``rst_fabric_n``, 279 from either,
and 7,336 have their clear tied high. Both reset ports must be held high
during shift. A reset in test mode clears those 2,188 flops, since no flop has
a preset, and leaves the others as they were.

``test_mode`` does not reach the clock gates. Each of the 307 gates is an
``sg13g2_slgcp_1`` whose test pin ``SCE`` comes from ``scan_en``, so every gate
is open during shift. During capture a gate passes its clock only where its
functional enable ``GATE`` is 1, and the ATPG model must treat these cells as
clock gates.

What the top's ATPG must know
-----------------------------

No ATPG tool is installed on the machine that builds this hand-off, so no
ATPG run was made, and this note gives no pattern count, fault coverage or capture
test time. The figures below are structural counts from
``reports/scan_structure.txt``, which agrees line for line between route-10
and eco-02.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - In the routed netlist
   * - Non-scan cells
     - None among the flops: all 9,524 are on the chains, the 77 two-flop data
       synchronizers and the 4 reset synchronizers included. The only latches
       are those inside the clock gates.
   * - Clock gates
     - 307 ``sg13g2_slgcp_1`` with ``SCE`` on ``scan_en``. 305 on ``clk_core``
       gate 5,848 of its 8,520 flops, and 2 on ``clk_fabric`` gate 95 of its
       1,004 flops.
   * - Crossings
     - 147 flops capture data from the other domain: the synchronizers'
       first stages, the register file's 40 copies of the AHB request and
       the AHB slave's 32 read-data flops. A capture cycle must pulse only one
       clock, or mask these flops.
   * - SRAM macros
     - 8 ``RM_IHPSG13_1P_256x32_c2_bm_bist`` on ``clk_core`` and 4
       ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (writes on ``clk_fabric``, reads on
       ``clk_core``), not gated.

The SRAMs have no test view: the kit gives Liberty, LEF, GDS, CDL, a
behavioural model and a datasheet, but no ATPG memory model. There is no
bypass or shadow logic around them, and their BIST inputs are tied inactive
inside the block. To the ATPG run they are black boxes. The 256 read-data bits
that logic reads feed the data inputs of 256 ``clk_core`` flops, which capture
X in every pattern and must be masked. No clock-gate enable or output port
depends on read data. 1,098 of the 45,823 combinational cells drive nothing
but SRAM inputs, so their faults cannot be detected while the macros are
black boxes. The macros' enables are not held during shift, so their contents
are unknown after it.

How the description is checked
------------------------------

The order in the SCANDEF comes from the netlist that the stitching step
wrote, and its chain lengths and clocks must agree with that step's log.
``scripts/scan_check.py`` then walks each chain of the revision's routed
netlist, which has repair and hold buffers that the stitched netlist lacks,
from the scan input through buffers and inverters to each flop's ``SCD`` and
from its ``Q`` onward, and stops at the first difference with the file,
naming the chain and position. Every scan flop must be in exactly one chain,
and every name a component of the routed DEF. OpenROAD's DEF reader also
reads the chains inside a copy of the routed DEF. Both revisions pass
(``reports/scan_check.txt``). ``make handoff-scan-tests`` shows the checks
failing on two flops swapped, a chain cut short, a renamed flop, a scan input
tied low in the netlist, a stitching log with one flop too many, and a
netlist with ``test_mode`` tied low.

Spare cells
===========

Revisions A and B have no spare cells. A fix after tapeout therefore cannot be
made in the metal layers alone on those bases, and needs new masks for the
base layers too.

Revision C has 589 spare cells in 19 clusters, listed one by one with their
places in ``reports/spares.txt``. Each cluster holds 4 NAND2, 4 NOR2, 4
inverters, 3 buffers, 2 AND2, 2 OAI21, 1 AOI21, 2 MUX2 and 2 scan flops
(``sg13g2_sdfrbpq_1``), with 7 tie cells that hold every input low, the
flops' clock pins included. Outputs are open, and every spare cell is
dont_touch and named ``spare_<cluster>_<cell>_<n>``. The clusters sit at each
lane's expander, output stage, run editor and row decoder, at the register
file, at the remap table and at the stream steering:

===========  ================  ================
Cluster      x (um)            y (um)
===========  ================  ================
expander_k   765 to 1,079      272 to 1,429
output_k     1,639 to 1,910    302 to 1,425
editor_k     228 to 364        480 to 1,077
decoder_k    1,169 to 1,637    204 to 1,402
registers    234 to 272        824 to 847
remap        133 to 173        783 to 809
steering     299 to 336        1,006 to 1,036
===========  ================  ================

A later fix uses them by cutting a tie net and routing new metal to their
pins. The spare flops need a clock from a nearby ``clk_core`` leaf, which has
room for at most eight sinks.

Revision C1
===========

Revision C1 is revision C with stall counters that clear on read. A read of
``STALL_COUNT_k`` leaves in the counter only the stall of the read's own
cycle, as a write does, so software that polls the counters loses no stall
between two reads (*Care-area decompressor: interface*, "Stall counters").
It is a metal-only change on revision C's routed database, so revision C's
base-layer masks serve it. No cell was added, moved or resized. Nine of
revision C's spare cells were wired in, and 35 nets changed their wiring.
Outline, pins, pin order, macros and clock tree are revision C's, and the top
places revision C1 where it places revision C.

``make handoff`` also writes ``build/handoff/c1``, from
``build/revision_c1/final`` and the sign-off run in
``build/signoff/revision_c1`` (run revc1-01, release 1.2, DEF sha256
``ed48aef0f5ab4bcf...``), and ``make handoff-c1`` writes it alone. The views
are revision C's set, made and checked in the same way, with
``constraints/revision_b.sdc`` in every SDC file. Two reports are added:

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Report
     - Content
     - Made by
   * - ``reports/spares.txt``
     - Revision C's 589 spare cells, each marked used, left or tie, counted
       by cluster and kind and listed one by one with its place and, for a
       used cell, the net of each pin
     - ``scripts/spare_list.py --changes``
   * - ``reports/mask_list.txt``
     - The layers of the GDS that differ from revision C's, with the XOR
       area of each
     - ``make c1-mask-list`` (``scripts/mask_list.py``), copied

The spare list reads the hand-off DEF. A spare with a pin on a net that no
tie cell drives counts as used, and the list fails where those pins differ
from the patch's change list (``build/revision_c1/patch/changes.tsv``). Nine
of the 456 spare gates and flops are used, in the expander clusters of the
four lanes and in ``editor_2``. The 447 left include all 38 spare flops and
34 of the 38 MUX2. The mask list names Metal1 to Metal5 and Via1 to Via4 and
no base layer. It is copied only when it passed and is newer than the GDS.
``make handoff-c1-tests`` shows the spare list failing on a change list that
lacks one used spare, and the copy failing on a failed and on a stale mask
list.

=============================  ===========================  ===========================
Hand-off figure                Revision C (revc-02)         Revision C1 (revc1-01)
=============================  ===========================  ===========================
Setup, func, slow              0.0388 ns                    0.0386 ns
Hold, func, fast               0.0241 ns                    0.0241 ns
Setup, shift, slow             5.5865 ns                    5.5866 ns
``clk_core`` insertion         2.117 / 1.346 / 0.908 ns     the same
``clk_core`` skew              0.495 / 0.322 / 0.217 ns     the same
Static IR drop on VDD          0.825 mV at 39.50 mW         0.825 mV at 39.60 mW
View port checks               5,412, none failed           5,412, none failed
=============================  ===========================  ===========================

The scan chains are revision C's, flop for flop, and the SCANDEF is taken
from revision C's chain order. The scan checks keep the nine used spares in
the netlist. One buffer, ``load_slew30736``, lost both its loads to the
change and now drives nothing, so the structure report counts one unobserved
cell outside the SRAM inputs, whose faults the top's ATPG cannot detect
(run record *Hand-off reports of revision C1*).
Revision D
==========

Revision D is revision C1's function at a 6.25-ns core clock, laid out
afresh (runs revd-01 and revd-02, release 1.3, DEF sha256
``341e2fa21855a8cd...``). Its ports, pin shapes, pin order and outline are
revision A's, and its LEF's pins equal revision A's, so the top places it in
the same spot. Everything inside differs: placement, clock tree, hold and
repair buffers, and 589 spare cells of its own in revision C's 19 clusters.
The top must therefore take revision D's own views and clock figures, not
revision C1's.

``make handoff-d`` writes ``build/handoff/d`` from
``build/revision_d/eco/final`` and the sign-off run in
``build/signoff/revision_d``. Each mode's SDC reads
``constraints/revision_d.sdc`` first, so the standalone SDC files carry 6.25
ns for ``clk_core``, 1.5625 ns for the core scan ports in functional mode and
6.25 ns for the crossing and raw-reset bounds, with ``revision_b.sdc``'s limits
after them. Besides revision C's set of reports, the folder has
``reports/spares.txt`` and ``reports/view_constraints.txt``, which checks that
every functional Liberty view and its SDC carry sign-off's clock periods and
constraints. The raw resets use at most 1.42 ns of their 6.25-ns bound inside
the block, so the top bounds its part by 4.82 ns (*Care-area decompressor:
integration notes*, "Revision D").

Revision E
==========

Revision E is revision C1's function and clocks in a smaller outline for a
second chip, laid out afresh (runs reve-01 and reve-02, release 1.4, DEF
sha256 ``14b80894826dd78c...``). Its die is 2,032.80 x 1,368.36 um, its 453
pins keep their edges but not their places, and its macros, grid, placement,
clock tree and 589 spare cells in revision C's 19 clusters are its own. The
top takes its own LEF, views and clock figures.

``make handoff-e`` writes ``build/handoff/e`` from
``build/revision_e/eco/final`` and the sign-off run in
``build/signoff/revision_e``. The SDC files are revision C1's constraints at
7.0 ns with ``revision_b.sdc``'s limits after them. Besides revision C's set of
reports, the folder has ``reports/spares.txt``. The top's part of the raw
resets' bound is given in *Care-area decompressor: integration notes*,
"Revision E". On reve-02 every report passed except the view check, which
misses on ``scan_in[5]`` (see Known limitations): the DEF is the released
layout, the hand-off timing equals sign-off's within 1 ps at every mode and
corner, the port groups equal the project constraints' (0.0 ps), the clock
report passed at three corners, the static drop is 0.128% / 0.151% with the
assumed grid and 0.129% / 0.153% with TopMetal2 at twice the pitch
(estimate), and the scan description checks 9,592 flops on 8 chains.


Steppings B1, C2, D1 and E1
===========================

Each stepping takes its start's place and keeps its outline, pins, pin
order, macros, grid and clock tree, with four new flops on the clocks (in B1
each pair behind a tap and a buffer of its own). B1 adds 17 cells to
revision B, and C2, D1 and E1 change only the metal layers of C1, D and E,
with 12 of revision C's spare cells each, so their starts' base-layer masks
serve them. The top takes the start's LEF and balances to the stepping's
own clock report, because the new flops move some of the start's sinks
(*Care-area decompressor: integration notes*, "Steppings B1, C2, D1 and E1").

``make handoff-b1``, ``handoff-c2``, ``handoff-d1`` and ``handoff-e1`` write
``build/handoff/b1`` and the others from ``build/revision_X/final`` and the
sign-off runs in ``build/signoff/revision_X`` (runs revb1-01, revc2-01,
revd1-01 and reve1-01). The views and reports are the start's set, made and
checked the same way, with D's 6.25 ns constraints in D1's SDC files. The
metal-only steppings also have ``reports/spares.txt``, which lists every
spare in use with its start's (21 in C2, 12 in D1 and E1), and the mask
list of the layout's own checks.

The hand-off of B1, C2 and D1 passed with every report, and their folders
hold ``SHA256SUMS``. C2's passed once its own checks had run again on the
final layout, since their mask list had been written on an earlier route.
E1's misses its view check on ``scan_in[5]`` as revision E's does, by the
same 11 to 16 ps, since E1 keeps E's pins and that net (see Known
limitations). The failing cases of the steppings' spare and mask lists and
of the unchained spare flops (``make handoff-steppings-tests``) failed on
their bad inputs.

Known limitations
=================

* The functional views cannot hold the raw resets' 7.0 ns bound, so the top
  must bound those paths itself, as given under "Timing views".
* Revision C's clock sinks do not all keep revision B's arrivals within 5 ps
  (666 at the slow corner, at most 76.9 ps), as given under "Clock balance".
  Its own clock report is the one to balance to. That check of the project's
  own fails, so revision C is not signed off; the miss stands in
  ``signoff/pending`` with its figure and cause.
* Revision E's and stepping E1's Liberty views miss the view check on one
  port, ``scan_in[5]``:
  12 of 5,412 port checks (setup and hold, both modes, three corners) read 11
  to 16 ps off flat timing, against a 10 ps tolerance, with no listed cause,
  so ``make handoff-e`` stops with that failure and writes no
  ``SHA256SUMS``. The pin lies under band 0's code buffer, so its net runs
  round the macro to its input buffer above the macro row (130 fF on the
  slow corner's extraction). The view reads later capture for setup and hold
  alike, so its hold slack is up to 14 ps optimistic on a port with 1.13 ns
  of hold slack. The cause was not proved, and no cause was added to the
  list. Trial T8 of reve-01, with the south pins under the west column, put
  the buffer at its pin but overflowed at global route, so the layout was not
  changed. The cause of the long net is the pin script
  (``flow/interface_pins.tcl``): it spreads 13 south pins, ``scan_in[5]``
  among them, along the stretch of the south edge under band 0's code buffer,
  which abuts that edge, so each of them runs round the macro. A base-layer
  stepping of revision E could move those pins to the stretch under the west
  column and the central channel, within reach of their logic.
* Revision F fixes ``scan_in[5]`` by fixing each south pin's first cell
  over its pin, and its views pass the view check on every port (revf-02).
* Revision F's views are not E's: 2,115 of 5,268 port arcs differ by more
  than 0.1 ns, and ``rst_core_n`` takes 1.32 ns inside F against E's
  1.19 ns (revf-02, ``make revision-f-arc-compare``). A top closed on E's
  views is timed again on F's.
* The outputs of the views are up to 146 ps (revisions A and B) and 194 ps
  (revision C) more pessimistic than flat timing,
  because the top shares no clock path with the block's reference register.

What was not checked
====================

* No ATPG run and no SRAM test were made, as said under "Scan". The capture
  mode has no constraint mode of its own. Its data paths are those of the
  functional mode, timed at 7 and 10 ns with ``test_mode`` at 0, and its reset
  paths those of the shift mode. Revision B's netlist was checked
  structurally but not shift-simulated. Revision C's was shift-simulated
  through all eight chains with no wrong bit (``make revision-c-checks``).
* The views and the SCANDEF were read by the router and OpenROAD only, not by
  the top's own tools. The view check's flat session runs in the router,
  whose output slacks with the reference pins read up to 0.13 ns below
  sign-off's, as said under "Constraints". The view is compared with the same
  timer, so this moves both sides alike.
* The view tolerance was measured with the SDC's own drivers and 10 fF loads
  only. The reset cause accepts any difference from 0.5 to 2.5 ns, so an
  error within that range on those four arcs would not be seen.
* The LEF abstract is tried only with the top's supply grid, not in a
  top-level signal route. Its antenna figures are written by the abstract
  command and are not checked against the GDS.
* The GDS and netlists are copies of the flow's outputs. DRC, LVS and
  equivalence are the sign-off command's.
* The IR figures are static, at the typical corner and the workload's power,
  without current density and without the resistance of the TopVia2 arrays
  and TopMetal2 straps. The figures at twice the pitch are an estimate.
* The clock trees of the two revisions are compared by ``make clock-compare``,
  not by the hand-off itself.
