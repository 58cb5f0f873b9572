R43 to R46: release 3.1 sign-off
================================

R43: whole run from a clean checkout
------------------------------------

R43 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
``2078f76`` with an empty build folder and an empty home folder. It built
every stage of 3.0, found the routed database equal to
``runs/base_3_0.sha256``, made the metal-only change, sealed and filled both
GDS files, ran the whole sign-off of ``signoff/pamir_clu_eco.toml`` with the
kit's extra DRC rules, and then ``make eco-own-checks``. It ended after
9,606 s with make's exit 2, from the clock check alone.

The stages gave what R42 gave, to the last figure of the stage logs: the
same 14 spares, the same three tree leaves, the scan link between
``u_out_fmt.header_pending`` and ``u_out_fmt.held_valid``, 37 nets touched,
0 DRC markers and 0 antenna faults, and the mapping equal to
``eco/spares_used.txt``. The sign-off run::

   PASS  lock         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 164 of 37199 compare points rest on 20000 random cycles
   PASS  lvs          27 of 27 items passed, 2543 s
   PASS  drc          3 of 3 items passed, 7262 s
           note: not counted: 984 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        13 of 13 items passed
   SIGNOFF PASS pamir_clu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record wrote 20 figures to ``runs/signoff.csv``. Figures from
``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - R43
   * - ``power_mw``
     - 87.75
   * - setup slack, func and bist, slow / typical / fast (ns)
     - +0.861 / +2.707 / +3.191
   * - hold slack, func and bist, slow / typical / fast (ns)
     - +0.348 / +0.220 / +0.104
   * - setup and recovery, shift, slow / typical / fast (ns)
     - +6.980 / +7.595 / +7.942 (recovery of the synchronizers' first stages
       from ``rst_n``)
   * - hold slack, shift, slow / typical / fast (ns)
     - +0.393 / +0.230 / +0.104
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 38
   * - IR drop VDD, VSS
     - 0.616% (7.39 mV), 0.613% (7.35 mV)
   * - utilization, port skew
     - 51.54%, 0.082 ns
   * - lines, branches, mutants, control mutants
     - 99.03%, 98.37%, 26 of 30, 20 of 20
   * - ``synth_cells`` of the patched RTL
     - 59,503

