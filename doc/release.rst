=======================================
Care-area decompressor: release notes
=======================================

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
