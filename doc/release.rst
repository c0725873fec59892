=======================================
Care-area decompressor: release notes
=======================================

Release 1.1.1
=============

Release 1.1.1 hands off a new layout of revision C (run revc-02); revisions A
and B are release 1.0's layouts, unchanged. The patch, the spare cells and the
function are release 1.1's. What changed is how the change is placed and
routed, so that revision B's clock tree keeps its timing:

* New and resized cells are kept off the sites under clock wires, and a signal
  net whose Metal1 lies over a placed cell is routed again.
* The change is routed on a copy of the layout in which every other net is
  fixed metal, with the two tracks beside each clock wire kept free on Metal2
  to Metal5. Signal nets that stand in the way are released, except those
  beside clock metal; one more route of the whole layout mends the last
  violations, with the same keep-outs, and changed 4 clock nets. The wiring of
  every other clock net that kept its pins is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C, release 1.1.1
     - Release 1.1
   * - Setup slack, slow corner, func / shift
     - +0.039 / +5.587 ns
     - +0.177 / +5.611 ns
   * - Hold slack, fast corner, 60 ps uncertainty
     - +0.024 ns
     - +0.026 ns
   * - Instances added or moved by the change, spare cells apart
     - 1,399 of 58,735 (2.38%)
     - 1,336 (2.27%)
   * - Added with the spares / removed / resized / moved (sign-off frozen)
     - 1,938 / 659 / 106 / 50
     - 1,912 / 659 / 37 / 13
   * - Nets routed again (sign-off frozen)
     - 4,352
     - 4,522
   * - Sinks of revision B more than 5 ps off, slow / typical / fast
     - 666 / 341 / 251 (at most 76.9 ps)
     - 9,743 in all (at most 74.5 ps)
   * - clk_core insertion / skew, slow corner
     - 2.117 / 0.495 ns
     - 2.120 / 0.493 ns
   * - IR drop, VDD, at 39.5 mW
     - 0.83 mV (0.069%)
     - 0.83 mV (0.069%)

