R64: release 3.4 sign-off
=========================

R64: whole run from a clean checkout
------------------------------------

R64 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
``64cafd5`` with an empty build folder and the locked files beside it. It
built every stage from synthesis to the sealed, filled GDS, ran the whole
sign-off of ``signoff/pamir_clu.toml`` with the kit's extra DRC rules, and
then ``make own-checks``. The sign-off run passed, every own check passed,
and make ended with exit 0 after 6,638 s. The layout stages give the figures
of R63, which built the same files with seven threads.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  bench        16 of 16 items passed, 39 s
   ...
   PASS  gatesim      24 of 24 items passed, 659 s
   PASS  power        4 of 4 items passed, 683 s
   PASS  routing      6 of 6 items passed, 763 s
   PASS  ir           2 of 2 items passed, 845 s
   PASS  mutants      2 of 2 items passed, 862 s
   PASS  rtl          7 of 7 items passed, 1289 s
           note: not a full proof: 186 of 38477 compare points rest on 20000 random cycles
   PASS  lvs          27 of 27 items passed, 2541 s
   PASS  drc          3 of 3 items passed, 5530 s
           note: not counted: 984 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=62427 die_area_um2=9.1204e+06 core_area_um2=4.9259e+06 cell_area_um2=1.4838e+06 power_mw=86.092 setup_slack_ns=0.92398 hold_slack_ns=0.10469
   SIGNOFF PASS pamir_clu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote its 20 figures to ``runs/signoff.csv`` (rows
``pamir_clu``), which the record commit carries. The mutants check caught 28
of 30 mutants (the survivors of release 3.3: the BIST reader's start edge and
a FIFO peer's zeroed flag) and 20 of 20 control mutants.

.. list-table:: Sign-off figures (``report.json``)
   :header-rows: 1

   * - figure
     - release 3.3 (R53)
     - release 3.4 (R64)
   * - setup slack, func, slow / typical / fast (ns)
     - +0.946 / +2.731 / +3.205
     - +0.924 / +2.863 / +3.310
   * - hold slack, func, slow / typical / fast (ns)
     - +0.306 / +0.177 / +0.101
     - +0.317 / +0.182 / +0.105
   * - shift, setup slow and hold fast (ns)
     - +7.040 / +0.101
     - +6.882 / +0.105
   * - recovery slow, removal slow / fast (ns)
     - +4.796, +1.509 / +0.608
     - +3.753, +1.627 / +0.673
   * - peak-window power, typical (mW)
     - 84.53
     - 86.09
   * - IR drop, VDD / VSS
     - 0.58% (6.97 mV) / 0.59% (7.08 mV)
     - 0.60% (7.20 mV) / 0.61% (7.31 mV)
   * - synthesized cells, routed cells, utilization
     - 61,536, 81,682, 51.84%
     - 62,427, 82,182, 52.08%
   * - coverage, lines / branches
     - 99.1% / 98.5%
     - 99.1% / 98.5%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 20 of 20
   * - port-register skew (ns)
     - 0.259
     - 0.106

The worst setup path at the slow corner is the labeler's merge-table lookup
again (``u_labeler.u_return_queue.read_pointer[1]`` to
``u_labeler.l_first_root[1]``, +0.924 ns). Recovery at the slow corner,
+3.753 ns, ends at ``u_labeler.hist_pending[0][1]``. Peak power is 1.56 mW
above R53's; where it went was not traced. The worst ``fe_data`` input keeps +3.418 ns of setup slack
(``fe_data[14]``) and the worst output +3.654 ns (``daq_data[2]``).

The own checks, from the make log:

.. code-block:: text

   XCHECK PASS after 402 clk_fe cycles
   eqcheck: exit 0
   check_floorplan: utilization pass 52.1% of the 2220 um core (1.484 mm2 cells with 0.0182 mm2 of spares, 1.082 mm2 macros, 214798 fillers not counted), held to 51.5% to 52.5%
   check_floorplan: scan_chains pass 4 chains of 3013, 3013, 3012, 3012 flops, 0 used spare flops in them
   check_floorplan: spare_distance pass worst 315 um from u_hit_fifo.u_ram.b_dout_q[0]$_DFF_P_ in the north region, at most 360 um on the 5 um grid
   floorplan-check-outline-fault: the 1,840 um core fails as it must
   strap_report: straps reaching the ring VDD west 29/29, VDD east 29/29, VSS west 30/30, VSS east 30/30; 13 joins at 10 pads, 10 supply pads
   scan_shift: PASS
   clock_check: PASS (func/slow clk_fe 2.029 to 2.458 ns, u_reset_sync_fe.rst_sync_n 2.255 ns; clk_core 2.433 to 2.986 ns)
   tm2_spacing: 0 violations ... PASS
   current_density: VDD stays under 70% up to 5.142x the IR run's power (Metal1)
   current_density: VSS stays under 70% up to 5.054x the IR run's power (Metal1)
   pad_currents: VDD, 5 pads, 69.4 mA in all; VSS, 5 pads, 69.4 mA in all
   bist_netlist: busy fell after 5840 clk_fe cycles (116.8 us), status record 20018000
   mode_power: bist total 46.855 mW, shift total 59.785 mW
   peak-idle: pass, at most 0 idle cycles of each kind in the window
   netlist_cases: PASS (cut, workload_cut and lanes on the RTL, the synthesized and the final netlist)
   workload-small, workload-grid, workload-lastpeak, workload-lastpeak-dense: 1 passed, 0 failed each (busy_cycles 0)

The reset trees reach 1,723 ``clk_core`` and 214 ``clk_fe`` reset pins through
four and three buffers (place log).

R65: hand-off views
-------------------

R65 is ``make views THREADS=8`` and ``make views-check THREADS=8`` on R64's
build in the same clone: the views were written on sign-off's wires in 16 s,
and the read-back passed 12 of 12 sessions (``views-check: pass, 12
sessions``). Worst slack, views / sign-off (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - ``func``, ``bist``
     - +0.924 / +0.924
     - +0.317 / +0.317
     - +2.829 / +2.863
     - +0.182 / +0.182
     - +3.289 / +3.310
     - +0.105 / +0.105
   * - ``shift``
     - +6.883 / +6.882
     - +0.317 / +0.317
     - +7.535 / +7.535
     - +0.182 / +0.182
     - +7.910 / +7.910
     - +0.105 / +0.105

The models' port paths: setup +3.418 / +4.605 / +5.273 ns and hold +1.287 /
+0.723 / +0.409 ns (slow, typical, fast). Annotation: 33 drivers without a
wire (at most 40), the 66 port nets without wire, 1,065 open spare outputs.

R66 and R67: release run and CI
-------------------------------

R66 is ``signoff run signoff/pamir_clu.toml -j 8 --release --out
build/signoff_release`` on R64's build in the same clone, at the release
commit ``8d5d696`` (tag ``v3.4``), whose design, constraints and flow are
those of ``64cafd5``. It ended with SIGNOFF PASS, 30 checks passed, the record
check 22 of 22 against ``runs/signoff.csv``, after 2,553 s; its DRC ran
without the kit's extra rules, which R64's run included::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pamir_clu: 30 passed; not applicable: frozen, rebuilt, levels, faults

R67 is ``.ci/run`` from a clean clone of ``8d5d696`` with an empty home: the
model's self-test, the function checks through the sign-off command (the
extra benches, the two lastpeak cases among them), the unit tests and six
lanes, the flow through placement with its checks and faults, equivalence
and the early sign-off run. It ended with exit 0 after 380 s.

Not run: the extra bench cases on the netlists other than cut, workload_cut
and lanes.
