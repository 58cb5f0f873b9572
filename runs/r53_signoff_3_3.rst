R53: release 3.3 sign-off
=========================

R53: whole run from a clean checkout
------------------------------------

R53 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
``cb58540`` with an empty build folder and the locked files beside it. It
built every stage from synthesis to the sealed, filled GDS, ran the whole
sign-off of ``signoff/pamir_clu.toml`` with the kit's extra DRC rules, and
then ``make own-checks``. The sign-off run passed; one own check ended with no
answer, so make ended with exit 2 after 7,588 s. The stage logs equal those of
R52's last layout build, whose netlist is the same.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        16 of 16 items passed, 51 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  placement    3 of 3 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 99 s
   PASS  grid         11 of 11 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  crossings    11 of 11 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  parasitics   3 of 3 items passed, 380 s
   PASS  electrical   28 of 28 items passed, 380 s
   PASS  slack        63 of 63 items passed, 390 s
   PASS  corners      15 of 15 items passed, 390 s
   PASS  macros       19 of 19 items passed, 398 s
   PASS  clocks       18 of 18 items passed, 531 s
   PASS  constrained  26 of 26 items passed, 538 s
   PASS  sdc          33 of 33 items passed, 578 s
   PASS  routing      6 of 6 items passed, 582 s
   PASS  gatesim      24 of 24 items passed, 804 s
   PASS  power        4 of 4 items passed, 805 s
   PASS  mutants      2 of 2 items passed, 961 s
   PASS  ir           2 of 2 items passed, 1010 s
   PASS  rtl          7 of 7 items passed, 1448 s
           note: not a full proof: 157 of 38036 compare points rest on 20000 random cycles
   PASS  lvs          27 of 27 items passed, 3300 s
   PASS  drc          3 of 3 items passed, 6359 s
           note: not counted: 984 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        8 of 8 items passed, 0 s
   figures: synth_cells=61536 cell_area_um2=1.4717e+06 power_mw=84.528 setup_slack_ns=0.94599 hold_slack_ns=0.10141
   SIGNOFF PASS pamir_clu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote its 20 figures to ``runs/signoff.csv`` (rows
``pamir_clu``), which the record commit carries. The mutants check caught 28
of 30 mutants and 19 of 20 control mutants; the survivor among the control
mutants, the labeler's wait for queued clusters before ``ERROR_CLEAR`` stuck
off, is caught by the ``clear_wait`` case that followed (``8631471``): R54,
``make function THREADS=6`` at that commit, passed lock, design, bench,
coverage and mutants with 28 of 30 mutants and 20 of 20 control mutants.

.. list-table:: Sign-off figures (``report.json``)
   :header-rows: 1

   * - figure
     - release 3.2 (R48)
     - release 3.3 (R53)
   * - setup slack, func, slow / typical / fast (ns)
     - +0.990 / +2.815 / +3.240
     - +0.946 / +2.731 / +3.205
   * - hold slack, func, slow / typical / fast (ns)
     - +0.296 / +0.186 / +0.113
     - +0.306 / +0.177 / +0.101
   * - shift, setup slow and hold fast (ns)
     - +7.087 / +0.115
     - +7.040 / +0.101
   * - recovery slow, removal slow / fast (ns)
     - +4.786, +1.580 / +0.650
     - +4.796, +1.509 / +0.608
   * - peak-window power, typical (mW)
     - 85.98 (window to 49,770 ns, 1.66 mW a bank added)
     - 84.53 (window to 47,770 ns, 1.70 mW a bank added)
   * - IR drop, VDD / VSS
     - 0.59% (7.08 mV) / 0.61% (7.31 mV)
     - 0.58% (6.97 mV) / 0.59% (7.08 mV)
   * - synthesized cells, routed cells, utilization
     - 61,042, 81,325, 51.53%
     - 61,536, 81,682, 51.84%
   * - coverage, lines / branches
     - 99.1% / 98.5%
     - 99.1% / 98.5%
   * - mutants, all / control
     - 27 of 30 / 20 of 20
     - 28 of 30 / 19 of 20
   * - port-register skew (ns)
     - 0.276
     - 0.259