The figures come from one ``make -j3 signoff SIGNOFF_C_ARGS=--record`` on a
clean checkout of commit 3d50b7d, which rebuilt all three layouts bit for bit
(revision C's DEF sha256 ``ea2bca7083a03546...``) and gave SIGNOFF PASS on the
three configurations (``runs/release-1.1.1.rst``). Frozen ports, pins, pin
order, outline and clock tree pass with only the new registers and spare flops
excepted; the netlist is proved equal to the synthesis with the counters; the
mutants (86.7%) and coverage are release 1.1's, from the same RTL. ``signoff
run --release`` then passed on revision C's configuration of the same build
(SIGNOFF PASS, 31 checks, ``record`` comparing 51 figures); in that mode the
command leaves out the kit's extra DRC rules and says so, and the whole run
ran them. ``make handoff-c`` passed on that build.

Still open: 282 of the slow corner's 666 sinks are on the 45 clock leaves that
take the new registers, whose ``sg13g2_buf_2`` buffers slow by about 10 ps
for each new sink; the others move by at most 10.7 ps with coupling that the
change adds or takes away. ``make sink-compare`` fails, so revision C is not
signed off: the miss stands in ``signoff/pending`` (row ``sink-compare``)
with its figure and cause, and ``runs/revc-02.rst`` ("Accounts of the moved
sinks") shows why the counters' leaves can't meet it and where along the tree
the other sinks moved. The items of the README's open list stand.

Release 1.1
===========

Release 1.1 adds revision C for the C stepping. It is revision B with a stall
counter for each lane, ``STALL_COUNT_k`` at 0x040 + 4k: read only, cleared by
a write, saturating at 0xFFFF, counting the ``clk_core`` cycles in which the
lane's expander holds a group with more run starts than it resolves in a
cycle (*Care-area decompressor: interface*). One RTL serves all three
revisions: the define ``STALL_COUNTERS``, on only in ``design_c.json``, adds
the counters, and revisions A and B still synthesize and lay out bit for bit
as in release 1.0.

Revision C is made by a functional ECO on revision B's routed database (run
revc-01). The cones of the 68 new registers and of the 32 registers whose
function changes are copied from the synthesis with the counters, reusing
each routed net that a solver proves equal, and the 659 gates that then drive
nothing are swept. The new registers join existing ungated ``clk_core``
leaves and the nearest scan chains; no clock cell is added, moved or resized.
The base also gets 589 spare cells in 19 clusters, listed in the hand-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C
   * - Setup slack, slow corner, func / shift
     - +0.177 / +5.611 ns
   * - Hold slack, fast corner, 60 ps uncertainty
     - +0.026 ns
   * - Instances added or moved by the change
     - 1,336 of 58,735 (2.27%), spare cells apart; 1,912 added with the
       spares, 659 removed, 37 resized, 13 moved
   * - Nets routed again
     - 4,522 (sign-off's frozen figures)
   * - Netlist
     - proved equal to the synthesis with the counters (equivalence check, registers
       paired); sign-off equiv and rtl passed
   * - Frozen ports, pins, pin order, outline and clock tree
     - 6 of 6, the new registers and spare flops excepted
   * - clk_core insertion / skew, slow corner
     - 2.120 / 0.493 ns
   * - IR drop, VDD, at 39.5 mW
     - 0.83 mV (0.069%)
   * - Mutants, coverage
     - 86.7% (26 of 30), control 100%; 98.66% of lines, 98.48% of branches

The figures come from the sign-off run of revision C at commit 2df9927 with
``--record``. One ``make -j3 signoff`` from a clean checkout of commit 14b55e2
rebuilt all three layouts bit for bit and gave SIGNOFF PASS on the three
configurations, and revision B's clocks equalled revision A's within 1 ps
(``runs/release-1.1.rst``). ``signoff run --release`` then passed on revision C's configuration of the
same checkout (SIGNOFF PASS, 31 checks); in that mode the command leaves out
the kit's extra DRC rules and says so, and the whole run above ran them.

Still open: revision C's clock sinks do not keep revision B's arrivals within
5 ps (the own check ``make sink-compare`` fails), and the items of the
README's open list.

Release 1.0.1
=============

Release 1.0.1 hands off the same two layouts as release 1.0 with views that a
top can read on its own. Revision A's DEF is still route-10's (sha256
``11f2deb3ce0bfab8...``) and revision B's still eco-02's
(``d4ada9eeffeb8ea2...``), and ``make handoff`` checks both hashes, so the
sign-off figures of release 1.0 stand. A clean checkout of commit d121436
rebuilt both layouts bit for bit, gave SIGNOFF PASS on both configurations and
wrote the hand-off (``runs/release-1.0.1.rst``).

What changed in the hand-off (described in *Care-area decompressor:
hand-off*):

* The SDC of each mode is written per corner with every port budget counted
  from a named register clock pin, and sources nothing. Its worst slack of
  every port group equals the project's constraints within 1 ps at every
  mode and corner (0.0 ps in both revisions), and its reference pins are the
  ones that the sign-off run resolved.
* The SPEF of each corner is the extraction that sign-off timed, in place of
  the flow's scaled one. The hand-off timing reports give sign-off's worst
  slacks within 1 ps at every corner.
* Liberty views of the functional and the shift mode at every corner, each
  written in a session of its own and checked in a stub top against flat
  timing of the block: every port check within 10 ps, or within it once the
  flat path's common clock credit is added back, or with a listed cause (the
  raw resets' bounds in the functional mode).
* A SCANDEF and a chain table of each revision, checked step by step against
  the routed netlist, with the shift protocol and what the top's ATPG must
  know in the hand-off note.
* The hand-off note lists among the known limitations that neither revision
  has spare cells, so a fix after tapeout cannot be made in the metal layers
  alone on these bases.

Still open: no ATPG run (no ATPG tool is installed), the views and the
SCANDEF were read only by OpenROAD and the router, and the items of the
README's open list. The RTL of this release already holds revision C's stall
counters behind a define that revisions A and B leave off, and revision C's
ECO flow is in the repository, but revision C is not part of this release.

Release 1.0
===========


Release 1.0 of ``care_area_decompressor`` delivers the block in two
revisions for the two steppings of the pixel-processing ASIC. Revision A is
the base layout (run route-10). Revision B is an ECO on revision A's routed
database for the B stepping, which raises the hold uncertainty to 60 ps and
holds every net to a 0.9 ns transition (run eco-02). Both have the same RTL,
outline, pins, macros and clock tree, and revision B's netlist is proved equal
to revision A's. The figures of this release come from commit c4ebd9c.

Deliverables
------------

Every deliverable is rebuilt from a checkout by make. Nothing that make
writes is committed, except the pictures in ``doc/images`` and the excerpts
in ``runs/``, which say what made them.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Deliverable
     - Where it is
     - Made by
   * - RTL, one module per file, with wrappers for SRAMs, clock gates and
       synchronizers
     - ``rtl/``
     - hand-written, frozen since commit 4e06a99
   * - Testbench, reference model and test inputs
     - ``tb/``, ``model/``, ``tests/cases/``
     - ``make cases`` writes the inputs from ``tests/make_cases.py``
   * - Constraints by mode, and revision B's additions
     - ``constraints/func.sdc``, ``constraints/shift.sdc``,
       ``constraints/revision_b.sdc``
     - hand-written
   * - Synthesis, floorplan, scan, placement, clock tree and routing scripts
     - ``flow/``, ``tools/``
     - ``make layout``
   * - Revision B's ECO
     - ``eco/``
     - ``make revision-b``, on revision A's routed database
   * - Sign-off configurations and recorded figures
     - ``signoff/``, ``runs/signoff.csv``
     - ``make signoff`` (``SIGNOFF_ARGS=--record`` for the figures)
   * - Routed database, DEF, GDS, netlists, SPEF per corner, SDC per mode
       (per mode and corner since 1.0.1), LEF abstract, Liberty per corner
       (per mode and corner since 1.0.1), SCANDEF (since 1.0.1), and the
       timing, clock and IR reports,
       for each revision
     - ``build/handoff/a``, ``build/handoff/b``
     - ``make handoff`` (``flow/handoff.mk``), described in the hand-off note
   * - Excerpts of the hand-off reports
     - ``runs/handoff-a.rst``, ``runs/handoff-b.rst``
     - ``make handoff-excerpts``
   * - Specification, plan, review, integration and hand-off notes
     - ``doc/``
     - hand-written

Sign-off
--------

One ``make signoff`` from a clean checkout of commit c4ebd9c gave SIGNOFF PASS
on both configurations, ``care_area_decompressor`` and
``care_area_decompressor_b``, in both modes at the slow, typical and fast
corners, and revision B's clock report equalled revision A's within 1 ps at
every corner. ``signoff run --release`` then passed on both configurations.
The run records are ``runs/release-1.0.rst`` for the sign-off and
``runs/eco-02.rst`` for the ECO, and the README's table gives each target
beside its figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup slack, slow corner, func / shift
     - +0.249 / +5.639 ns
     - +0.249 / +5.639 ns
   * - Hold slack, fast corner
     - +0.031 ns (40 ps uncertainty)
     - +0.024 ns (60 ps uncertainty)
   * - clk_core insertion / skew, slow corner
     - 2.117 / 0.496 ns
     - the same
   * - IR drop, VDD, at 39.1 mW
     - 0.82 mV (0.069%)
     - 0.82 mV (0.069%)
   * - Instances added or moved by the ECO
     - 
     - 1 of 58,735
   * - DRC, LVS
     - clean
     - clean

Changes since the routed layout of RTL freeze
---------------------------------------------

* The floorplan takes the frozen outline as constants.
* The remap region's cells get two sites of padding in global placement, and
  the rail-to-strap via stacks are at most four cuts wide, which removed the
  global router's hot spot in the west column (route-10 record). Setup slack
  rose from +0.186 to +0.249 ns, hold fell from +0.060 to +0.031 ns, and the
  IR drop rose from 0.04% to 0.07%.
* A bench run, ``boundaries``, kills four more mutants.
* Revision B, its constraints, configuration, ECO and own checks are new, and
  so are the clock report on sign-off's parasitics and the hand-off.

Known limitations
-----------------

The open items are listed in the README. Those that bear on integration are
in the hand-off note, "What was not checked".
