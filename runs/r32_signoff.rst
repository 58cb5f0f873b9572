R32 to R35: release 2.1 sign-off
================================

R32 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``85bad55`` in a
fresh clone with an empty build folder and the locked files beside it. It
built release 2.0 again, checked its start database against
``runs/base_2_0.sha256``, applied the ECO, ran the whole sign-off of
``signoff/pamir_clu_eco.toml`` with the kit's extra DRC rules and then the
project's own checks on the ECO's chip. The sign-off run gave SIGNOFF PASS
with 30 checks passed, and rebuilt, levels, faults and record not applicable
(the record check wrote its 20 figures to ``runs/signoff.csv``, in the rows
``pamir_clu_eco``).

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed, 385 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  gatesim      24 of 24 items passed, 801 s
   PASS  slack        63 of 63 items passed, 240 s
   PASS  power        4 of 4 items passed, 984 s
   PASS  ir           2 of 2 items passed, 1175 s
   PASS  rtl          7 of 7 items passed, 1780 s
   PASS  lvs          27 of 27 items passed, 2360 s
   PASS  drc          3 of 3 items passed, 6588 s
           note: not counted: 984 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2)
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS pamir_clu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The run wrote nothing to ``signoff/pending``, which stays empty. The make
target exited 0 after the own checks on the ECO's chip:

.. code-block:: text

   base_check: the start database equals its record
   reset_xcheck: PASS (build/eco/files.f, 400 clk_fe cycles)
   equivalence-final-eco: proved equal (exit 0), the ECO's final netlist against the patched RTL, scan_en at 0
   check_floorplan: utilization pass 52.3% of the 2220 um core; 0 failed
   floorplan-check-outline-fault: the 1,840 um core fails as it must
   clock_check: PASS
   tm2_spacing: PASS
   current_density: VDD stays under 70% up to 3.859x the IR run's power (Metal1)
   current_density: VSS stays under 70% up to 4.272x the IR run's power (Metal1)
   current_density: PASS
   bist_netlist: busy fell after 5840 clk_fe cycles (116.8 us); status record 20018000; PASS
   mode_power: bist total 46.451 mW; shift total 61.417 mW; PASS
   scan_shift: chain 0 length 2906, 1 length 2906, 2 length 2906, 3 length 2905; PASS
   peak-idle: pass, at most 0 idle cycles of each kind in the window

The ECO
-------

The start check found 2.0's DEF and GDS as R27 left them (the checksums of
``runs/base_2_0.sha256``). The netlist patch found 24 new registers and 49
changed register inputs (``u_filter.ds_valid`` and bits 27 to 38 of the four
cluster-queue entries), copied 212 cells and reused 227 nets of 2.0 that its
exact check proved equal. The stages then took 23 s in all:

.. code-block:: text

   eco: 83778 start cells locked
   eco: 24 registers and 212 cells added, 49 inputs moved
   eco: 14 dead cells swept
   eco: new cells placed 12.9 um on average from the centre of their connections
   eco: chain 0 takes 6 flops between u_labeler.g_touched[11].cur_byte[7] and u_labeler.g_touched[11].prev_byte[5]
   eco: chain 1 takes 6 flops between u_frame.u_frame_bank[3].addr[5] and u_frame.u_frame_bank[3].u_macro.dout_q[31]
   eco: chain 2 takes 6 flops between u_labeler.last_row[2] and u_labeler.g_wbuf[3].row[4]
   eco: chain 3 takes 6 flops between u_out_fmt.header_trigger[4] and u_config.u_ack_sync.stage1
   eco: 516 changed nets, 268 of them had wires
   stage: eco patch took 3 s, exit 0
   area: repair 84041 cells (41 buffers added by repair and hold repair)
   stage: eco repair took 8 s, exit 0
   eco: 1 diodes after antenna repair
   eco: 0 DRC markers after the ECO route
   stage: eco route took 5 s, exit 0
   area: final 84042 cells, utilization 52.3% of 4925869 um2
   stage: eco final took 7 s, exit 0
   stage: gds took 634 s

