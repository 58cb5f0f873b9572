R37 to R40: release 3.0 sign-off
================================

R38 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``e39b267`` in a
fresh clone with an empty build folder and the locked files beside it. It
built every stage from synthesis to the sealed, filled GDS, ran the whole
sign-off of ``signoff/pamir_clu.toml`` with the kit's extra DRC rules and then
the project's own checks. Its final DEF is byte-equal to that of build d of
R36 (sha256 ``b4f064c6b9fd7fbd977a...``), which was built at ``4e36344`` with
the same flow.

The sign-off run gave SIGNOFF PASS with 29 checks passed, and frozen,
rebuilt, levels, faults and record not applicable (the record check wrote its
20 figures to ``runs/signoff.csv``, rows ``pamir_clu``). The make target
exited 0 after 7,786 s, the own checks included.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  crossings    11 of 11 items passed, 135 s
   PASS  grid         11 of 11 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  slack        63 of 63 items passed, 216 s
   PASS  clocks       18 of 18 items passed, 386 s
   PASS  gatesim      24 of 24 items passed, 881 s
   PASS  power        4 of 4 items passed, 893 s
   PASS  mutants      2 of 2 items passed, 1078 s
   PASS  ir           2 of 2 items passed, 1115 s
   PASS  rtl          7 of 7 items passed, 1664 s
   PASS  lvs          27 of 27 items passed, 2217 s
   PASS  drc          3 of 3 items passed, 6568 s
           note: not counted: 984 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        8 of 8 items passed, 0 s
   figures: power_mw=87.744 setup_slack_ns=0.8611 hold_slack_ns=0.10398 synth_cells=59129 cell_area_um2=1.4572e+06
   SIGNOFF PASS pamir_clu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rtl check proved 11,461 of 11,621 registers' next states and left 160 of
37,196 compare points to 64 random runs of 20,000 cycles, with no
difference. Coverage is 99.0% of lines and 98.4% of branches, and the
mutants 26 of 30 (the four survivors of 2.0) and 20 of 20 control, each by
the design's own bench alone. The run wrote nothing to ``signoff/pending``,
which stays empty. The own checks:

.. code-block:: text

   XCHECK PASS after 402 clk_fe cycles
   equivalence-final: proved, the final netlist equal to the RTL with scan_en at 0 (exit 0)
   check_floorplan: utilization pass 51.5% of the 2220 um core (1.457 mm2 cells with 0.0182 mm2 of spares); spare_regions, spare_groups, spare_distance pass; 0 failed
   floorplan-check-outline-fault: the 1,840 um core fails as it must
   strap_report: straps reaching the ring VDD west 29/29, VDD east 29/29, VSS west 30/30, VSS east 30/30; 13 joins at 10 pads, 10 supply pads; PASS
   scan_shift: spare flops: 142, outside the chains
   scan_shift: chain 0 length 2906, 1 length 2906, 2 length 2906, 3 length 2905; PASS
   clock_check: PASS (clk_fe 2.302 to 3.397 ns at the slow corner)
   tm2_spacing: 0 violations; PASS
   current_density: VDD 4.238x, VSS 4.634x; PASS
   bist_netlist: busy fell after 5840 clk_fe cycles (116.8 us); status record 20018000; PASS
   mode_power: bist total 46.721 mW; shift total 58.714 mW; PASS
   peak-idle: test=peak bench says BENCH PASS
   netlist_cases: rtl, synth and final, cut/config and workload_cut/workload pass; PASS

``make clock-check`` reads a port-register spread of 0.697 ns for ``clk_fe``
at the slow corner, because it counts the reset synchronizers as port
registers through ``rst_n`` and the second stage is clocked late on purpose.
Sign-off's port skew check, which binds, reads 0.060 ns against 0.6 ns.

``make eco-base-record`` wrote the R38 final DEF's and GDS's checksums to
``runs/base_3_0.sha256``, the start record of a change after 3.0.

Timing
------

``scripts/worst_paths.py`` on R38's timing folder, in ns:

