R11: current density, peak idle cycles and hand-off views
=========================================================

Current density
---------------

The current-density check stopped in R08 on a VDD segment of the solver at
(2721, 2707) to (2721, 2710.7) um. That Metal3 rail runs through two pad
fillers of 2 um into the north-east corner cell, three abutting pin shapes,
while the check matched a segment to one shape or to two. The solver also
joins nodes of wide pad shapes by slanted resistors, such as (289, 2711) to
(294.9, 2610.9) on TopMetal1. The check now clips each segment to every wire
that it passes and judges the narrowest point (``bcb2c5d``). On the R08 IR
results, at 1.25 times the currents::

  VDD   Metal1     stripe     0.4847    0.700 mA/um    69.2%  ok   (362.5050, 1326.7800)-(378.4350, 1326.7800)
  VDD   TopVia1    via        0.1740    0.980 mA/cut   17.8%  ok
  VSS   Metal1     stripe     0.4028    0.700 mA/um    57.5%  ok
  current_density: 0 misses
  current_density: PASS

The worst point is a Metal1 follow-pin where it joins the core ring on the
west side. ``make current-density-fault`` runs the same check at 2x and
fails on that point (110.8%), as it must.

Peak run idle cycles
--------------------

``make peak-idle`` binds a probe to the split unit and the frame and runs
``+test=peak`` (``369886e``, bench of ``dde6bd1``). The window runs from the
first cluster taken by the engine to the last hit's write, cycles 616 to
12,119 of 13,480.

.. list-table::
   :header-rows: 1

   * - unit
     - idle cycles in the window
     - limit
   * - split engine
     - 742
     - 0
   * - frame banks 0 to 3
     - 3,146 to 3,222
     - 0
   * - frame banks 4 to 7
     - 4,255 to 4,341
     - 0

658 of the engine's idle cycles fall in the seven waits at event starts. The
labeler starts an event only once the engine is idle, and the new event's
first cluster closes about 80 cycles later. Every idle bank cycle has the
scrubber waiting three cycles for its read data, in runs of one to three
cycles. Both follow from the frozen RTL, so the item stays open.
``PEAK_IDLE_LIMIT=0`` fails the target on these counts.

Hand-off views
--------------

``make views`` (``9439d41``) writes timing models at the slow, typical and
fast corners and the SDC of each mode, one layout session each, beside the
abstract, the final netlist, the extracted wires and the GDS. The five
sessions take 16 s. The timing models leave out path exceptions with
``-through`` or ``-to``, so they can be pessimistic on those paths. The
models and abstract are not read back by any check of the project.

Simulator version
-----------------

Verilator 5.032 (``/usr/bin``) failed every bench run while the chip's
outputs matched 5.046 exactly. It kept the record check's automatic sort
queue from one call to the next, so a record was compared with photons of
the records before it. The queue is now started empty on each call, and
every run passes with both versions (``dde6bd1``).