Sign-off's ``[frozen]`` check against the 2.0 routed DEF counted 277 cells
added, 14 removed (the swept gates), 0 resized and 0 moved, and 907 nets
rerouted; ports, pins, pin order, outline, placement and clock tree have no
change but the 14 swept gates and the 24 new clock-tree sinks that the
``except`` list names. A trial of the same check with ``FILLER_*`` added to
that list failed (``fail listed: 1 frozen.except names that match no
change: FILLER_*``), since the check does not count fill cells; they are
therefore not listed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R32
     - goal or limit
   * - peak power (typical, with the 13.3 mW idle share)
     - 87.39 mW (internal 56.03, switching 18.05, leakage 0.02; clock
       18.46, macros 32.73, pads 3.06)
     - at most 105 mW
   * - setup, func and bist, slow / typ / fast
     - +0.776 / +3.595 / +5.161 ns
     - slow at least +0.562 ns
   * - hold, func and bist, slow / typ / fast
     - +0.307 / +0.186 / +0.106 ns
     - fast at least +0.093 ns
   * - setup, shift, slow / typ / fast
     - +6.523 / +7.225 / +7.620 ns
     - >= 0
   * - hold, shift, slow / typ / fast
     - +0.364 / +0.217 / +0.110 ns
     - >= 0
   * - IR drop at the peak power
     - VDD 0.852% (10.2 mV), VSS 0.537% (6.4 mV)
     - 1.6%
   * - current density at 1.25 times, worst point
     - VDD Metal1 32.4% of the allowance, VSS Metal1 29.3%
     - 70% of DCCURRENTDENSITY
   * - clock slew, port-register spread
     - 65.5 ps (``u_filter.min_charge[1]``), 0.175 ns
     - 150 ps, 0.6 ns
   * - synthesized cells, registers
     - 59,129 (56,106 logic cells), 11,627
     - 1.5 times 64,000
   * - cells after the ECO, utilization
     - 84,042, 52.35%
     - 51.5% to 52.5%
   * - coverage, lines and branches
     - 99.03%, 98.37%
     - 90%
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 26, 14

The worst path through the new cells, from sign-off's timing of the endpoints
that the ECO added or changed and the paths that start at its flops: setup
+1.395 ns at the slow corner, ``u_labeler.cfg_reg[4]`` to
``u_config.cfg_min_charge[4]/D`` (the register-6 write's enable
multiplexer), and hold +0.129 ns at the fast corner, ``u_filter.min_charge[1]``
to ``u_filter.min_charge[2]/SCD`` (a scan hop between two new flops). The
cut's compare into ``u_filter.ds_valid`` keeps +5.749 ns at the fast corner;
the flow's own report of the final stage gives +1.236 ns for it at the slow
corner.

Worst paths
-----------

