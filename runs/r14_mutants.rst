R14: BIST fault marches and the mutant draw
==========================================

R12 left five survivors in the draw over all modules (25 of 30, bar 26).
Two of them show at the pins once the bist case exercises what the
specification says of a failing macro and of ``scan_en``:

- Mutant 14 holds the first stage of the port-B reader's fail synchronizer
  at 0. The bist case now ends with a fifth march in which the run's
  plusargs (``+sram_stuck=u_out_fifo +sram_stuck_run=5``) stick bit 0 of the
  output FIFO's port-B read data in the project's two-port SRAM model
  (``tb/sram_2p_512x32_model.sv``, listed under ``[[macro]]``). The bench
  expects ``bist_fail`` on the status pin and in the status record
  (``20038000``). Without the plusargs the model behaves as the kit's macro:
  the other eleven runs give identical logs with either model.
- Mutant 21 drops the ``scan_en`` gate on the hit FIFO macro's port-B BIST
  enable (the draw names ``a_dout``, but the mutated netlist shows the pin
  ``B_BIST_MEN``). A sixth march raises ``test_mode`` and holds ``scan_en``
  high across the one ``clk_core`` edge on which the hit FIFO's port B takes
  the first read of the second group. With the gate the read is suppressed
  and the march must fail; without it the read goes through. A reset and four
  compared events follow.

Both kills were first shown on copies of the mutated RTL (the bench fails at
the missing ``bist_fail`` and at the status record) and then by the sign-off
command itself (``signoff run signoff/pamir_clu.toml --only mutants -j 4`` at
``1aa7a0c``, 370 s)::

  FAIL  mutants      2 of 3 items passed, 370 s
          fail pending/all: nothing fails under the pending row pamir_clu:mutants:all: remove the row
          note: survivor 4 (all): rtl/clu_labeler.sv:1175: u_labeler.write_row[21] stuck at 1
          note: survivor 7 (all): rtl/clu_seed_lane.sv:122: ...next_y[22] stuck at 0
          note: survivor 15 (all): rtl/clu_fifo_peer.sv:35: ... u_hit_fifo.u_rd_peer.g_leader.zeroed

The pending row was removed (``bb22717``).

.. list-table::
   :header-rows: 1

   * - run
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - R12, R13
     - 25
     - 19
   * - R14
     - 27
     - 19

Three survivors remain, each listed with its reason. Mutant 4 lets the
labeler close a cluster from its write buffer one or two cycles sooner; the
engine cannot read that frame bank until the buffered write lands, so no
record changes, and the specification sets no record timing. A directed case
reached the mutant's condition six times and moved no close and no beat.
Mutants 7 (bit 22 of a seed lane's Y sum, held at 0 by the bound of 16 pads
of 4,095) and 15 (the hit FIFO read side's restart margin) are unchanged.

The sixth march depends on one cycle count, ``SCAN_PULSE_EDGE`` in the bench:
one edge either way lands the pulse on a write, and then the clean and the
mutated design fail alike, so the kill would be lost without a failing run.
A change of the bist case before that march needs the count checked again.
On the final netlist the pulse shifts the scan chains and scrambles every
flop, so there the march checks only the recovery and the records after the
reset. The march raises ``test_mode`` and ``scan_en`` in ``bist`` on purpose,
against the interface rule that holds them at 0, to test the DFT rule that
every macro enable is low while ``scan_en`` is high.
