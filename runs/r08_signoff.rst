R08: first whole sign-off run
=============================

``signoff run signoff/pamir_clu.toml -j 6 --record`` on the layout of
``d877706``. It passed lock, design, bench, size, placement, structure,
antenna, crossings, coverage, grid, equiv, parasitics, electrical, slack (63
items over three modes and three corners), corners, power, gatesim (20 runs
on the final netlist), macros, clocks, exceptions, constrained, sdc, routing,
ir and lvs. It failed::

  FAIL  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught
  FAIL  rtl          fail registers: 6989 of 11482 registers' next states differ from the RTL

The mutant draw over all modules is answered in R09. The rtl result
contradicts a complete proof: the equivalence tool proves the same final
netlist equal to the RTL with ``scan_en`` held at 0 (``make
equivalence-final``, exit 0, 11 s), and gatesim passes every run on it. The
item stands open in ``signoff/pending`` with the proof standing in.

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - func, bist
     - +0.494
     - +0.280
     - +5.081
     - +0.085
   * - shift
     - +6.955
     - +0.310
     - +7.932
     - +0.085

The static IR drop at the peak run's power (113 mW in the solver) is 0.79% on
VDD and 0.57% on VSS against 1.6%. The own current-density check stopped on
a VDD segment it could not match to a supply shape, so current density is
not judged. DRC (6736 s with the extra rules) failed only on density, on
the kit's metal fill: M2.j (Metal2 at 34.0% of the die against 35%) and
M1Fil.h to M5Fil.h in 3 to 18 windows of 800 um each. Every other rule was
clean. The project's own fill, built into the GDS step after this run,
passes the kit's density deck (``make density`` at ``a0f40af``), and DRC
stays listed in ``signoff/pending`` until the whole deck has run on it.

The verdict was SIGNOFF FAIL: 26 checks passed, mutants, rtl and drc failed.
The run's figures are in ``runs/signoff.csv``, written by ``--record``
(power 122.3 mW, setup slack 0.494 ns, 73,151 synthesized cells).