``scripts/worst_paths.py --rst`` on R32's timing folder gives the worst path
of each check per mode at the slow and the fast corner. The ``bist`` rows
equal ``func``'s and are left out. In ``shift`` the ``rst_n`` path to its own
bond pad under the 8.5 ns maximum delay has a row of its own (``reset pad``),
and the scan paths are named apart (R5-1). The setup paths are those of 2.0:
the ECO's logic is not on them.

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
     - +0.776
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
     - ``u_bist.address[8]$_DFFE_PN0P_/RESET_B``
     - +5.544
     - 6 stages, 2.23 ns of data path, largest sg13g2_buf_16 0.74 ns, buffers 1.62 ns, launch clock 2.93 ns
   * - func
     - slow
     - removal
     - ``u_reset_sync_core.rst_sync_n$_DFF_PN0_/Q``
     - ``u_config.cfg_min_charge[7]$_DFFE_PN0P_/RESET_B``
     - +0.757
     - 3 stages, 0.65 ns of data path, largest sg13g2_dfrbpq_1 0.31 ns, buffers 0.20 ns, launch clock 2.60 ns
   * - func
     - slow
     - gating setup
     - ``u_labeler.delay_valid[1]$_DFF_PN0_/Q``
     - ``u_labeler.u_stats_engine.closing_group[10].u_gate.u_gate/GATE``
     - +1.406
     - not among the report's listed paths
   * - func
     - slow
     - gating hold
     - ``u_split.finish_wr[1]$_DFFE_PN0P_/Q``
     - ``u_split.finish_entry[0].u_gate.u_gate/GATE``
     - +1.071
     - not among the report's listed paths
   * - func
     - slow
     - reset pad
     - ``rst_n``
     - ``IO_BOND_u_pad_rst_n/pad``
     - +8.203
     - not among the report's listed paths
   * - func
     - fast
     - setup
     - ``u_labeler.u_return_queue.read_pointer[0]$_DFFE_PN0P_/Q``
     - ``u_labeler.l_first_root[4]$_DFF_P_/D``
     - +5.161
     - 60 stages, 2.88 ns of data path, largest sg13g2_sdfrbpq_1 0.15 ns, buffers 0.18 ns, launch clock 1.33 ns
   * - func
     - fast
     - hold
     - ``u_labeler.u_stats_engine.st_men$_DFF_PN0_/Q``
     - ``u_labeler.u_stats.g_256x64.u_macro/A_MEN``
     - +0.106
     - 3 stages, 0.19 ns of data path, largest sg13g2_sdfrbpq_1 0.13 ns, buffers 0.00 ns, launch clock 1.15 ns
   * - func
     - fast
     - recovery
     - ``u_reset_sync_core.rst_sync_n$_DFF_PN0_/Q``
     - ``u_bist.address[8]$_DFFE_PN0P_/RESET_B``
     - +6.860
     - 6 stages, 1.15 ns of data path, largest sg13g2_buf_16 0.43 ns, buffers 0.80 ns, launch clock 1.30 ns
   * - func
     - fast
     - removal
     - ``u_reset_sync_fe.rst_sync_n$_DFF_PN0_/Q``
     - ``u_out_fifo.rd_gray[9]$_DFF_PN0_/RESET_B``
     - +0.289
     - 5 stages, 0.37 ns of data path, largest sg13g2_dfrbpq_1 0.13 ns, buffers 0.23 ns, launch clock 0.88 ns
   * - func
     - fast
     - gating setup
     - ``u_labeler.l_left_present$_DFF_P_/Q``
     - ``u_labeler.u_stats_engine.u_op_queue.g_gated.g_entry[3].u_clock_gate.u_gate/GATE``
     - +5.486
     - not among the report's listed paths
   * - func
     - fast
     - gating hold
     - ``u_labeler.mx_read_pipe[2]$_DFF_PN0_/Q``
     - ``u_split.candidate[0].u_gate.u_gate/GATE``
     - +0.342
     - not among the report's listed paths
   * - func
     - fast
     - reset pad
     - ``rst_n``
     - ``IO_BOND_u_pad_rst_n/pad``
     - +8.379
     - not among the report's listed paths
   * - shift
     - slow
     - setup
     - ``u_scan_lockup_0/Q``
     - ``u_labeler.u_merge_table.g_entry[151].root[6]$_DFF_P_/SCD``
     - +17.952
     - 2 stages, 0.56 ns of data path, largest sg13g2_dllrq_1 0.55 ns, buffers 0.00 ns, launch clock 22.60 ns
   * - shift
     - slow
     - hold
     - ``u_labeler.a_token[28]$_DFF_P_/Q``
     - ``u_labeler.delay_token[0][28]$_DFF_P_/D``
     - +0.364
     - 2 stages, 0.32 ns of data path, largest sg13g2_sdfrbpq_1 0.31 ns, buffers 0.00 ns, launch clock 2.76 ns
   * - shift
     - slow
     - recovery
     - ``rst_n``
     - ``u_reset_sync_core.rst_sync_n$_DFF_PN0_/RESET_B``
     - +6.523
     - 5 stages, 1.51 ns of data path, largest sg13g2_dfrbpq_1 0.40 ns, buffers 0.00 ns
   * - shift
     - slow
     - removal
     - ``u_reset_sync_core.rst_sync_n$_DFF_PN0_/Q``
     - ``u_config.cfg_min_charge[7]$_DFFE_PN0P_/RESET_B``
     - +0.757
     - 3 stages, 0.65 ns of data path, largest sg13g2_dfrbpq_1 0.31 ns, buffers 0.20 ns, launch clock 2.60 ns
   * - shift
     - slow
     - gating setup
     - ``u_labeler.delay_valid[1]$_DFF_PN0_/Q``
     - ``u_labeler.u_stats_engine.closing_group[10].u_gate.u_gate/GATE``
     - +31.952
     - not among the report's listed paths
   * - shift
     - slow
     - gating hold
     - ``u_split.finish_wr[1]$_DFFE_PN0P_/Q``
     - ``u_split.finish_entry[0].u_gate.u_gate/GATE``
     - +1.071
     - not among the report's listed paths
   * - shift
     - slow
     - reset pad
     - ``rst_n``
     - ``IO_BOND_u_pad_rst_n/pad``
     - +8.203
     - 2 stages, 0.30 ns of data path, largest in 0.30 ns, buffers 0.00 ns
   * - shift
     - slow
     - scan-in setup
     - ``scan_in[3]``
     - ``u_labeler.search_low_q[6]$_DFF_P_/SCD``
     - +25.742
     - worst of 4 chains, 10 stages, 5.27 ns of data path, largest sg13g2_IOPadIn 0.94 ns, buffers 3.14 ns
   * - shift
     - slow
     - scan-in hold
     - ``scan_in[1]``
     - ``u_labeler.g_touched[5].cur_byte[6]$_DFFE_PN0P_/SCD``
     - +0.634
     - worst of 4 chains, not among the report's listed paths
   * - shift
     - slow
     - chain setup
     - ``u_labeler.delay_token[2][39]$_DFF_P_/Q``
     - ``u_labeler.u_cluster_queue.g_gated.g_entry[1].entry[31]$_DFF_P_/SCD``
     - +35.755
     - not among the report's listed paths
   * - shift
     - slow
     - chain hold
     - ``u_labeler.a_token[32]$_DFF_P_/Q``
     - ``u_labeler.delay_token[0][28]$_DFF_P_/SCD``
     - +0.366
     - 2 stages, 0.32 ns of data path, largest sg13g2_sdfrbpq_1 0.31 ns, buffers 0.00 ns, launch clock 2.76 ns
   * - shift
     - slow
     - lockup setup
     - ``u_scan_lockup_0/Q``
     - ``u_labeler.u_merge_table.g_entry[151].root[6]$_DFF_P_/SCD``
     - +17.952
     - 2 stages, 0.56 ns of data path, largest sg13g2_dllrq_1 0.55 ns, buffers 0.00 ns, launch clock 22.60 ns
   * - shift
     - slow
     - lockup hold
     - ``u_fe_port.data_q[14]$_DFF_P_/Q``
     - ``u_scan_lockup_0/D``
     - +0.929
     - not among the report's listed paths
   * - shift
     - slow
     - scan-out setup
     - ``u_labeler.u_return_queue.g_gated.g_entry[4].entry[57]$_DFF_P_/Q``
     - ``scan_out[1]``
     - +18.678
     - worst of 4 chains, 5 stages, 7.11 ns of data path, largest sg13g2_IOPadOut16mA 4.87 ns, buffers 0.70 ns, launch clock 3.01 ns
   * - shift
     - slow
     - scan-out hold
     - ``u_labeler.g_touched[5].prev_byte[7]$_DFFE_PN0P_/Q``
     - ``scan_out[0]``
     - +7.423
     - worst of 4 chains, not among the report's listed paths
   * - shift
     - fast
     - setup
     - ``u_scan_lockup_0/Q``
     - ``u_labeler.u_merge_table.g_entry[151].root[6]$_DFF_P_/SCD``
     - +18.483
     - 2 stages, 0.22 ns of data path, largest sg13g2_dllrq_1 0.21 ns, buffers 0.00 ns, launch clock 21.16 ns
   * - shift
     - fast
     - hold
     - ``u_out_fifo.rd_gray[3]$_DFF_PN0_/Q``
     - ``u_out_fifo.rd_gray[9]$_DFF_PN0_/SCD``
     - +0.110
     - 2 stages, 0.14 ns of data path, largest sg13g2_sdfrbpq_1 0.14 ns, buffers 0.00 ns, launch clock 0.90 ns
   * - shift
     - fast
     - recovery
     - ``rst_n``
     - ``u_reset_sync_core.rst_sync_n$_DFF_PN0_/RESET_B``
     - +7.620
     - 5 stages, 0.68 ns of data path, largest sg13g2_dfrbpq_1 0.29 ns, buffers 0.00 ns
   * - shift
     - fast
     - removal
     - ``u_reset_sync_fe.rst_sync_n$_DFF_PN0_/Q``
     - ``u_out_fifo.rd_gray[9]$_DFF_PN0_/RESET_B``
     - +0.289
     - 5 stages, 0.37 ns of data path, largest sg13g2_dfrbpq_1 0.13 ns, buffers 0.23 ns, launch clock 0.88 ns
   * - shift
     - fast
     - gating setup
     - ``u_labeler.l_left_present$_DFF_P_/Q``
     - ``u_labeler.u_stats_engine.u_op_queue.g_gated.g_entry[3].u_clock_gate.u_gate/GATE``
     - +36.032
     - not among the report's listed paths
   * - shift
     - fast
     - gating hold
     - ``u_labeler.mx_read_pipe[2]$_DFF_PN0_/Q``
     - ``u_split.candidate[0].u_gate.u_gate/GATE``
     - +0.342
     - not among the report's listed paths
   * - shift
     - fast
     - reset pad
     - ``rst_n``
     - ``IO_BOND_u_pad_rst_n/pad``
     - +8.379
     - 2 stages, 0.12 ns of data path, largest in 0.12 ns, buffers 0.00 ns
   * - shift
     - fast
     - scan-in setup
     - ``scan_in[3]``
     - ``u_labeler.search_low_q[6]$_DFF_P_/SCD``
     - +27.669
     - worst of 4 chains, 10 stages, 2.13 ns of data path, largest sg13g2_dlygate4sd3_1 0.38 ns, buffers 1.33 ns
   * - shift
     - fast
     - scan-in hold
     - ``scan_in[1]``
     - ``u_labeler.g_touched[5].cur_byte[6]$_DFFE_PN0P_/SCD``
     - +0.150
     - worst of 4 chains, not among the report's listed paths
   * - shift
     - fast
     - chain setup
     - ``u_labeler.a_token[29]$_DFF_P_/Q``
     - ``u_labeler.u_cluster_queue.g_gated.g_entry[1].entry[36]$_DFF_P_/SCD``
     - +37.739
     - not among the report's listed paths
   * - shift
     - fast
     - chain hold
     - ``u_out_fifo.rd_gray[3]$_DFF_PN0_/Q``
     - ``u_out_fifo.rd_gray[9]$_DFF_PN0_/SCD``
     - +0.110
     - 2 stages, 0.14 ns of data path, largest sg13g2_sdfrbpq_1 0.14 ns, buffers 0.00 ns, launch clock 0.90 ns
   * - shift
     - fast
     - lockup setup
     - ``u_scan_lockup_0/Q``
     - ``u_labeler.u_merge_table.g_entry[151].root[6]$_DFF_P_/SCD``
     - +18.483
     - 2 stages, 0.22 ns of data path, largest sg13g2_dllrq_1 0.21 ns, buffers 0.00 ns, launch clock 21.16 ns
   * - shift
     - fast
     - lockup hold
     - ``u_fe_port.data_q[14]$_DFF_P_/Q``
     - ``u_scan_lockup_0/D``
     - +0.304
     - not among the report's listed paths
   * - shift
     - fast
     - scan-out setup
     - ``u_labeler.u_return_queue.g_gated.g_entry[4].entry[57]$_DFF_P_/Q``
     - ``scan_out[1]``
     - +24.631
     - worst of 4 chains, 5 stages, 2.86 ns of data path, largest sg13g2_IOPadOut16mA 2.05 ns, buffers 0.22 ns, launch clock 1.31 ns
   * - shift
     - fast
     - scan-out hold
     - ``u_labeler.g_touched[5].prev_byte[7]$_DFFE_PN0P_/Q``
     - ``scan_out[0]``
     - +2.956
     - worst of 4 chains, not among the report's listed paths

