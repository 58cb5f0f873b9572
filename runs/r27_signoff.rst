R27 to R29: release 2.0 sign-off
================================

R27 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``45e6b5e`` in a
fresh clone with an empty build folder and the locked files beside it. Every
stage was built again, and the final DEF is byte for byte that of R26's trial
f. The whole sign-off run, with the kit's extra DRC rules, gave
SIGNOFF PASS with 29 checks passed, and frozen, rebuilt, levels, faults and
record not applicable (the record check wrote its 20 figures to
``runs/signoff.csv``). The project's own checks then all passed (exit 0). R28 is
``signoff run signoff/pamir_clu.toml -j 8 --release`` alone on the R27 build,
and R29 is ``make views views-check`` on it.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 202 s
   PASS  power        4 of 4 items passed, 685 s
   PASS  ir           2 of 2 items passed, 859 s
   PASS  mutants      2 of 2 items passed, 1111 s
   PASS  rtl          7 of 7 items passed, 1345 s
   PASS  lvs          27 of 27 items passed, 2087 s
   PASS  drc          3 of 3 items passed, 5733 s
           note: not counted: 984 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2)
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS pamir_clu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths
-----------

``scripts/worst_paths.py --rst`` on R27's timing folder gives the worst path
of each check per mode at the slow and the fast corner. The setup paths are
long logic: the return queue's head multiplexer, the label lookup through the
merge table's 256-entry read port and the neighbour compare, 54 stages with
no stage over 0.36 ns and 0.12 ns of buffers, where 1.1's worst path had
1.54 ns of ``buf_1`` chains and weak gates on long nets (R4-1). The gating
setup paths come from the labeler's close logic (31 stages) into a
``closing`` group's gate, whose clock arrives 0.87 ns before the launching
register's, which is the tree below the gate. Recovery runs through the
planned reset tree, four buffers of ``sg13g2_buf_8`` and ``buf_16``; removal
is tightest at the ``clk_fe`` registers nearest their synchronizer.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - start
     - end
     - slack (ns)
     - what dominates
   * - func
     - slow
     - setup
     - ``u_labeler.u_return_queue.read_pointer[0]$_DFFE_PN0P_/Q``
     - ``u_labeler.l_first_root[3]$_DFF_P_/D``
     - +0.778
     - 54 stages, 6.98 ns of data path, largest sg13g2_sdfrbpq_1 0.36 ns, buffers 0.12 ns, launch clock 3.03 ns
   * - func
     - slow
     - hold
     - ``u_labeler.mx_bm[7]$_DFF_P_/Q``
     - ``u_labeler.u_maxima.g_256x32.u_macro/A_BM[7]``
     - +0.307
     - 3 stages, 0.89 ns of data path, largest sg13g2_dlygate4sd3_1 0.59 ns, buffers 0.59 ns, launch clock 2.57 ns
   * - func
     - slow
     - recovery
     - ``u_reset_sync_core.rst_sync_n$_DFF_PN0_/Q``
     - ``u_split.store_valid$_DFF_PN0_/RESET_B``
     - +5.552
     - 6 stages, 2.35 ns of data path, largest sg13g2_buf_16 0.73 ns, buffers 1.90 ns, launch clock 2.92 ns
   * - func
     - slow
     - removal
     - ``u_reset_sync_fe.rst_sync_n$_DFF_PN0_/Q``
     - ``u_out_fifo.rd_gray[9]$_DFF_PN0_/RESET_B``
     - +0.876
     - 5 stages, 0.88 ns of data path, largest sg13g2_dfrbpq_1 0.32 ns, buffers 0.56 ns, launch clock 1.94 ns
   * - func
     - slow
     - gating setup
     - ``u_labeler.delay_valid[1]$_DFF_PN0_/Q``
     - ``u_labeler.u_stats_engine.closing_group[10].u_gate.u_gate/GATE``
     - +1.392
     - 31 stages, 6.14 ns of data path from the labeler's close logic; the gate's clock arrives 0.87 ns before the launch (flow's extraction)
   * - func
     - slow
     - gating hold
     - ``u_split.finish_wr[1]$_DFFE_PN0P_/Q``
     - ``u_split.finish_entry[0].u_gate.u_gate/GATE``
     - +1.071
     - 2 stages from the finish write pointer; no hold margin is at risk (flow's extraction)
   * - func
     - fast
     - setup
     - ``u_labeler.u_return_queue.read_pointer[0]$_DFFE_PN0P_/Q``
     - ``u_labeler.l_first_root[4]$_DFF_P_/D``
     - +5.163
     - 60 stages, 2.88 ns of data path, largest sg13g2_sdfrbpq_1 0.15 ns, buffers 0.18 ns, launch clock 1.32 ns
   * - func
     - fast
     - hold
     - ``u_labeler.u_stats_engine.st_men$_DFF_PN0_/Q``
     - ``u_labeler.u_stats.g_256x64.u_macro/A_MEN``
     - +0.106
     - 3 stages, 0.19 ns of data path, largest sg13g2_sdfrbpq_1 0.13 ns, buffers 0.00 ns, launch clock 1.14 ns
   * - func
     - fast
     - recovery
     - ``u_reset_sync_core.rst_sync_n$_DFF_PN0_/Q``
     - ``u_bist.address[8]$_DFFE_PN0P_/RESET_B``
     - +6.866
     - 6 stages, 1.15 ns of data path, largest sg13g2_buf_16 0.43 ns, buffers 0.81 ns, launch clock 1.29 ns
   * - func
     - fast
     - removal
     - ``u_reset_sync_fe.rst_sync_n$_DFF_PN0_/Q``
     - ``u_out_fifo.rd_gray[9]$_DFF_PN0_/RESET_B``
     - +0.296
     - 5 stages, 0.37 ns of data path, largest sg13g2_dfrbpq_1 0.13 ns, buffers 0.23 ns, launch clock 0.88 ns
   * - func
     - fast
     - gating setup
     - ``u_labeler.l_left_present$_DFF_P_/Q``
     - ``u_labeler.u_stats_engine.u_op_queue.g_gated.g_entry[3].u_clock_gate.u_gate/GATE``
     - +5.483
     - 38 stages, 2.35 ns of data path; the gate's clock arrives 0.48 ns before the launch (flow's extraction)
   * - func
     - fast
     - gating hold
     - ``u_labeler.mx_read_pipe[2]$_DFF_PN0_/Q``
     - ``u_split.candidate[0].u_gate.u_gate/GATE``
     - +0.346
     - 3 stages from the maxima read pipeline, clocks within 0.02 ns (flow's extraction)
   * - shift
     - slow
     - setup
     - ``rst_n``
     - ``IO_BOND_u_pad_rst_n/pad``
     - +8.203
     - 2 stages, 0.30 ns of data path, largest in 0.30 ns, buffers 0.00 ns
   * - shift
     - slow
     - hold
     - ``u_labeler.a_token[28]$_DFF_P_/Q``
     - ``u_labeler.delay_token[0][28]$_DFF_P_/D``
     - +0.360
     - 2 stages, 0.32 ns of data path, largest sg13g2_sdfrbpq_1 0.31 ns, buffers 0.00 ns, launch clock 2.75 ns
   * - shift
     - slow
     - recovery
     - ``rst_n``
     - ``u_reset_sync_core.rst_sync_n$_DFF_PN0_/RESET_B``
     - +6.534
     - 5 stages, 1.50 ns of data path, largest sg13g2_dfrbpq_1 0.39 ns, buffers 0.00 ns
   * - shift
     - slow
     - removal
     - ``u_reset_sync_fe.rst_sync_n$_DFF_PN0_/Q``
     - ``u_out_fifo.rd_gray[9]$_DFF_PN0_/RESET_B``
     - +0.876
     - 5 stages, 0.88 ns of data path, largest sg13g2_dfrbpq_1 0.32 ns, buffers 0.56 ns, launch clock 1.94 ns
   * - shift
     - slow
     - gating setup
     - ``u_labeler.delay_valid[1]$_DFF_PN0_/Q``
     - ``u_labeler.u_stats_engine.closing_group[10].u_gate.u_gate/GATE``
     - +31.938
     - 31 stages, 6.14 ns of data path from the labeler's close logic; the gate's clock arrives 0.87 ns before the launch (flow's extraction)
   * - shift
     - slow
     - gating hold
     - ``u_split.finish_wr[1]$_DFFE_PN0P_/Q``
     - ``u_split.finish_entry[0].u_gate.u_gate/GATE``
     - +1.071
     - 2 stages from the finish write pointer; no hold margin is at risk (flow's extraction)
   * - shift
     - fast
     - setup
     - ``rst_n``
     - ``IO_BOND_u_pad_rst_n/pad``
     - +8.379
     - 2 stages, 0.12 ns of data path, largest in 0.12 ns, buffers 0.00 ns
   * - shift
     - fast
     - hold
     - ``u_out_fifo.rd_gray[3]$_DFF_PN0_/Q``
     - ``u_out_fifo.rd_gray[9]$_DFF_PN0_/SCD``
     - +0.117
     - 2 stages, 0.14 ns of data path, largest sg13g2_sdfrbpq_1 0.14 ns, buffers 0.00 ns, launch clock 0.89 ns
   * - shift
     - fast
     - recovery
     - ``rst_n``
     - ``u_reset_sync_core.rst_sync_n$_DFF_PN0_/RESET_B``
     - +7.627
     - 5 stages, 0.67 ns of data path, largest sg13g2_dfrbpq_1 0.28 ns, buffers 0.00 ns
   * - shift
     - fast
     - removal
     - ``u_reset_sync_fe.rst_sync_n$_DFF_PN0_/Q``
     - ``u_out_fifo.rd_gray[9]$_DFF_PN0_/RESET_B``
     - +0.296
     - 5 stages, 0.37 ns of data path, largest sg13g2_dfrbpq_1 0.13 ns, buffers 0.23 ns, launch clock 0.88 ns
   * - shift
     - fast
     - gating setup
     - ``u_labeler.l_left_present$_DFF_P_/Q``
     - ``u_labeler.u_stats_engine.u_op_queue.g_gated.g_entry[3].u_clock_gate.u_gate/GATE``
     - +36.029
     - 38 stages, 2.35 ns of data path; the gate's clock arrives 0.48 ns before the launch (flow's extraction)
   * - shift
     - fast
     - gating hold
     - ``u_labeler.mx_read_pipe[2]$_DFF_PN0_/Q``
     - ``u_split.candidate[0].u_gate.u_gate/GATE``
     - +0.346
     - 3 stages from the maxima read pipeline, clocks within 0.02 ns (flow's extraction)
   * - bist
     - slow
     - setup
     - ``u_labeler.u_return_queue.read_pointer[0]$_DFFE_PN0P_/Q``
     - ``u_labeler.l_first_root[3]$_DFF_P_/D``
     - +0.778
     - 54 stages, 6.98 ns of data path, largest sg13g2_sdfrbpq_1 0.36 ns, buffers 0.12 ns, launch clock 3.03 ns
   * - bist
     - slow
     - hold
     - ``u_labeler.mx_bm[7]$_DFF_P_/Q``
     - ``u_labeler.u_maxima.g_256x32.u_macro/A_BM[7]``
     - +0.307
     - 3 stages, 0.89 ns of data path, largest sg13g2_dlygate4sd3_1 0.59 ns, buffers 0.59 ns, launch clock 2.57 ns
   * - bist
     - slow
     - recovery
     - ``u_reset_sync_core.rst_sync_n$_DFF_PN0_/Q``
     - ``u_split.store_valid$_DFF_PN0_/RESET_B``
     - +5.552
     - 6 stages, 2.35 ns of data path, largest sg13g2_buf_16 0.73 ns, buffers 1.90 ns, launch clock 2.92 ns
   * - bist
     - slow
     - removal
     - ``u_reset_sync_fe.rst_sync_n$_DFF_PN0_/Q``
     - ``u_out_fifo.rd_gray[9]$_DFF_PN0_/RESET_B``
     - +0.876
     - 5 stages, 0.88 ns of data path, largest sg13g2_dfrbpq_1 0.32 ns, buffers 0.56 ns, launch clock 1.94 ns
   * - bist
     - slow
     - gating setup
     - ``u_labeler.delay_valid[1]$_DFF_PN0_/Q``
     - ``u_labeler.u_stats_engine.closing_group[10].u_gate.u_gate/GATE``
     - +1.392
     - 31 stages, 6.14 ns of data path from the labeler's close logic; the gate's clock arrives 0.87 ns before the launch (flow's extraction)
   * - bist
     - slow
     - gating hold
     - ``u_split.finish_wr[1]$_DFFE_PN0P_/Q``
     - ``u_split.finish_entry[0].u_gate.u_gate/GATE``
     - +1.071
     - 2 stages from the finish write pointer; no hold margin is at risk (flow's extraction)
   * - bist
     - fast
     - setup
     - ``u_labeler.u_return_queue.read_pointer[0]$_DFFE_PN0P_/Q``
     - ``u_labeler.l_first_root[4]$_DFF_P_/D``
     - +5.163
     - 60 stages, 2.88 ns of data path, largest sg13g2_sdfrbpq_1 0.15 ns, buffers 0.18 ns, launch clock 1.32 ns
   * - bist
     - fast
     - hold
     - ``u_labeler.u_stats_engine.st_men$_DFF_PN0_/Q``
     - ``u_labeler.u_stats.g_256x64.u_macro/A_MEN``
     - +0.106
     - 3 stages, 0.19 ns of data path, largest sg13g2_sdfrbpq_1 0.13 ns, buffers 0.00 ns, launch clock 1.14 ns
   * - bist
     - fast
     - recovery
     - ``u_reset_sync_core.rst_sync_n$_DFF_PN0_/Q``
     - ``u_bist.address[8]$_DFFE_PN0P_/RESET_B``
     - +6.866
     - 6 stages, 1.15 ns of data path, largest sg13g2_buf_16 0.43 ns, buffers 0.81 ns, launch clock 1.29 ns
   * - bist
     - fast
     - removal
     - ``u_reset_sync_fe.rst_sync_n$_DFF_PN0_/Q``
     - ``u_out_fifo.rd_gray[9]$_DFF_PN0_/RESET_B``
     - +0.296
     - 5 stages, 0.37 ns of data path, largest sg13g2_dfrbpq_1 0.13 ns, buffers 0.23 ns, launch clock 0.88 ns
   * - bist
     - fast
     - gating setup
     - ``u_labeler.l_left_present$_DFF_P_/Q``
     - ``u_labeler.u_stats_engine.u_op_queue.g_gated.g_entry[3].u_clock_gate.u_gate/GATE``
     - +5.483
     - 38 stages, 2.35 ns of data path; the gate's clock arrives 0.48 ns before the launch (flow's extraction)
   * - bist
     - fast
     - gating hold
     - ``u_labeler.mx_read_pipe[2]$_DFF_PN0_/Q``
     - ``u_split.candidate[0].u_gate.u_gate/GATE``
     - +0.346
     - 3 stages from the maxima read pipeline, clocks within 0.02 ns (flow's extraction)

Power
-----

The power check's instance report (``power/instances.tsv``, peak window,
typical corner) by class and by unit, from ``scripts/power_classes.py``, with
R23 for release 1.1. Sign-off's power figure adds the frame banks' idle share
of 13.3 mW to the activity power in both releases. Other logic counts the
fill, tie and antenna cells too.

.. list-table:: Peak-window activity power by class (mW)
   :header-rows: 1

   * - class
     - 1.1 cells
     - 1.1
     - 2.0 cells
     - 2.0
   * - flops
     - 11604
     - 54.97
     - 11604
     - 23.54
   * - clock gates
     - 5
     - 0.03
     - 481
     - 0.98
   * - clock tree
     - 2976
     - 32.53
     - 4674
     - 17.45
   * - other logic
     - 306891
     - 10.65
     - 278888
     - 9.47
   * - SRAMs
     - 12
     - 19.46
     - 12
     - 19.45
   * - pads
     - 408
     - 3.05
     - 485
     - 3.06
   * - total
     - 321896
     - 120.70
     - 296144
     - 73.94
   * - with the idle share (sign-off figure)
     - 
     - 133.98
     - 
     - 87.22

.. list-table:: Flop power by unit (mW)
   :header-rows: 1

   * - unit
     - flops
     - 1.1
     - 2.0
   * - ``u_labeler``
     - 2257
     - 11.09
     - 4.09
   * - ``u_labeler.u_merge_table``
     - 2048
     - 10.44
     - 0.00
   * - ``u_split``
     - 1471
     - 7.22
     - 3.60
   * - ``u_labeler.u_stats_engine``
     - 1039
     - 4.92
     - 1.77
   * - ``u_frame.u_frame_bank[*]``
     - 824
     - 4.83
     - 4.63
   * - ``u_split.u_seed_lane[*]``
     - 795
     - 4.16
     - 2.83
   * - ``u_labeler.u_return_queue``
     - 654
     - 2.94
     - 0.82
   * - ``u_split.u_centroid_div``
     - 369
     - 1.73
     - 1.73
   * - ``u_labeler.u_cluster_queue``
     - 315
     - 1.40
     - 0.05
   * - ``u_hit_fifo``
     - 249
     - 1.07
     - 0.47
   * - ``u_split.u_reciprocal``
     - 158
     - 1.06
     - 1.06
   * - ``u_labeler.u_maxima_queue``
     - 211
     - 0.90
     - 0.15
   * - ``u_out_fifo``
     - 249
     - 0.62
     - 0.44
   * - ``u_filter``
     - 100
     - 0.45
     - 0.11
   * - ``u_out_fmt``
     - 86
     - 0.40
     - 0.06
   * - ``u_labeler.u_stats``
     - 64
     - 0.28
     - 0.28

The workload run's power (``make workload-power``, the whole ``+test=workload``
run at the typical corner, no idle share) is 81.49 mW on the R27 layout and
126.61 mW on R23's. BIST and shift power from ``make mode-power`` (typical,
estimates) are 46.3 mW and 61.9 mW, against 79.8 mW and 59.1 mW in 1.1:
shift rises a little, because every gate opens in ``shift`` and the gated
branches add clock buffers.

Supply
------

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - static IR drop at the peak power (limit 1.6%)
     - 0.85% (10.2 mV)
     - 0.54% (6.4 mV)
   * - worst current density at 1.25x, share of the allowance (70% of
       DCCURRENTDENSITY)
     - 32.1%, Metal1 rail at (2385.53, 1863.54)-(2385.79, 1863.54)
     - 29.2%, Metal1 rail at (1098.59, 1375.92)-(1098.83, 1375.92)
   * - headroom, power scale at which every point stays under the allowance
     - 3.899x
     - 4.277x
   * - pad currents in the IR solve (5 pads, 70.1 mA in all)
     - east 21st 23.1 mA, east 4th 21.9 mA, west 16.1 mA, north 5.2 mA,
       south 3.8 mA
     - west 23.9 mA, east 22nd 20.1 mA, east 5th 18.7 mA, north 4.8 mA,
       south 2.7 mA

The TopMetal2 straps of the 2,220 um core still stop short of the east and
west ring (R4-5): of 29 VDD straps 2 reach the west ring and 9 the east one,
and of 30 VSS straps 13 and 17. The grid generator ends a strap at the last
TopMetal1 strap where its extension would come within 5 um of a pad join,
which it draws on TopMetal2 at every pad, two 5 um joins 10 um apart per
supply pin. A trial floorplan with ``add_pdn_ring -connect_to_pad_layers
TopMetal1`` drew the same joins and the same straps. The straps were left as
they are, since IR is 0.85% against 1.6% and no point is over half its
current allowance.

Clocks and resets
-----------------

``make clock-check`` (R27's own checks): ``clk_fe`` insertion at the slow
corner 2.400 to 2.775 ns (limit 3.5 ns, 2.05 to 2.40 ns in 1.1), ``clk_core``
3.113 to 3.647 ns, port-register spread at most 0.220 ns. The reset trees
give every ``clk_core`` register four buffers from its synchronizer (1,633
reset pins) and every ``clk_fe`` register three (210). At the slow corner the
flow's extraction reads recovery +5.846 ns and removal +0.871 ns, and the
arrival at the reset pins 1.22 to 4.87 ns from the clock source; at the fast
corner removal is +0.291 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make xcheck``
     - XCHECK PASS after 402 ``clk_fe`` cycles
   * - ``make equivalence-final``
     - proved equal, with ``scan_en`` at 0
   * - ``make floorplan-check-final``
     - pass, 52.3% of the 2,220 um core
   * - ``make floorplan-check-outline-fault``
     - 1.1 outline 51.8% (inside the band), 1,840 um core 76.0% fails
   * - ``make scan-shift-final``
     - pass, chains of 2,900 / 2,900 / 2,900 / 2,899
   * - ``make clock-check``, ``make tm2-spacing``, ``make current-density``
     - pass, 0 TM2.bR violations
   * - ``make bist-netlist``
     - pass, 5,840 ``clk_fe`` cycles, status ``20018000``
   * - ``make mode-power``
     - pass, BIST 46.347 mW, shift 61.882 mW
   * - ``make peak-idle``
     - pass, 0 idle cycles of each kind in the window
   * - ``make gate-open``, ``make equivalence-release`` (not part of ``make
       signoff``)
     - 481 gates, 8,671 flops; proved equal to ``8f53500`` with the gates read
       as enables, and the fault copy fails

Release run and views
---------------------

R28, the release run on the R27 build, gave SIGNOFF PASS with 30 checks
passed, the record check among them (22 of 22 figures equal to
``runs/signoff.csv``); frozen, rebuilt, levels and faults had nothing to
judge. At a release of over 10,000 cells the command runs the kit's main DRC
rules and density without the extra rules, which R27 ran.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2020 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 2106 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pamir_clu: 30 passed; not applicable: frozen, rebuilt, levels, faults

R29 built the hand-off views (``make views``) and read them back against
R28's report (``make views-check``): all 12 sessions pass. The views read
setup +0.027 to +0.111 ns and hold +0.001 to +0.011 ns over sign-off's, the
largest being ``shift`` setup at the slow corner (+6.646 against +6.534 ns),
inside the allowances of 0.15 and 0.03 ns. ``make views-check-fault`` still
fails on the cut SPEF as it must.
