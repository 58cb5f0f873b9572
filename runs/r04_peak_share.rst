R04: split share of the peak run
================================

The peak run must keep the split engine busy without raising ``busy``. The
model's first guess of 45% of hits in three- and four-photon clusters needs
1656 engine cycles per 1410-cycle event by its own estimate, and the chip
fell behind. The share was lowered by trial (bench at ``ae3d893``, with
``model/gen_cases.py --peak-share``):

.. list-table::
   :header-rows: 1

   * - share asked
     - hits split
     - ``busy`` cycles
   * - 0.45
     - 46%
     - 802
   * - 0.40
     - 40%
     - 475
   * - 0.36
     - 37%
     - 276
   * - 0.31
     - 32%
     - 0
   * - 0.27
     - 28%
     - 0

The run uses 32%, the highest share tried that keeps ``busy`` low, which is
about the third of the hits that the plan expected. The engine's and banks'
idle cycles in this run are not yet measured, because the bench cannot look
inside the chip.
