R12: whole sign-off run with the project's fill
===============================================

``signoff run signoff/pamir_clu.toml -j 8 --record`` at ``b7bedaa`` (signoff
1.6d, 149 minutes), on the layout of ``make back-end`` at that commit: the
database of R07 and the GDS with the project's metal fill on Metal1 to
Metal5. Against R08 it adds the twelve-run bench, the register arrays under
``[[retimed]]`` and the new GDS::

  PASS  gatesim      24 of 24 items passed, 732 s
  OPEN  mutants      1 of 2 items passed, 1298 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  ir           2 of 2 items passed, 1372 s
  PASS  rtl          7 of 7 items passed, 2344 s
  PASS  lvs          27 of 27 items passed, 3915 s
  FAIL  drc          3 of 4 items passed, 8880 s
          fail pending/*: nothing fails under the pending row pamir_clu:drc: remove the row
          note: not counted: 984 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  SIGNOFF FAIL pamir_clu (not signed off): 27 passed; failed: drc; open: mutants

The deck ran 863 rules, the density rules and the extra rules included, and
found no marker that counts. The drc check failed only because
``signoff/pending`` still listed DRC as open, and that row was removed after
the run. The density rules that failed in R08 on the kit's fill (M2.j and
M1Fil.h to M5Fil.h) pass on the project's fill. The deck took 8,880 s against 6,736 s in
R08, because the tiled fill adds many small shapes.

.. list-table:: Worst slack by mode and corner (ns), unchanged from R08
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - func, bist
     - +0.494
     - +0.280
     - +3.526
     - +0.177
     - +5.081
     - +0.085
   * - shift
     - +6.955
     - +0.310
     - +7.580
     - +0.178
     - +7.932
     - +0.085

TNS is 0 in every mode and corner (63 of 63 slack items). The static IR drop
at the peak run's power (122.3 mW) is 0.79% on VDD (9.5 mV) and 0.57% on VSS
(6.8 mV) against 1.6%. Coverage is 98.7% of lines and 98.0% of branches.

.. list-table:: Mutants
   :header-rows: 1

   * - run
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - R08
     - 22
     - 19
   * - R12
     - 25
     - 19

The three new catches come from the tests of ``dde6bd1``: triggers in the
first cycles after reset (the front-end reset synchronizer), ``daq_ready``
held low under full load (a lane's clock-gate enable), and twelve short
events ahead of a full-rate one (the scrubber's pass counter). Five
survivors remain. Bit 22 of a seed lane's Y sum stays 0, because a cluster
has at most 16 pads of 4,095 and a row offset of at most 15. A macro enable
gated by ``scan_en`` differs only with ``scan_en`` high, which func and bist
forbid. The port-B reader's fail synchronizer rises only on a faulty SRAM.
The hit FIFO's read-side restart margin only reopens the FIFO one cycle
sooner after BIST, while the frame clear holds ``busy`` for 480 cycles. A
write-buffer row bit in the labeler only lets a cluster close sooner, where
the bank arbitration already orders the engine's reads after the buffered
write. For the first two this is a proof from the design's bounds and modes;
the other three rest on reasoning and on pin traces that matched the
unmutated RTL cycle for cycle in every run.

The run's figures are in ``runs/signoff.csv`` (``--record``).

R13
---

The whole run was repeated at ``2be6cf7`` (``signoff run
signoff/pamir_clu.toml -j 8``, without ``--record``), with the drc row
removed from ``signoff/pending`` and the mutant row brought to 25 of 30.
Every figure equalled R12's and the deck took 6,422 s. Its report.json gives
the verdict OPEN: 29 checks passed, drc with 0 markers among them, and
mutants stayed open under its pending row at 25 of 30.