.. code-block:: text

   func  slow  setup     u_labeler.in_word[16] -> u_labeler.a_up_word[8]/D             +0.861  29 stages
   func  slow  hold      u_frame.u_frame_bank[7].din[11] -> bank 7 A_DIN[11]            +0.345
   func  slow  recovery  u_reset_sync_core.rst_sync_n -> u_bist.check_value[2]/RESET_B  +4.136
   func  slow  removal   u_reset_sync_fe.rst_sync_n -> u_daq_port.daq_data[15]/RESET_B +1.537
   func  fast  hold      u_labeler.g_held[16].held_byte[6] -> search_low_q[3]/SCD       +0.104
   func  fast  removal   u_reset_sync_fe.rst_sync_n -> u_daq_port.daq_data[15]/RESET_B +0.604
   func  slow  gating    setup +1.312, hold +0.924 (fast +0.348)
   shift slow  lockup setup  u_scan_lockup_2_6 -> u_labeler.a_token[21]/SCD             +16.670
   shift fast  lockup hold   u_labeler.u_stats_engine.st_din[59] -> u_scan_lockup_2_11  +0.165
   shift fast  scan-in hold  scan_in[2] -> u_out_fifo.slot_data[1][4]/SCD               +0.338
   shift fast  chain hold    u_labeler.g_held[16].held_byte[6] -> search_low_q[3]/SCD   +0.104
   shift slow  scan-out setup  ... -> scan_out[1]                                        +18.715

At the typical and fast corners the worst func setup path is a lockup latch
into the next flop's ``SCD`` (+2.707 and +3.191 ns), which is timed as a
half-cycle path from the latch's opening edge. The flow's own reset report
on the final stage gives the trees per domain:

.. code-block:: text

   reset_tree: core loads by buffers from the synchronizer: 4 1657
   reset_tree: fe loads by buffers from the synchronizer: 3 210
   reset_tree: core removal slow worst slack 1.458 ns
   reset_tree: fe removal slow worst slack 1.477 ns
   reset_tree: core removal fast worst slack 0.596 ns
   reset_tree: fe removal fast worst slack 0.557 ns

Area and scan links
-------------------

``make area-classes`` on R38's final DEF and ``make scan-links`` on its final
database:

.. code-block:: text

   area_classes: flops, scan flops, lockup latches     741,620 (11735)
   area_classes: other logic                           442,715 (44688)
   area_classes: repair buffers                        105,226 (13681)
   area_classes: clock tree                             81,360 (4271)
   area_classes: hold and delay buffers                 35,479 (2988)
   area_classes: spares                                 18,164 (1136)
   area_classes: total cells                         1,457,174
   area_classes: utilization of the core                51.54%
   scan_links: gate to other gate    847 links, 115 held,  154 buffers
   scan_links: gated to free          50 links,  35 held,   54 buffers
   scan_links: free to gated           1 link,    1 held,    1 buffer
   scan_links: total               11623 links, 191 held,  271 buffers, 2531.1 um2

The clock tree is 19,000 um2 smaller than 2.1's on the same sinks, and the
hold buffers on scan links 36,000 um2 smaller. Together with other small
changes they pay for the 18,164 um2 of spares and leave the core 0.81 point
below 2.1.

Supply
------

The IR solve of the peak window, ``make current-density`` and
``make pad-currents`` on its currents:

.. code-block:: text

   VDD: Worstcase IR drop 7.39e-03 V, 0.62 %
   VSS: Worstcase IR drop 7.35e-03 V, 0.61 %
   current_density: VDD stays under 70% up to 4.238x the IR run's power (Metal1 at (1958.3600, 1160.4600))
   current_density: VSS stays under 70% up to 4.634x the IR run's power (Metal1 at (1771.0900, 1504.4400))
   pad joins at 1.25x: VDD TopMetal2 9.4%, VSS TopMetal1 8.0% of the allowance
   pad_currents: VDD, 5 pads, 70.6 mA in all; u_pad_vdd_n 16.0 mA ... u_pad_vdd_e0 12.5 mA
   pad_currents: VSS, 5 pads, 70.6 mA in all; u_pad_vss_w 16.3 mA ... u_pad_vss_s 13.2 mA

R37: metal-only trial
---------------------

R37 is ``make metal-trial metal-trial-frozen THREADS=8`` in the R38 clone,
after its final stage. ``eco/metal_trial.tcl`` picked the group nearest the
core's centre and rewired it on a copy of the final database:

