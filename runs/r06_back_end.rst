R06: first routed, sealed and filled GDS
========================================

The back end took the placed design of the 2.2 mm core through the clock
trees, repair at the slow and fast corners, global and detailed routing,
antenna repair, fill, an ECO stage and the GDS merge (``606443c``). From the
placed database to the final one takes about two minutes on 8 threads, and
the GDS step about six and a half, most of it the kit's fill script.

Two causes were found on the way. The layout tool's extraction counted the
metal of the pad and bond-pad pins, about 1.6 pF on every port net, which
sign-off does not. That showed ``clk_fe`` at 6.0 ns of insertion and sent
the ECO after paths that were not failing, so the flow takes those pins off
their nets while it extracts. Setup repair on the 40 ns shift clocks sized
down cells that ``func`` needs, so shift mode is repaired for hold alone in
stages of its own.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - sign-off slack, func slow / fast
     - setup +0.567 / +5.116 ns, hold +0.290 / +0.090 ns
   * - global route
     - no edge over its physical tracks
   * - router markers, antennas
     - 0, 0 (5 diodes added)
   * - clk_fe insertion, slow
     - 2.11 to 2.58 ns
   * - cell area, utilization
     - 1.501 mm2, 53.4% of the 2.2 mm core

The kit's density rules still failed on this GDS: Metal2 at 34.0% of the die
against 35% (M2.j), and 59 windows of 800 um under 25% on Metal1 to Metal5
(MnFil.h). A tiled fill of the project's own (``flow/metal_fill.py``) lifts
Metal2 to 38.6% and every window but one Metal2 window at 24.3%, by its own
estimate; it is not yet part of the GDS step.