R33: release run
----------------

``signoff run signoff/pamir_clu_eco.toml -j 8 --release --out
build/signoff/pamir_clu_eco_release`` on the R32 build, at ``0a1a73e``
(R32's commit with its record and ``runs/signoff.csv``), gave SIGNOFF PASS.
At a release of this size the command runs the kit's main rules and density
but not its extra rules, which R32 ran; the record check held the 20 main
figures and 2 more to R32's within 2%:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  frozen       7 of 7 items passed, 280 s
   PASS  gatesim      24 of 24 items passed, 823 s
   PASS  mutants      2 of 2 items passed, 878 s
   PASS  lvs          27 of 27 items passed, 2014 s
   PASS  drc          3 of 3 items passed, 2210 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pamir_clu_eco: 31 passed; not applicable: rebuilt, levels, faults

R34: views
----------

``make eco-views`` wrote the views of the R32 layout into
``build/eco/views`` (at ``85bad55``, after the GDS), and ``make
eco-views-check`` read them back against R32's report (at ``0a1a73e``). All
12 sessions passed:

.. code-block:: text

   func  slow  setup +0.803 ns, sign-off +0.776 ns, difference +0.027 ns (tolerance 0.150)
   func  slow  hold  +0.315 ns, sign-off +0.307 ns, difference +0.008 ns (tolerance 0.030)
   func  typ   setup +3.651 ns, sign-off +3.595 ns, difference +0.056 ns
   func  typ   hold  +0.190 ns, sign-off +0.186 ns, difference +0.003 ns
   func  fast  setup +5.196 ns, sign-off +5.161 ns, difference +0.035 ns
   func  fast  hold  +0.109 ns, sign-off +0.106 ns, difference +0.003 ns
   shift slow  setup +6.638 ns, sign-off +6.523 ns, difference +0.115 ns
   shift fast  hold  +0.127 ns, sign-off +0.110 ns, difference +0.017 ns
   views-check: pass, 12 sessions

R35: the cut cases on both netlists
-----------------------------------

Sign-off runs ``cut`` and ``workload_cut`` as extra benches, which count for
coverage and mutants on the RTL but are not run on the netlists and do not
bind at a release. R35 ran them as bench runs: a scratch copy of the ECO's
configuration and design description, in the R32 build, with the two runs
added to the bench's list (``signoff run ... --only bench,gatesim -j 4``):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 25 s
   PASS  gatesim      28 of 28 items passed, 406 s
   synth/test=config,cases=cut pass passes from seed1, seed2, seed3, ones
   synth/test=workload,cases=workload_cut pass passes from seed1, seed2, seed3, ones
   final/test=config,cases=cut pass passes from seed1, seed2, seed3, ones
   final/test=workload,cases=workload_cut pass passes from seed1, seed2, seed3, ones

``workload_cut`` gives ``busy_cycles`` 0, ``event_hits`` 600, ``split_pct`` 24
and ``port_load_pct`` 100 on the RTL and on the final netlist, the workload's
throughput figures of 2.0; 120.25 photons an event are sent against 129.41
without the cut.

CI and unit tests
-----------------

``.ci/run`` on a clean clone of ``6476da2`` with an empty ``HOME`` and
``THREADS=4``, beside the end of R33: ``ci exit 0 after 655 s``, its last
step the proof of the patched RTL's synthesis (``make eco-ci``, proved equal).
A first trial at ``6c27900`` ended the same way in about 15 minutes beside
R32's base build.

``make eco-unit`` at ``8ce34b0``: the filter's cut unit test passes on three
seeds and refuses a copy that compares with ``<=`` (``run.sh: the bad copy
failed as it must``, ``run.sh: PASS``), and the labeler's golden test passes
18 of 18 with the start token's new field.
