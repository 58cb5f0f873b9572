R10: RTL check on register arrays
=================================

The sign-off command's rtl check, run again alone under signoff 1.6d on the
layout of ``d877706`` (``signoff run signoff/pamir_clu.toml --only rtl -j 4``,
992 s), failed as it did in R08::

  OPEN  rtl          5 of 6 items passed, 992 s
          fail registers: 6989 of 11482 registers' next states differ from the RTL
          note: 117 registers of the RTL have no partner: u_labeler.hist_pending[47], ...
          note: 112 registers of the final netlist have no partner: u_labeler.hist_pending[0][0], ...

Its points file shows the cause. Of the 6,995 points that were not proved,
3,636 are registers of the labeler and the split unit that found no partner,
all bits of register arrays (the stats engine's operation queue, the write
buffers, the touched flags, the history, the seed lanes' accumulators).
Synthesis names such a bit by entry and bit (``hist_pending[5][7]``), where
the check's RTL reader names it by flat bit (``hist_pending[47]``) or by
memory word. The 3,353 registers that differ, in the labeler, the split
unit, the filter, the hit FIFO and the configuration, read those unpartnered
registers as free inputs. The project's own proof (``make
equivalence-final``) proves the same final netlist equal to the RTL.

The two units' registers are now listed under ``[[retimed]]`` in
``signoff/pamir_clu.toml``, as the machine's notes advise for registers that
an equivalence proof covers. The check then passed at ``b7bedaa`` (1,487 s)::

  PASS  rtl          7 of 7 items passed, 1487 s
          note: not a full proof: 424 of 37313 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - run
     - registers
     - verdict
   * - R08, R10 without the list
     - 6,989 of 11,482 reported as differing
     - fail (pending row with ``tool:``)
   * - R10 with the list
     - 424 of 37,313 compare points on random runs
     - pass

The 424 points that rest on random runs are not proved by this check. They
are covered by the project's proof, which is complete for ``scan_en`` at 0.
