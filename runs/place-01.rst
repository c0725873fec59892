==========================
place-01: first placed run
==========================

The first full-size netlist (EDGES_PER_CYCLE = 6, 53,006 cells at synthesis,
8,950 registers) was placed on the floorplan derived from its area at 53%
utilization, with the macros in four lane bands and no placement regions. It
answers two findings of the design review, R8 (routing in the west column) and
R9 (the unregistered ``pix_ready``).

Global routing started with 15,026 overflowed edges and ended with none. The
most crowded spot, at 118% before the router's rip-up, was in the central
channel at (1066, 893) um, not in the west column. The nets that cross each
band boundary inside the west column were counted from the route guides:

.. list-table::
   :header-rows: 1

   * - Boundary
     - Nets across, west column
   * - lane 0 / lane 1
     - 61
   * - lane 1 / lane 2
     - 206
   * - lane 2 / lane 3
     - 205

All three are under the plan's 350. The worst ``pix_ready`` path, from the port
to the output stage's credit registers, had +1.53 ns of slack in the
global-route estimate, against a 4.5 ns budget after the 2.5 ns input delay.
The worst setup slack of the estimate was +0.585 ns on a reset recovery path.

What went unchecked: no clock tree, so no hold and no clock skew; wire
parasitics are the router's estimate, not extraction.
