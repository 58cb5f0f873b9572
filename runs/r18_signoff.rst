R18: make signoff from a clean checkout
=======================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
``874fb8a`` with an empty build folder (signoff 1.6d, 7,165 s in all): every
stage from synthesis to the sealed, filled GDS, the whole sign-off run, then
the project's own checks. The layout carries the rails that end at the rows
(R16), the new peak run (R17) with the frame banks' turnaround share added as
macro power, the BIST fault marches (R14) and the narrowed ``[[retimed]]``
list (R15)::

  PASS  gatesim      24 of 24 items passed, 658 s
  PASS  power        4 of 4 items passed, 755 s
          note: activity is counted from 10370 to 49770 ns of the run's 79789
  PASS  ir           2 of 2 items passed, 909 s
  PASS  mutants      2 of 2 items passed, 961 s
  PASS  rtl          7 of 7 items passed, 1569 s
          note: not a full proof: 141 of 37124 compare points rest on 20000 random cycles
  PASS  lvs          27 of 27 items passed, 2604 s
  FAIL  drc          3 of 4 items passed, 6208 s
          fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
               800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 2000.00) in pamir_clu
  SIGNOFF FAIL pamir_clu (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

The one failure is a Metal2 density window of the new routing, from (1200,
2000) to (2000, 2800) um, at 24.8% against 25%. ``metal_fill.py`` had
reported it and gone on::

  metal_fill: Metal2: top-up 33457 + 136465 squares, 0.304 mm2, 3 windows under 27%, lowest 24.6%
  metal_fill: Metal2: refill of 3879 squares with 3291 + 630 + 1164 squares, 0.067 mm2, 1 windows under 27%, lowest 24.8%

The fill now squeezes 1 um squares, with an origin that moves from round to
round, into what the sparse windows have left, and fails the GDS when a window
stays under the rule's 25% (R19). Lock was not applicable because the clone
has no locked files beside it; ``signoff lock`` is part of R19.

.. list-table:: Worst slack by mode and corner (ns), TNS 0 everywhere
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - func, bist
     - +0.562
     - +0.274
     - +3.501
     - +0.176
     - +5.072
     - +0.093
   * - shift
     - +5.770
     - +0.312
     - +6.898
     - +0.179
     - +7.538
     - +0.093

Power in the peak window is 133.98 mW at the typical corner: 120.7 mW from the
run's activity (pads 3.05 mW) and 13.3 mW added for the eight frame banks.
Static IR at that power is 1.37% (16.4 mV) on VDD and 0.73% (8.7 mV) on VSS,
so 1.71% and 0.91% at 1.25 times, under 2%.

``make current-density`` on these currents at 1.25 times passed. The worst
point of each rail as a share of the 70% allowance (the share of
DCCURRENTDENSITY itself is 0.7 times that):

.. list-table::
   :header-rows: 1

   * - rail
     - section
     - density at 1.25x
     - of the allowance
     - place (um)
   * - VDD
     - Metal1
     - 0.283 mA/um
     - 40.4%
     - (1949.97, 1409.94) to (1950.23, 1409.94)
   * - VDD
     - Metal3 to Metal5, east pad bus
     - 0.369 mA/um
     - 26.4%
     - (2721.0, 2100.0) to (2721.0, 2145.0)
   * - VDD
     - TopVia1
     - 0.251 mA/cut
     - 25.7%
     - (2568.04, 2612.10)
   * - VDD
     - pad joins
     - 0.724 mA/um
     - 6.5%
     - (2669.92, 707.0) to (2679.92, 707.0)
   * - VSS
     - Metal1
     - 0.231 mA/um
     - 33.0%
     - (564.54, 1065.96) to (567.36, 1065.96)
   * - VSS
     - TopVia1
     - 0.156 mA/cut
     - 15.9%
     - (2605.84, 2582.10)
   * - VSS
     - pad joins
     - 0.661 mA/um
     - 5.9%
     - (315.0, 1064.0) to (325.0, 1064.0)

VDD stays under the allowance up to 3.1 times the run's power and VSS up to
3.8 times. The own checks all passed: reset X check, the final netlist proved
equal to the RTL, floorplan, clock insertion (``clk_fe``
2.05 to 2.40 ns at the slow corner, port registers within 0.177 ns), TopMetal2
spacing, current density, and on the final netlist::

  scan_shift: chain 0 length 2900 PASS (2900 bits checked)
  scan_shift: chain 1 length 2900 PASS (2900 bits checked)
  scan_shift: chain 2 length 2900 PASS (2900 bits checked)
  scan_shift: chain 3 length 2899 PASS (2900 bits checked)
  bist_netlist: busy fell after 5840 clk_fe cycles (116.8 us)
  bist_netlist: status record 20018000, expected 20018000
  bist_netlist: PASS
  mode_power: bist total 79.753 mW
  mode_power: shift total 59.131 mW
  peak-idle: engine idle in 0 cycles, no frame bank accessed in 0 cycles (and in 2 with every scrubber waiting on its read)

BIST and shift power are at the typical corner only and are estimates. The
run wrote ``runs/signoff.csv``.
