R36: release 3.0 brought up
============================

Release 3.0 builds the 2.1 function from its sources on the 2.0 outline, with
71 spare groups, a scan order by clock insertion, a power grid joined at the
supply pads only, and the 24 ``MIN_CHARGE`` flops in the planned reset tree.
The parts were brought up side by side and then built together. Every layout
below ran ``make final`` from synthesis. A build at four threads and one at
eight gave byte-equal results at ``9c42ef2``, so the thread count is not a
source of the differences between the rows.

Starting point
--------------

``142ff5f`` takes 2.1's patch into the sources. ``make cases`` regenerates
every locked case byte for byte, and the model's self-test passes. The same
flow as 2.0 on that RTL (``make final THREADS=4``) gave 81,642 cells and 51.75%
of the core, with the flow's final slack at +0.500 ns (slow setup) and
+0.106 ns (fast hold). The reset tree now holds the 24 flops like every
other ``clk_core`` register::

   reset_tree: core loads by buffers from the synchronizer: 4 1657
   reset_tree: fe loads by buffers from the synchronizer: 3 210

Release 2.1 was built again at its tag (``make eco THREADS=8``) for the
comparisons: its 2.0 base matched ``runs/base_2_0.sha256``, and its final DEF
fills the core to 52.35%.

Scan links and hold buffers
---------------------------

``make scan-links`` times a routed stage in ``shift`` and sorts every scan
link by the kind of clock branch that it leaves and enters, with the hold and
delay buffers on it. On 2.1's final database and on the integration build of
``9c42ef2`` (eight threads):

.. list-table::
   :header-rows: 1

   * - kind of link
     - 2.1 links / buffers
     - 3.0 links / buffers
   * - free to free
     - 2,333 / 62
     - 2,898 / 99
   * - same gate
     - 3,770 / 3
     - 7,768 / 9
   * - gate to other gate
     - 4,281 / 3,186
     - 847 / 433
   * - gated to free
     - 617 / 440
     - 50 / 25
   * - free to gated
     - 617 / 647
     - 0 / 0
   * - through a lockup latch, same clock
     - 0 / 0
     - 52 / 7
   * - through a lockup latch, across clocks
     - 1 / 0
     - 4 / 0
   * - chain head
     - 4 / 20
     - 4 / 15
   * - all, with buffer area
     - 11,623 / 4,358 (38,547 um2)
     - 11,623 / 588 (4,699 um2)

Most of the 2.1 buffers sat where a chain left one gate's branch for another's
or passed between gated and free flops. The 3.0 order takes each clock in
300 um squares, a square's gated branches ahead of its free flops and each
gate's flops in one run, and puts a lockup latch where a chain enters a branch
of later predicted insertion. The prediction is coarse: gated flops are
measured 20 to 70 ps later than free ones at the fast corner, as expected, but
branches predicted two, three and four levels deep have the same mean
insertion, and 209 links predicted not later were measured over 20 ps later.
Gate-to-gate links remain the largest group of held links.

Seven flows on the same RTL that differed only in the scan order or its
settings gave total cell areas from 1.429 to 1.483 mm2. Hold and delay buffers
fell by 21,000 to 33,000 um2 with the new order in every run, but the clock
trees moved by up to 28,000 um2 between runs on the same sinks, so a single
run does not measure the whole saving. Without lockup latches inside a clock,
the 50 remaining entries into later branches took 17 hold buffers (180 um2)
against 1,888 um2 for 52 latches with their ties. The latches were kept, as
the plan places them, and the record of both is here.

Each chain takes a quarter of the ``clk_fe`` flops and then its part of the
``clk_core`` flops, so every chain crosses once between the clocks through a
latch of its own. A first build placed an intra-clock latch right after
``u_hit_fifo.u_wr_gray_sync.stage1[8]``, and sign-off's crossing check failed
on a synchronizer's first stage feeding a latch. No latch now follows a first
stage (``f831e7c``).

Spare groups
------------

``flow/spares.tcl`` cuts the regions round the bank rows into tiles and puts
one group in every tile that is at least half free. The free area holds 69
tiles of the nominal sizes, and cutting each region into equal tiles makes the
north tiles about 10% and the south tiles 4% smaller than nominal, which gives
71 groups (18,164 um2). All 71 groups came through every stage unchanged, and
the tree builder saw the same sinks as without them. The worst routed distance
from a standard cell to its nearest group is 315 um, in the north region, where
a flop at the core's west edge under the hit FIFO's halo lies in a tile left to
its neighbour. ``make floorplan-check-spares-fault`` (one group, one XOR and one
tie removed from a DEF copy) fails as it must. The place equivalence check
proved the netlist with the spare flops in it unaided.

Power grid
----------

The grid's own record is ``runs/grid_3_0.rst``: every TopMetal2 strap reaches
both side rings, 13 joins at the 10 core supply pads replace 270 at 78 pads,
and ``make strap-check-fault`` fails as it must on one strap cut short and one
join at a pad taken off VDD.

Reset removal
-------------

The integration builds read removal at sign-off as below. The worst removal
moves with the ``clk_fe`` tree, whose branch to ``u_bist_reader``'s gated
address flops came 0.28 ns later than the synchronizer's own clock at the fast
corner in the third build, through a leaf buffer 0.48 ns from its parent.
The fix delays each synchronizer's own clock pin by one
``sg13g2_dlygate4sd3_1`` after the tree (``4e36344``), which moves every
release of its tree later and leaves at least 4 ns of recovery.

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - setup slow
     - hold fast
     - removal slow
     - removal fast
     - utilization
   * - a
     - ``9c42ef2``
     - +0.733
     - +0.109
     - +1.146
     - +0.438
     - 51.71%
   * - b, 3.0 grid
     - ``7e1b65a``
     - +0.612
     - +0.109
     - +1.046
     - +0.407
     - 51.7%
   * - c, no latch after a first stage
     - ``f831e7c``
     - +0.839
     - +0.101
     - +0.745
     - +0.207
     - 51.57%
   * - d, synchronizers clocked late
     - ``4e36344``
     - +0.861
     - +0.104
     - +1.537
     - +0.604
     - 51.54%

Build c also ran every sign-off check but ``drc``, ``lvs``, ``coverage`` and
``mutants`` (25 passed, power 87.73 mW) and every own check, all passing:
scan shift on the four chains, BIST on the netlist, the cut cases on the RTL
and both netlists, current density (headroom 4.17x VDD, 4.49x VSS) and the
pad currents (70.6 mA a rail, 12.5 to 16.3 mA a pad).

The utilization lies 0.04 point above the band's floor of 51.5%. The spares
add 0.37 point, and the scan order takes off more than that, mostly in hold
buffers and, in these builds, clock-tree cells.
