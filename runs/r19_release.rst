R19 to R21: the release run
===========================

R19 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh clone of
``0c9072a`` with an empty build folder, the locked files beside it. It built
every stage again; the final DEF is byte for byte the DEF of R18, and the GDS
differs only in the new Metal2 squeeze of the fill::

  metal_fill: Metal2: refill of 3879 squares with 3291 + 630 + 1164 squares, 0.067 mm2, 1 windows under 27%, lowest 24.8%
  metal_fill: Metal2: squeeze of 26856 squares, 0 windows under 27%, lowest 27.8%

Its sign-off run passed 25 checks, lock included, and was then stopped by the
kernel's out-of-memory killer after 1,985 s (``Error 137``), because R20 ran
beside it. The own checks that follow in ``make signoff`` all passed, with the
same figures as R18 (scan flush of the four chains, BIST on the final netlist,
final netlist proof, clock check, current density, TopMetal2 spacing, reset X
check, mode power, peak window).

R20 is ``signoff run signoff/pamir_clu.toml --only drc -j 4`` on the R19 GDS,
started beside R19 to run the kit's extra rules, which a release leaves out
(6,208 s in R18). Density passes, M2Fil.h included, but the extra rules find
13 markers of one rule::

  FAIL  drc          ...
          fail rule/M2Fil.b: 13 of 'Min. Metal2:filler space = 0.42' at (1427.46, 1641.00) in pamir_clu,
               (1456.89, 1631.69) in pamir_clu, (1176.26, 1868.32) in pamir_clu and 10 more

All lie in the one window that the squeeze filled (800 to 1600 um by 1600 to
2400 um). The squeeze placed its squares in rounds with moving origins, and
squares of different rounds meet corner to corner, 0.25 um apart where the
rule asks 0.42 um. Each round must keep the filler spacing with square corners
from all squares placed before it; that change was written and tried on the
Metal2 fill alone, but was not run through the deck before the end of this
work, so it has not landed and the markers stay open.

R21 is the release run repeated alone on the R19 build, ``signoff run
signoff/pamir_clu.toml -j 8 --release`` (2,385 s)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rtl          7 of 7 items passed, 1434 s
  PASS  drc          3 of 3 items passed, 1995 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 984 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  PASS  lvs          27 of 27 items passed, 2348 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pamir_clu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals R18's: setup +0.562 ns at the slow corner and hold
+0.093 ns at the fast corner in func and bist, shift setup +5.770 ns, power
133.98 mW in the peak window, IR 1.37% on VDD, 27 of 30 mutants, lines 99.0%
and branches 98.4%, 73,151 synthesized cells (69,421 without buffers and
ties), 91,577 placed, die 9,180,900 um2.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - R18
     - ``make signoff SIGNOFF_FLAGS=--record`` at ``874fb8a``
     - FAIL, drc on M2Fil.h (one window at 24.8%)
   * - R19
     - ``make signoff SIGNOFF_FLAGS=--release`` at ``0c9072a``
     - sign-off run stopped by the memory killer after 25 checks passed; own
       checks pass
   * - R20
     - ``--only drc`` with the extra rules on the R19 GDS
     - FAIL, M2Fil.b (13 markers of the squeeze)
   * - R21
     - ``--release`` on the R19 build
     - SIGNOFF PASS

Two sign-off runs side by side need more than the machine's 47 GB; run one at
a time.
