R48 to R50: release 3.2 sign-off
================================

R48: whole run from a clean checkout
------------------------------------

R48 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
``edf9ba9`` with an empty build folder and the locked files beside it. It
built every stage from synthesis to the sealed, filled GDS, ran the whole
sign-off of ``signoff/pamir_clu.toml`` with the kit's extra DRC rules, and
then ``make own-checks``. It ended with exit 0 after 6,692 s (1:51:32). The
stage logs equal those of R47's build 4 at ``7d22793``, whose design and flow
files are the same.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        16 of 16 items passed, 36 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  placement    3 of 3 items passed, 120 s
   PASS  antenna      1 of 1 items passed, 135 s
   PASS  crossings    11 of 11 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  grid         11 of 11 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  parasitics   3 of 3 items passed, 230 s
   PASS  electrical   28 of 28 items passed, 230 s
   PASS  slack        63 of 63 items passed, 253 s
   PASS  corners      15 of 15 items passed, 253 s
   PASS  exceptions   3 of 3 items passed, 352 s
   PASS  clocks       18 of 18 items passed, 353 s
   PASS  constrained  26 of 26 items passed, 354 s
   PASS  sdc          33 of 33 items passed, 354 s
   PASS  gatesim      24 of 24 items passed, 684 s
   PASS  macros       19 of 19 items passed, 697 s
   PASS  power        4 of 4 items passed, 697 s
   PASS  routing      6 of 6 items passed, 706 s
   PASS  ir           2 of 2 items passed, 869 s
   PASS  mutants      2 of 2 items passed, 916 s
   PASS  rtl          7 of 7 items passed, 1261 s
           note: not a full proof: 182 of 37568 compare points rest on 20000 random cycles
   PASS  lvs          27 of 27 items passed, 2643 s
   PASS  drc          3 of 3 items passed, 5687 s
           note: not counted: 984 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        8 of 8 items passed, 0 s
   figures: synth_cells=61042 cell_area_um2=1.4567e+06 power_mw=85.984 setup_slack_ns=0.98952 hold_slack_ns=0.11348
   SIGNOFF PASS pamir_clu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote its 20 figures to ``runs/signoff.csv`` (rows
``pamir_clu``), which this commit carries.

.. list-table:: Sign-off figures (``report.json``)
   :header-rows: 1

   * - figure
     - release 3.1 (R43)
     - release 3.2 (R48)
   * - setup slack, func, slow / typical / fast (ns)
     - +0.861 / +2.707 / +3.191
     - +0.990 / +2.815 / +3.240
   * - hold slack, func, slow / typical / fast (ns)
     - +0.348 / +0.220 / +0.104
     - +0.296 / +0.186 / +0.113
   * - shift, setup slow and hold fast (ns)
     - +8.203 / +0.104
     - +7.087 / +0.115
   * - peak-window power, typical (mW)
     - 87.75
     - 85.98
   * - IR drop, VDD / VSS
     - 0.62% / 0.61%
     - 0.59% (7.08 mV) / 0.61% (7.31 mV)
   * - synthesized cells, routed cells, utilization
     - 59,503, 80,510, 51.54%
     - 61,042, 81,325, 51.53%
   * - coverage, lines / branches
     - 99.0% / 98.4%
     - 99.1% / 98.5%
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - port-register skew (ns)
     - 0.082
     - 0.276

The own checks, from the make log:

.. code-block:: text

   XCHECK PASS after 402 clk_fe cycles
   equivalence-final: the final netlist is equal to the RTL with scan_en at 0, exit 0
   check_floorplan: utilization pass 51.5% of the 2220 um core, held to 51.5% to 52.5%
   check_floorplan: scan_chains pass 4 chains of 2937, 2937, 2937, 2936 flops
   floorplan-check-outline-fault: the 1,840 um core fails as it must
   strap_report: straps reaching the ring VDD west 29/29, VDD east 29/29, VSS west 30/30, VSS east 30/30
   scan_shift: PASS
   clock_check: func/slow clk_fe insertion 2.182 to 2.796 ns, u_reset_sync_fe.rst_sync_n 2.445 ns
   clock_check: PASS
   tm2_spacing: 0 violations ... PASS
   current_density: VDD stays under 70% up to 5.363x the IR run's power (Metal1)
   current_density: VSS stays under 70% up to 4.649x the IR run's power (Metal1)
   pad_currents: VDD, 5 pads, 69.1 mA in all; VSS, 5 pads, 69.1 mA in all
   bist_netlist: busy fell after 5840 clk_fe cycles (116.8 us), status record 20018000
   mode_power: bist total 45.418 mW, shift total 58.649 mW
   peak-idle: pass, at most 0 idle cycles of each kind in the window
   netlist_cases: cut, workload_cut and lanes pass on the RTL, the synthesized and the final netlist

The clock check reads the ``clk_fe`` reset synchronizer's second stage at
2.445 ns and the latest ``clk_fe`` register at 2.796 ns from the pad at the
slow corner, inside the 3.5 ns of the requirements, where R43 read 3.543 ns.
In sign-off's timing the reset trees keep recovery +4.786 ns and removal
+1.580 ns at the slow corner and removal +0.650 ns at the fast one (the flow's
final stage read +4.757, +1.550 and +0.616 ns). The worst front-end input,
``fe_data[5]``, keeps +3.354 ns of setup slack at the slow corner, and the
worst output, ``status[4]``, +3.922 ns.

Not run in R48: the extra bench cases on the netlists other than cut,
workload_cut and lanes, and ``make workload-small``, which fails on ``busy``
(DR-39).

R49: hand-off views
-------------------

R49 is ``make views views-check THREADS=8`` on R48's build. A first attempt
with ``THREADS=4`` rebuilt the synthesis, floorplan and placement stages,
whose stamps hold the thread count, and was stopped; ``make back-end
THREADS=8`` then rebuilt them, and the final DEF, netlist, GDS and SPEF came
out with R48's sha256 (``7a92637a...`` for the DEF), and the synthesized
netlist equal to one made with four threads. The views read back in all
twelve sessions:

.. code-block:: text

   func slow  setup +0.989 (sign-off +0.990)  hold +0.296 (+0.296)
   func typ   setup +2.781 (sign-off +2.815)  hold +0.186 (+0.186)
   func fast  setup +3.219 (sign-off +3.240)  hold +0.114 (+0.113)
   shift slow setup +7.087 (sign-off +7.087)  hold +0.350 (+0.350)
   shift typ  setup +7.658 (sign-off +7.658)  hold +0.198 (+0.198)
   shift fast setup +7.969 (sign-off +7.969)  hold +0.115 (+0.115)
   bist as func
   views-check: pass, 12 sessions

R50: release run
----------------

R50 is ``signoff run signoff/pamir_clu.toml -j 8 --release --out
build/signoff_release`` on R48's build, as R49 restored it. It ended with
SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and faults not
applicable), record 22 of 22 against ``runs/signoff.csv``, exit 0 after
2,719 s. At a release of this size the command runs the kit's main DRC rules
and not the extra ones, which R48 ran.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2016 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 2706 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pamir_clu: 30 passed; not applicable: frozen, rebuilt, levels, faults

R51: CI
-------

R51 is ``.ci/run`` in a clean clone of ``f88f6b9`` with an empty home
folder: the model's self-test, the bench, coverage and mutants, the unit
tests (the six-lane case included), the flow through placement with its
checks and faults, equivalence and the early sign-off run. It ended with
exit 0 after 413 s.