.. code-block:: text

   metal_trial: group spare_g23, spare_g23_nand2_0, spare_g23_inv_0, spare_g23_sdfrbpq_0
   metal_trial: live net net6988 into _064551_/A
   metal_trial: clock leaf clknet_leaf_304_u_hit_fifo_g_slots_gated_slot_0__u_gate_clk, reset leaf reset_tree_core_0_0_7
   metal_trial: 0 DRC markers after the route
   metal_trial: 0 antenna violations
   PASS  frozen       8 of 8 items passed, 113 s
           note: clock_tree: frozen.except allows 1 changes

The frozen check kept ports, pins, pin order, outline, placement, base layers
and clock tree against R38's final DEF: 0 changes each, the spare flop the one
listed clock-tree change, 0 cells added, removed, resized or moved, and 6 nets
rerouted (the live net, the group's tie net, the clock leaf, the reset leaf
and the two new nets). The trial is not released, and neither its timing nor
its function was judged beyond the router's checks.

R39: release run
----------------

``signoff run signoff/pamir_clu.toml -j 8 --release --out
build/signoff/pamir_clu_release`` on the R38 build, at ``1a9f0f4`` (R38's
commit with its record in ``runs/signoff.csv``), gave SIGNOFF PASS in
2,090 s. At a release of this size the command runs the kit's main rules and
density but not its extra rules, which R38 ran, and the record check held the
20 figures and the two it derives to R38's.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  gatesim      24 of 24 items passed, 737 s
   PASS  mutants      2 of 2 items passed, 1052 s
   PASS  rtl          7 of 7 items passed, 1424 s
   PASS  lvs          27 of 27 items passed, 1995 s
   PASS  drc          3 of 3 items passed, 2082 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pamir_clu: 30 passed; not applicable: frozen, rebuilt, levels, faults

R40: views
----------

``make views THREADS=8`` in the R38 clone wrote the twelve views into
``build/views`` (five sessions, one a corner and mode). ``make views-check``
first failed every timing session on the annotation row: the 1,065 open
outputs of the spare cells have no wire and were counted with the 32 drivers
that the 2.0 and 2.1 read-backs allowed (1,097 against at most 40). The check
now counts the open spare outputs apart (``c433d35``), and was run again at
that commit on the same views:

.. code-block:: text

   views-check: model func slow/typ/fast done, 0 failed
   views-check: timing func/bist/shift typ and shift slow done, 0 failed
   views-check: annotation pass  32 unannotated drivers (at most 40) and 1065 open spare outputs, 66 partly annotated port nets
   views-check: hold slack FAIL  +0.285 ns, sign-off +0.345 ns, difference -0.061 ns (tolerance 0.030)   func, bist slow
   views-check: hold slack FAIL  +0.136 ns, sign-off +0.104 ns, difference +0.032 ns (tolerance 0.030)   func, bist, shift fast
   views-check: FAIL, logs in build/views_check

Eight of twelve sessions pass, and four fail on hold. Setup lies within
-0.049 to +0.005 ns of sign-off's in every session. At the slow corner the
views read the hold of a frame bank's data input (``u_frame.u_frame_bank[7].din[11]``
to ``A_DIN[11]``) 0.061 ns lower than sign-off does, which is pessimistic. At
the fast corner they read sign-off's worst hold path
(``u_labeler.g_held[16].held_byte[6]`` to ``search_low_q[3]``/SCD) 0.032 ns
higher, which is optimistic by 2 ps more than the check allows. Both come
from the flow's extraction, which the views carry, against sign-off's own.
The tolerance is left as it is and the miss is listed in the README and the
integration notes, which ask for 0.04 ns of hold margin at the chip's pins.
``make views-check-fault`` (half of the slow SPEF) still fails as it must.

CI
--

``.ci/run`` from a clean clone of ``ae4d291`` (the R38 design with R36's
record), with an empty environment and build folder, exited 0 after 402 s at
the default eight threads: the model's self-test, lock, design, bench,
coverage and mutants through the sign-off command, the unit tests, the flow
through placement with the spare groups, the floorplan, spare and strap checks
and their faults, the place equivalence and the early sign-off run.
