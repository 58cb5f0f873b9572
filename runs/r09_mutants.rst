R09: mutant survivors
=====================

The first mutant check caught 20 of 30 mutants over all modules and 16 of 20
in control logic. Four survivors were visible at the pins and got cases at
``1418495``: an event whose hits all fall below THRESHOLD, so the header is
written with no photons (the header constant in ``clu_out_fmt``); thirty
merging combs that use 240 labels (a merge-table read address); events that
start right below the last pad of the one before (the labeler's middle
upper neighbour); and a run of one-pad events that brings a tag round over
words sixteen events old (the scrubber's pass count).

.. list-table::
   :header-rows: 1

   * - run
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - before
     - 20
     - 16
   * - after
     - 22
     - 19

The eight that survive show at no pin under a stated rule: bit 22 of a
seed lane's Y sum, which the charge limit keeps at 0; a lane's clock-gate
enable, which only saves power; a macro enable gated by ``scan_en``, which
the functional runs hold at 0; the port-B reader's fail synchronizer, which
only a faulty SRAM would set; one stage of the front-end reset synchronizer;
the hit FIFO read side's restart margin; a labeler check that only delays a
cluster's close; and a scrubber pass counter that can only hold events back.
One catch (the scrubber's pass count) rests on the bench's time-out rather
than a wrong record.
