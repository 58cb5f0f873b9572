R42: bring-up of the 3.1 change
================================

R42 made the lane-limit flag of release 3.1 in the metal layers of the routed
3.0 database, in the development build folder, and judged it before the
whole run of R43. Every step below ran at ``THREADS=8``.

Base database
-------------

``make back-end THREADS=8`` at ``8a9bbed`` rebuilt the 3.0 layout, and ``make
eco-base-check`` found its final DEF and GDS equal to
``runs/base_3_0.sha256``::

   base_check: def b4f064c6b9fd7fbd977a6aed4abe4b0918d25763b7ff7827d139f5c4ba809fb3 build/flow/final/pamir_clu.def
   base_check: gds-untimed 740cb7876be1609f0f255bf572a2996fe2a8a8a5616cd544b6d89bc6889ce7c3 build/flow/final/pamir_clu.gds
   base_check: the start database equals its record

The stages ran again later at ``THREADS=4`` and at ``THREADS=8`` when a
layout hook and the own checks changed their stamps, and the DEF equalled the
record each time.

Taps and spares
---------------

``eco/spare_map.tcl`` found every tap by structure on the 3.0 netlist: the
four box clock-gate enables of the split engine (``box[3]``'s through a
buffer, ``net20195``), ``u_filter.ds_maxima[7:2]``, the clear term
``_009714_`` on ``A1`` of the ``a21o`` that gives ``err_labels`` its next
state, the status select ``_002005_`` paired with ``u_config.bist_done`` on
the ``a22oi`` of the FIFO word's bit 16, and the old word bit 22 ``_002061_``
at the D pin of ``u_out_fifo.a_din_q[22]``. It mapped the 14 cells of
``eco/lanes.v``:

.. list-table::
   :header-rows: 1

   * - cell of ``lanes.v``
     - spare
     - from its centre (um)
   * - ``take_01``, ``take_23`` (NOR2), ``take_any`` (NAND2)
     - ``spare_g57_nor2_0``, ``spare_g57_nor2_1``, ``spare_g57_nand2_1``
     - 82.7, 85.1, 180.4
   * - ``many_low``, ``many_middle`` (NOR2), ``many_join`` (AND2)
     - ``spare_g70_nor2_0``, ``spare_g70_nor2_1``, ``spare_g70_and2_0``
     - 120.1, 98.2, 163.2
   * - ``many_high`` (NOR2), ``many_any`` (NAND2)
     - ``spare_g27_nor2_1``, ``spare_g27_nand2_1``
     - 297.1, 51.3
   * - ``flag_set``, ``flag_keep`` (NAND2), ``flag`` (flop), ``status_gate``
       (AND2)
     - ``spare_g60_nand2_1``, ``spare_g60_nand2_0``,
       ``spare_g60_sdfrbpq_0``, ``spare_g60_and2_0``
     - 227.1, 269.0, 77.5, 56.7
   * - ``flag_next`` (NAND2)
     - ``spare_g59_nand2_0``
     - 190.9
   * - ``status_merge`` (OR2)
     - ``spare_g62_or2_0``
     - 122.5

Six groups give the 14 cells: ``g57``, ``g59``, ``g60`` and ``g62`` in the
south band, ``g27`` in the channel and ``g70`` in the east side channel.
``many_high`` is the farthest from its centre, since the taps of the count of
maxima and of the engine's take lie apart.

Scan link and clock leaf
------------------------

The first mapping, on a copy of R38's build, stitched the flop between
``u_filter.ds_centroid[13]`` and ``[12]``, the pair with the shortest detour
(33 um), and joined it to the nearest free ``clk_core`` leaf. The flow's hold
at the fast corner on the link into the flop was then +0.097 ns: the filter's
flops hang on the ``u_filter.u_record_gate`` branch, whose leaf arrives at
0.976 ns, and the free leaf at 1.154 ns. A leaf of other insertion takes from
one new link's hold what it gives the other, so the mapping now takes only a
pair whose two flops hang on free leaves, and joins the flop to one of their
leaves. It chose ``u_out_fmt.header_pending`` and ``u_out_fmt.held_valid`` on
``clknet_leaf_604_u_hit_fifo_g_slots_gated_slot_0__u_gate_clk`` (48 um of
detour), whose sinks kept 0.189 ns of hold, and the links read +0.216 and
+0.191 ns at the fast corner.

Route and masks
---------------

``make eco-back-end THREADS=8`` with the layout scripts of ``5820517`` routed
the 37 touched nets with 0 DRC markers and 0 antenna faults, and the final
stage found the same. ``make masks`` then compared the sealed, filled GDS of
3.0 and 3.1 (71 s): 13 of 58 layers differ, every metal from Metal1 to
Metal5, the vias Via1 to Via4 and the fill datatypes of Metal2 to Metal5, so
nine masks change and none below Metal1 or above Metal5.

