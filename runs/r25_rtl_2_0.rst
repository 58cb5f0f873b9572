R25: release 2.0 RTL, gated register groups
============================================

The RTL was frozen at 1.1, and this change has its reason in the release
1.1 power check. Its instance report for the peak window put 54.97 mW of the
120.70 mW of activity power in 11,604 flops and 32.53 mW in 2,981 clock-tree
cells, with only five clock gates on the chip. Commit ``0796e25`` puts every
register group of at least eight flops that shares one write enable, and holds
its value in most peak cycles, behind a ``clu_clock_gate`` whose enable is the
condition that drove the group's multiplexers. ``doc/spec.rst`` (Clock gates)
lists the groups, their enables and the share of the peak window in which each
gate is open. Synthesis has 481 ``sg13g2_slgcp_1``, 476 of them new.

The function is unchanged in ``func`` and ``bist``. With ``scan_en`` high the
gated groups load their data where the multiplexers held it. On the RTL that
shows only in the bist run's one-edge ``scan_en`` pulse, after which a few
registers that nothing reads differ until they are written again (queue
heads of empty queues, a frame address with no request). On a netlist the
scan flops shift from ``SCD`` in both releases.

Checks on the 2.0 RTL
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/run_bench.sh``, the 12 runs of the locked bench
     - 12 passed; every record and FIGURE line equal to 1.1, peak window
       10,370 to 49,770 ns
   * - labeler unit test (``tests/unit/labeler/run.py``)
     - 18 passed, with the new case ``dr15``; a copy with four entries behind
       one OR-ed gate fails it (13 entry changes other than by their own merge
       or clear)
   * - engine unit test (``tests/unit/engine/run.sh``)
     - pass, and the corrupted case fails; the command driver now sets its
       inputs 1 ns after the edge, because it set them on the edge, in a race
       with the filter's new gate
   * - periphery unit tests and full-chip lint (``tests/unit/periphery/run.sh``)
     - all passed, no lint warning
   * - ``make peak-idle``
     - engine idle in 0 cycles of the window
   * - sign-off ``--only`` on R26's trials: gatesim, equiv, rtl, coverage,
       mutants
     - pass; rtl leaves 181 of 37,124 compare points to random cycles (141 in
       1.1)

The count by unit (``make count``) keeps ``SEED_LANES`` at 3 (DR-18): the
labeler falls from 41,033 to 29,943 cells, the split engine without its lanes
from 15,334 to 13,332, the three lanes from 8,490 to 7,683, the frame from
2,759 to 2,721 and the rest from 5,849 to 4,900, 58,579 in all. Flat
synthesis gives 59,294 cells (73,181 in 1.1), still far above the first
estimate of 32,000.

Registers now sit in generate blocks where a group has a gate of its own
(``g_entry[5].root``, ``queue_entry[4].value``, ``box[2].root``), so the
power report and the scan chains name them so. Registers with a reset value
other than zero stay on the free clock, because a bench that holds ``rst_n``
low from time zero gives a two-state simulator no falling edge, and a stopped
gated clock would leave them unset. A two-state RTL simulation from random
start values shows the same exposure for the zero-reset gated counters of the
formatter; sign-off's gatesim runs from three random starts and from all
ones passed on both netlists.

Mutants
-------

The locked bench catches 26 of 30 mutants over all modules (bar 26) and 20 of
20 in control logic. Three survivors are 1.1's (``runs/r14_mutants.rst``):
``write_row`` bit 3 stuck at 1 in the labeler, bit 22 of a seed lane's
``next_y`` stuck at 0, and the hit FIFO read peer's ``zeroed`` value. The
fourth is new: in ``clu_bist_reader``, the start condition stuck at 0 in the
logic of ``flushing`` only changes a start that arrives while the reader is
running, and the BIST controller starts the reader again only after its done
toggle, so the bench cannot reach it.