The worst paths at the change's ends, from sign-off's ``timing/MODE/CORNER/sta.tsv``
(endpoints on the flag's pins, on ``u_out_fifo.a_din_q[22]``'s D and on the
next chain flop's SCD, and every path that a used spare launches):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup (ns)
     - worst hold (ns)
   * - func, bist
     - slow
     - +3.023, ``u_labeler.cfg_reg[4]`` to the flag's D
     - +0.553, the flag to ``u_out_fmt.held_valid``/SCD
   * - func, bist
     - typical
     - +5.240
     - +0.326
   * - func, bist
     - fast
     - +6.414
     - +0.193
   * - shift
     - slow
     - +33.569
     - +0.553
   * - shift
     - typical
     - +35.786
     - +0.326
   * - shift
     - fast
     - +36.960
     - +0.193

The link into the flag (``header_pending`` to the flag's SCD) holds +0.634 ns
slow and +0.218 ns fast in ``shift``, and the link out +0.553 and +0.193 ns.
The flag's removal is +1.822 ns slow and +0.743 ns fast, and its recovery
+5.948 and +7.261 ns. Removal over all reset pins is +1.536 ns slow and
+0.604 ns fast, recovery +4.137 ns slow, as in 3.0.

The own checks on the 3.1 chip, from the make log, with the proof's verdict in
the project's words and the per-chain, per-case and per-mode lines joined::

   XCHECK PASS after 402 clk_fe cycles
   equivalence-final: proved, the ECO's final netlist equal to the patched RTL with scan_en at 0 (exit 0)
   check_floorplan: scan_chains            pass  4 chains of 2906, 2907, 2906, 2905 flops, 1 used spare flops in them
   check_floorplan: spare_groups           pass  71 of 71 groups complete, 14 used as listed with 31 inputs off their ties, 0 other pins off their group's tie or foreign to it, 0 inputs of used spares on it
   check_floorplan: spare_distance         pass  worst 315 um from hold29002 in the north region, at most 360 um on the 5 um grid
   check_floorplan: 0 failed
   floorplan-check-outline-fault: the 1,840 um core fails as it must
   strap_report: PASS
   clock_check: MISS: func/slow: clk_fe insertion 3.543 ns at u_reset_sync_fe.rst_sync_n$_DFF_PN0_/CLK over 3.5 ns
   clock_check: FAIL
   tm2_spacing: PASS
   current_density: VDD stays under 70% up to 4.237x the IR run's power (Metal1 at (1958.3600, 1160.4600)-(1958.6200, 1160.4600))
   current_density: VSS stays under 70% up to 4.618x the IR run's power (Metal1 at (1771.0900, 1504.4400)-(1771.3500, 1504.4400))
   pad_currents: VDD, 5 pads, 70.6 mA in all
   pad_currents: VSS, 5 pads, 70.6 mA in all
   bist_netlist: busy fell after 5840 clk_fe cycles (116.8 us)
   bist_netlist: status record 20018000, expected 20018000
   mode_power: bist total 46.726 mW
   mode_power: shift total 58.902 mW
   peak-idle: pass, at most 0 idle cycles of each kind in the window
   scan_shift: chain 0 length 2906, 1 length 2907, 2 length 2906, 3 length 2905; PASS
   mask_diff: PASS: 13 layers differ, all of them metal or via layers
   netlist_cases: rtl, synth and final: cut/config, workload_cut/workload and lanes/config pass; PASS
   floorplan-check-used-fault: the short list fails the chain and spare checks as it must
   scan-shift-used-fault: the short list fails as it must

The clock check's table at the slow corner, on the final stage's wires with
the LEF's cut resistances: ``clk_fe`` 454 registers from 2.409 to 3.543 ns,
``clk_core`` 11,243 from 2.833 to 3.944 ns. The miss is the one of R42, and
``make signoff`` fails on it.

R44: release run
----------------

R44 is ``signoff run signoff/pamir_clu_eco.toml -j 8 --release --out
build/signoff_release`` on the R43 build, started once R43 had ended. It
ended after 2,771 s with exit 0::

   PASS  rtl          7 of 7 items passed, 1926 s
   PASS  lvs          27 of 27 items passed, 2498 s
   PASS  drc          3 of 3 items passed, 2758 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pamir_clu_eco: 31 passed; not applicable: rebuilt, levels, faults

Every other check passed as in R43, and the record compared the 22 figures of
``runs/signoff.csv`` that R43 wrote.

R45: views
----------

On the R43 build, ``make eco-views THREADS=8`` wrote all twelve views into
``build/eco/views`` on the wires of R43's sign-off run, and ``make
eco-views-check THREADS=8`` read them back against R43's report: all twelve
sessions pass. ``make eco-views-check-fault THREADS=8`` fails as it must on
its three copies. Slack in ns, views / sign-off:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func, bist
     - slow
     - +0.862 / +0.861
     - +0.348 / +0.348
   * - func, bist
     - typical
     - +2.671 / +2.707
     - +0.220 / +0.220
   * - func, bist
     - fast
     - +3.170 / +3.191
     - +0.104 / +0.104
   * - shift
     - slow
     - +6.980 / +6.980
     - +0.393 / +0.393
   * - shift
     - typical
     - +7.595 / +7.595
     - +0.230 / +0.230
   * - shift
     - fast
     - +7.942 / +7.942
     - +0.104 / +0.104

The three model sessions give +3.114, +4.642 and +5.278 ns of port-path
setup at the slow, typical and fast corners, against +3.117, +4.647 and
+5.278 ns on the netlist. The annotation row counts 32 drivers without wire,
the 66 port nets and 1,051 open spare outputs apart (1,065 in 3.0, less the
14 used spares' outputs).

R46: CI
-------

``.ci/run`` in a clean clone of ``2078f76`` with an empty home folder and
only ``PATH`` in the environment ran ``make ci`` at the default
``THREADS=8``: exit 0 after 457 s, the 3.1 part (``make eco-ci``) in 35 s.
