R26: the release 2.0 outline
============================

The 2.0 outline was derived twice. The first estimate took the synthesized
core-cell area of the gated netlist, 1.040 mm2 against 1.142 mm2 in 1.1, and
scaled it by 1.1's growth from synthesis to the routed design (1.33), which
gave 1.385 mm2 of routed cells and a 2,178 um core at 52%. The first layout on
a 2,185 um core (``c21e313`` RTL and flow, ``make final THREADS=8``) routed
1.459 mm2 of cells and filled the core to 53.2%, outside the band of 51.5% to
52.5% that the floorplan check holds.

The area went into the clock trees of the gates and into hold buffers. The
table compares cell classes of that layout with R23's final DEF (names of
the flow's cells, ``sg13g2_dlygate`` and ``hold*`` counted as hold buffers).

.. list-table:: Routed cell area by class, um2
   :header-rows: 1

   * - class
     - 1.1 (R23)
     - 2.0, 2,185 um core
     - 2.0, 2,220 um core
   * - flops
     - 738,200
     - 738,500
     - 738,500
   * - other logic
     - 549,100
     - 440,400
     - 441,600
   * - repair buffers
     - 114,200
     - 108,300
     - 109,800
   * - clock tree
     - 60,800
     - 84,200
     - 100,500
   * - hold and delay buffers
     - 34,600
     - 55,700
     - 69,200
   * - clock gates
     - 200
     - 14,800
     - 14,800
   * - scan_en tree
     - 23,400
     - 11,900
     - 12,700
   * - reset trees
     - 0
     - 5,300
     - 5,400
   * - total
     - 1,521,061
     - 1,459,360
     - 1,493,024

The removed multiplexers take 0.108 mm2 off the logic, close to the plan's
estimate, but each gate drives a subtree of its own (4,267 clock cells
against 2,976), the 481 ``sg13g2_slgcp_1`` take 0.015 mm2, and the scan
paths between gated and free branches need hold buffers: of the 6,817 hold
buffers (7,016 cells with the delay cells) of the 2,220 um layout, 2,786 end on a scan flop's ``SCD`` pin.
The last column is the 2.0 outline, trial f below, with a 0.08 ns hold
margin in the ECO.

Sign-off's slack check on the first layout read hold at +0.092 ns at the fast
corner (``u_labeler.u_merge_table.g_entry[99].root[6]`` to
``u_bist.check_low[0]`` ``SCD``), below the +0.093 ns of 1.1, with the ECO's
hold margin of 0.06 ns. The margin was raised, and the core sized from each
layout's routed area. Every trial ran ``make final THREADS=8`` on the same RTL.

.. list-table:: Outline trials
   :header-rows: 1

   * - trial
     - core (um)
     - ECO hold margin (ns)
     - routed cells (mm2)
     - utilization
     - flow setup / hold (ns)
     - sign-off setup / hold (ns)
   * - a
     - 2,185
     - 0.06
     - 1.459
     - 53.2%
     - +0.471 / +0.102
     - +0.768 / +0.092
   * - b
     - 2,210
     - 0.06
     - 1.476
     - 52.3%
     - +0.369 / +0.096
     - not run
   * - c
     - 2,210
     - 0.12
     - 1.500
     - 52.8%
     - +0.365 / +0.135
     - not run
   * - d
     - 2,220
     - 0.10
     - 1.503
     - 52.5%
     - +0.513 / +0.118
     - not run
   * - e
     - 2,210
     - 0.08
     - 1.486
     - 52.5%
     - +0.369 / +0.109
     - +0.517 / +0.109
   * - f
     - 2,220
     - 0.08
     - 1.493
     - 52.3%
     - +0.513 / +0.105
     - +0.778 / +0.106

Trial f is the 2.0 outline (``flow/settings.tcl``: ``core_size`` 2,220 um,
die 3,020 um, ``eco_hold_margin`` 0.08 ns). Trial e shows that setup at the
slow corner moves by 0.26 ns between neighbouring outlines, so the margin of
the worst path over +0.562 ns is not large. The global route of trial a had
16 gcell edges over their tracks before detailed routing, as 1.1 had 17, and
the side channels are 261.7 um on the 2,220 um core.

On the 1.1 outline, the 2,220 um core's routed design would fill 51.8%, inside
the band, so ``make floorplan-check-outline-fault`` reports that copy and
shows the check failing on the plan's first core of 1,840 um instead (76.0%).
The 2.0 die is 3,020 um square (9.12 mm2), 10 um smaller on each side than
1.1's.

Sign-off's power check on trial a, the peak window at the typical corner,
gave 86.618 mW (73.3 mW of activity and the frame banks' 13.3 mW), against
133.98 mW in 1.1, and its IR check passed. Its gatesim, equiv, structure and
crossings checks passed on trial a; its rtl, mutants, coverage and size
checks passed on trial f. These were runs with ``--only``; the closing whole
run is R27.