The worst setup path at the slow corner now ends in the split engine
(``u_split.store_member[1]``, the member test of a box read, +0.946 ns); the
labeler's merge-table lookup follows (``u_labeler.l_second_root[1]``,
+1.034 ns).

The own checks, from the make log:

.. code-block:: text

   XCHECK PASS after 402 clk_fe cycles
   eqcheck: Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   check_floorplan: utilization pass 51.8% of the 2220 um core, held to 51.5% to 52.5%
   check_floorplan: scan_chains pass 4 chains of 2976, 2976, 2976, 2975 flops
   floorplan-check-outline-fault: the 1,840 um core fails as it must
   strap_report: straps reaching the ring VDD west 29/29, VDD east 29/29, VSS west 30/30, VSS east 30/30
   scan_shift: PASS
   clock_check: PASS (func/slow clk_fe 2.275 to 2.817 ns, u_reset_sync_fe.rst_sync_n 2.571 ns)
   tm2_spacing: 0 violations ... PASS
   current_density: VDD stays under 70% up to 5.517x the IR run's power (Metal1)
   current_density: VSS stays under 70% up to 4.221x the IR run's power (Metal1)
   pad_currents: VDD, 5 pads, 68.1 mA in all; VSS, 5 pads, 68.1 mA in all
   bist_netlist: busy fell after 5840 clk_fe cycles (116.8 us), status record 20018000
   mode_power: bist total 45.906 mW, shift total 59.107 mW
   peak-idle: pass, at most 0 idle cycles of each kind in the window
   netlist_cases: cut, workload_cut and lanes pass on the RTL, the synthesized and the final netlist
   workload-small: 1 passed, 0 failed (busy_cycles 0)
   workload-grid: 1 passed, 0 failed (busy_cycles 0)

R53b: the final netlist's proof
-------------------------------

The proof of the final netlist against the RTL (``make equivalence-final``,
``scan_en`` at 0) ended after three minutes with no answer: the checker paired
no registers, and the points that differed in its runs were the photon
entries' centroids, which the split engine forms from
``finish_cmin[finish_rd]``. The finish queue has six entries under a 3-bit
pointer, so the RTL reads no entry at pointer values 6 and 7, which never
occur; the RTL gives an x there and synthesis a don't-care. With the job's
golden x free the checker must match every value of that x. Naming the reset
(``rst_n`` low for 12 ticks) ran out of its 1,800 s with no answer as well.
With the golden's x a don't-care the proof passed in seconds, and with the
reset named as well.

The job now takes the golden's x as a don't-care (``f716fe3``, in
``tools/eqcheck_job.sh``). R53b is ``make -k own-checks THREADS=8`` on R53's
build in the same clone at ``f716fe3``: every own check passed, the proof
among them (``eqcheck: exit 0``, equivalent in mode replace with registers
free and ``scan_en`` at 0), and make ended with exit 0.

R55 and R56: release run and CI
-------------------------------

R55 is ``signoff run signoff/pamir_clu.toml -j 8 --release --out
build/signoff_release`` on R53's build in the same clone, at the release
commit ``128867f`` (tag ``v3.3``), whose design, constraints and flow are
those of ``cb58540``. It ended with SIGNOFF PASS, 30 checks passed, the record
check 22 of 22 against ``runs/signoff.csv``, after 2,538 s::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pamir_clu: 30 passed; not applicable: frozen, rebuilt, levels, faults

R56 is ``.ci/run`` from a clean clone of ``128867f`` with an empty home: the
model's self-test, the function checks through the sign-off command (the
extra benches among them), the unit tests and six lanes, the flow through
placement with its checks and faults, equivalence and the early sign-off
run. It ended with exit 0 after 376 s.

Not run: the extra bench cases on the netlists other than cut, workload_cut
and lanes; the hand-off views of the new layout.
