R32 to R34: release 2.1 sign-off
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
