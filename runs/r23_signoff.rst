R23 and R24: the whole run with the new fill, and the release run
================================================================

R23 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
``c2fb7a1`` with an empty build folder and the locked files beside it
(signoff 1.6d, about 8,300 s in all). It holds the squeeze of
``aa490b2``, in which each round of 1 um squares keeps the filler spacing,
with square corners, from every square placed before it. Every stage was
built again; the final DEF is byte for byte that of R18 and R19, and only the
Metal2 fill differs from R19's GDS::

  metal_fill: Metal2: refill of 3879 squares with 3291 + 630 + 1164 squares, 0.067 mm2, 1 windows under 27%, lowest 24.8%
  metal_fill: Metal2: squeeze of 18525 squares, 0 windows under 27%, lowest 27.7%

The sign-off run ran the kit's extra DRC rules (863 rules with density,
against 591 in the release run R21) and passed every check::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rtl          7 of 7 items passed, 1382 s
          note: not a full proof: 141 of 37124 compare points rest on 20000 random cycles (...)
  PASS  lvs          27 of 27 items passed, 2153 s
  PASS  drc          3 of 3 items passed, 5410 s
          note: not counted: 984 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pamir_clu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 13 M2Fil.b markers of R20 are gone, and M2Fil.h stays clean. The
figures written to ``runs/signoff.csv`` equal R18's, so the file is
unchanged. The project's own checks that ``make signoff`` runs after the
sign-off run all passed (exit 0)::

  XCHECK PASS after 402 clk_fe cycles
  equivalence-final: proved equal (exit 0)
  scan_shift: chain 0 length 2900 PASS (2900 bits checked)   (chains 1 to 3 alike, 2900, 2900, 2899)
  clock_check: PASS   (clk_fe slow 2.046 to 2.397 ns, port spread at most 0.177 ns)
  tm2_spacing: 0 violations of 5.0 um spacing beside lines wider than 5.0 um over a run of more than 50.0 um
  current_density: VDD stays under 70% up to 3.095x the IR run's power (Metal1 at (1949.9650, 1409.9400)-(1950.2250, 1409.9400))
  current_density: VSS stays under 70% up to 3.792x the IR run's power (Metal1 at (564.5350, 1065.9600)-(567.3600, 1065.9600))
  bist_netlist: busy fell after 5840 clk_fe cycles (116.8 us)
  bist_netlist: status record 20018000, expected 20018000
  mode_power: bist total 79.753 mW
  mode_power: shift total 59.131 mW
  peak-idle: engine idle in 0 cycles, no frame bank accessed in 0 cycles (and in 2 with every scrubber waiting on its read)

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

Other figures of R23: power in the peak window 133.98 mW (typical), IR VDD
1.37% (16.4 mV), VSS 0.73% (8.7 mV), mutants 27 of 30 and control 19 of 20
(survivors 4, 7, 15 and control 109), lines 99.0% and branches 98.4%,
73,151 synthesized cells (69,421 without buffers and ties), 91,577 placed,
die 9,180,900 um2.

``make views`` then wrote the hand-off views from the R23 database.

R24 is the release run on the R23 build, ``signoff run
signoff/pamir_clu.toml -j 8 --release``, alone on the machine (about 2,260 s)::

  PASS  drc          3 of 3 items passed, 2041 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  lvs          27 of 27 items passed, 2235 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pamir_clu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compares sign-off's figures with ``runs/signoff.csv`` and
passes all 22. ``make views-check`` against R24's report then passed all 12
sessions with the differences of R22 (largest +0.147 ns, fast setup), and
``make views-check-fault`` failed on its cut SPEF as it must.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - R23
     - ``make signoff SIGNOFF_FLAGS=--record`` at ``c2fb7a1``, extra rules
       included
     - SIGNOFF PASS, 29 passed; own checks pass
   * - R24
     - ``--release`` on the R23 build, then ``make views-check``
     - SIGNOFF PASS, 30 passed; views-check pass