A trial held the changed nets to Metal2 and Metal3
(``set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3`` before the
incremental route) to leave Metal4, Metal5 and their vias alone. The router
then took every existing wire above Metal3 as a fault and ended with 158,571
markers and 72 antenna faults, so the layers were left free.

Figures
-------

The ECO report (``make eco-report``) on the final stage's wires, extracted
with the LEF's cut resistances:

.. list-table::
   :header-rows: 1

   * - joined net
     - net
     - loads after the join
     - wire (um)
     - capacitance (pF)
   * - ``CLK``
     - ``clknet_leaf_604_u_hit_fifo_g_slots_gated_slot_0__u_gate_clk``
     - 4
     - 55.8
     - 0.0200
   * - ``RESET_B``
     - ``reset_tree_core_0_4_6``
     - 8
     - 133.6
     - 0.0600
   * - ``SCE``
     - ``net23959``
     - 3
     - 111.4
     - 0.0339
   * - ``SCD`` (link in)
     - ``u_out_fmt.header_pending``
     - 4
     - 124.2
     - 0.0320
   * - ``Q`` (flag and link out)
     - ``u_config.err_lanes``
     - 3
     - 53.9
     - 
   * - ``D``
     - ``eco_lanes_next``
     - 1
     - 191.6
     - 0.0346

No pin of a joined net is among the slew, capacitance or fanout violators in
any mode or corner. The worst new paths in the flow's timing are +3.013 ns of
setup at the slow corner (``u_labeler.cfg_reg[4]`` to the flop's D) and
+0.191 ns of hold at the fast corner (the flop to ``held_valid``'s SCD).

``signoff run signoff/pamir_clu_eco.toml --only frozen`` on a scratch
configuration passed 8 of 8 items with 0 cells added, removed, resized or
moved and 38 nets rerouted, for both link choices. ``make
eco-equivalence-final`` at ``2932cfa`` proved the ECO's final netlist equal to
the patched RTL with ``scan_en`` at 0 in 13 s.

Sign-off without DRC
--------------------

At ``8e6c214``, every check but ``drc`` ran on the R42 build (``--only`` with
its own folder, 1,949 s). All passed but ``bench``, which failed the ``bist``
run on ``build/eco/src/tests/cases/bist.exp``: an own-check run started beside
it had copied and patched the sources again in the same minutes, and
``signoff run signoff/pamir_clu_eco.toml --only bench`` alone then passed
16 of 16. Figures: power 87.75 mW, setup +0.861 ns slow, hold +0.104 ns fast,
IR drop 0.616%, ``nets_rerouted`` 38, the new flop's removal +0.743 ns and
recovery +7.261 ns at the fast corner.

Own checks
----------

The first own-check runs found two faults of the targets. The straps' check
built a floorplan stage in the ECO's folder from a synthesis of the 3.0 RTL,
which overwrote the patched netlist there, so the cut and lanes cases failed
on it; ``2078f76`` checks the final straps without the floorplan and gives the
ECO's checks the patched file list. A failing check also stopped the rest of
its group, so each group now runs with ``-k``.

``make eco-own-checks THREADS=8`` at ``2078f76`` then passed every check but
the clock check, among them the netlist cases on both netlists (cut,
workload_cut and lanes), the shift simulation through chains of 2,906, 2,907,
2,906 and 2,905 flops, BIST on the final netlist (status record
``0x20018000`` after 5,840 ``clk_fe`` cycles), the masks, and the used-list
faults, which fail as they must.

The clock check reads 3.543 ns of ``clk_fe`` insertion at the slow corner at
``u_reset_sync_fe.rst_sync_n``, over the 3.5 ns of the requirements. That flop
is clocked through the ``sg13g2_dlygate4sd3_1`` that 3.0 put behind the tree
for removal. The same check on R38's layout with sign-off's own wires reads
3.532 ns, so release 3.0 misses the limit too: R38's check passed at 3.397 ns
on the flow's wires, whose cut resistances are a tenth of the LEF's (R41). The
miss is a cell and a clock-tree connection of 3.0.

A trial on a copy of the R42 database moved that delay cell's input from its
own leaf buffer (``clkbuf_leaf_55__000525_``, which drives nothing else) to
the buffer's input net, in metal alone. The clock check then read 3.441 ns and
passed, with 0 DRC markers, and the flow's removal in the ``clk_fe`` domain
fell from +0.582 to +0.535 ns at the fast corner and from +1.510 to +1.397 ns
at the slow one. Sign-off's frozen check (``--only frozen`` on a scratch
configuration) failed it on ``clock_tree`` with two changes beyond the new
flop, the leaf buffer leaving the tree and the delay cell's new driver, where
release 3.1 lists the flop as its one clock-tree change. The trial was not
taken, and the miss stays open for a change that may list those two.
