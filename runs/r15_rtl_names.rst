R15: register names in the RTL check
====================================

Since R10 the sign-off rtl check passed only with every register of the
labeler and the split unit listed under ``[[retimed]]``, though none is
retimed: synthesis names the bits of some register arrays by entry and bit
(``hist_pending[5][7]``), where the check's RTL reader names them by flat bit
(``hist_pending[47]``). Two ways to fix that at the cause were tried on the
layout's netlist (``signoff run ... --only rtl -j 2``).

The synthesis tool can name array bits by memory row and bit, else by flat
bit, as the reader does for some arrays. A layout of that netlist
(``make final`` with the reading option changed, no list) made things worse,
since the reader names other arrays by element (``hist_address[5][10]``)
while synthesis then joined their rows::

  FAIL  rtl          5 of 6 items passed, 806 s
          fail registers: 580 of 11421 registers' next states differ from the RTL
          note: 193 registers of the RTL have no partner: ...
          note: 179 registers of the final netlist have no partner: ...

So synthesis keeps its naming, and the list is narrowed to exactly the
registers whose names differ. A run without any list on the frozen netlist
(707 s) named them all::

  note: 117 registers of the RTL have no partner: u_labeler.hist_pending[47], u_split.ctx_seeds[5], ...
  note: 112 registers of the final netlist have no partner: u_labeler.hist_pending[0][0], ...

The 112 are the bits of eight arrays: ``hist_pending``, ``hist_valid``,
``l_up_charge`` and ``l_up_index`` in the labeler, ``ctx_pass``,
``ctx_seeds``, ``hold_valid`` and ``stage_valid`` in the split unit. The five
more on the RTL side are constant bits that synthesis removed
(``ds_maxima[0]`` and bit 54 of the cluster queue's four entries), which the
check settles without a list. With the eight arrays listed the check passes
with fewer points left to random cycles::

  PASS  rtl          7 of 7 items passed, 1002 s
          note: not a full proof: 138 of 37124 compare points rest on 20000 random cycles (u_split.u_seed_lane[0].u_lane.acc_x[10], ...)

.. list-table::
   :header-rows: 1

   * - list
     - registers without partner
     - verdict
     - points on random cycles
   * - none (R10)
     - 117 RTL, 112 netlist
     - fail, 6,989 of 11,482 registers differ
     - 
   * - ``u_labeler.*``, ``u_split.*`` (R10 to R13)
     - 117 RTL, 112 netlist
     - pass
     - 424 of 37,313
   * - none, arrays named by row in synthesis
     - 193 RTL, 179 netlist
     - fail, 580 of 11,421 registers differ
     - 
   * - the eight arrays
     - 117 RTL, 112 netlist
     - pass
     - 138 of 37,124

The 138 points that rest on random cycles are not proved by this check.
``make equivalence-final`` proves the final netlist equal to the RTL with
``scan_en`` at 0.
