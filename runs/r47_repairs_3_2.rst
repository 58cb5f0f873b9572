R47: release 3.2, the repairs and the new layout
================================================

Release 3.1 showed six faults at its pins and one miss of its own checks.
Release 3.2 takes the lane-limit change of 3.1 into the sources
(``0df2023``), mends the six faults in the RTL and the model, and lays the
chip out again with two changes of the flow. R47 is the bring-up: bench
runs on the RTL while the mends were made, and four layout runs through the
final stage (``make back-end THREADS=8``, about 9.5 minutes each with the
sealed, filled GDS). R48 is the sign-off run.

Faults and their tests
----------------------

Each mend has a bench case that failed on the RTL before it and passes after
it. The cases lie in folders of their own and run as extra benches of the
sign-off configuration.

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - case, before the mend
   * - clusters lost after BIST
     - the scrubbers ran with the tag from before the frame clear
     - ``bist_tag/bist``: event 3 after the run lost ``0x05051770``
   * - wrong photons with five or six lanes
     - 10-bit weight sum and divisor
     - ``six_lanes/engine`` on a six-lane copy: photons ``372b3e20 3c2b3331
       ...`` for ``372b3dcd 3c2b337a ...``
   * - ``busy`` on merge-rich events
     - each event waited for the engine to finish the one before
     - ``workload_merge/workload``: ``busy`` high in 2,478 cycles
   * - BIST record counts no events
     - the count cleared when the BIST token was taken
     - ``bist_count/bist``: ``0x20018000`` for ``0x20018002``
   * - words taken just before ``busy`` falls
     - the take decision used the port's state two edges after ``busy``'s
     - ``flood_bist/bist``, ``flood_reset/reset``: flood words 141 and 142
       sent as events
   * - ``idle`` high while a word waits
     - ``lab_idle`` left out the labeler's input register
     - ``idle_wait/burst``: ``idle`` high with a record owed for 236 cycles

Throughput
----------

The first ``workload_merge`` case held ten comb events and ten checkerboard
events. A probe of the labeler and the engine on it showed where each comb
event's 2,061 core cycles went (steady state, RTL at ``0df2023``):

.. code-block:: text

   commits 600  stalls 476 (statistics queue full 461)  end of event 698  start wait 296
   engine busy 937, lane pops 854, filter waiting for a context 897

The engine was idle more than half of the time, and the labeler waited for
it at both ends of an event. The labeler now starts an event while the
engine finishes the one before (DR-32 to DR-38 in the design review). With
that, comb events take 1,410 cycles, the rate at which their hits arrive, and
the case raises ``busy`` in no cycle. The case then took single photons over
40 split triples in the last rows and long combs over 40 triples; the long
combs raised ``busy`` in 76 cycles until the end token was owed rather than
waited for. A last probe of 160 three-pad photons and 40 triples per event
(``workload_small``) keeps the engine busy 1,545 cycles an event and raises
``busy`` in 474 of 6,464 cycles; RTL trials with eight contexts, a 32-entry
pad queue, and fetching a pass only when its context is ready each kept the
engine busy 1,573 cycles or more, so that case stays open.

Every guard of the hand-over has a mutant that a case kills (bench on the RTL
at ``5815ef5``):

.. list-table::
   :header-rows: 1

   * - guard taken out
     - ``handover``
     - ``frame``
     - ``workload_merge``
   * - row
     - fails
     - passes
     - passes
   * - label
     - fails
     - fails
     - passes
   * - maxima entries
     - fails
     - passes
     - passes
   * - root bound of waiting closes
     - fails
     - fails
     - passes
   * - highest-first closes while the end token is owed
     - passes
     - passes
     - fails

A first version of the owed end token took the lowest waiting root from a
cycle in which the start token was still owed, when no close could go, and
pushed the end token before the event's last cluster. The ``order`` case lost
that cluster's photon; the event now ends a cycle after both tokens are out,
and assertions check that every cluster leaves between its event's tokens.

Layout runs
-----------

The flow now extracts the routed stages with the technology LEF's cut
resistances and delays each reset release behind its synchronizer instead of
on the synchronizer's clock pin. On the 3.1 sources with these changes the
clock check read 3.247 ns at the ``clk_fe`` synchronizer and 3.349 ns for the
latest ``clk_fe`` register, and sign-off's own extraction read within 0.003 ns
of that (``signoff run --only clocks``, 18 of 18).

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - final setup, slow (ns)
     - hold, fast (ns)
     - utilization
     - change that followed
   * - 1
     - ``16e3b2c``
     - +0.086
     - +0.110
     - 52.7%
     - the merge table read with the bank's labels, the hand-over bounds
       pipelined
   * - 2
     - ``cc407fb``
     - +0.734
     - +0.111
     - 52.8%
     - one compare for the close order, maxima groups of 16
   * - 3
     - ``23cb96c``
     - +0.211
     - +0.108
     - 51.3%
     - route and ECO repair to 0.6 ns, the ECO counting setup below the
       0.562 ns goal as missed
   * - 4
     - ``7d22793``
     - +0.821
     - +0.110
     - 51.5%
     - none

Build 1's worst path ran from the return queue's read pointer through the
history search into the merge table's 256-way read to ``l_second_root``, with
the capture clock 0.48 ns ahead of the launch clock. A recent pad now brings
its root, which follows merges, so the table is read with the bank's labels
at once. The synthesized design fell from 62,853 to 61,072 cells between
builds 2 and 3, and the routed area from 52.8% to 51.3% of the core: most of
the difference came from the repair stages, which add about 2,500 cells in
build 2 and 2,150 in build 3. Build 3's route repair aimed at 0.05 ns and left
+0.211 ns after detailed routing; aiming at 0.6 ns, as placement's repair
does, left +0.821 ns at 51.5%, inside the band of the floorplan check.

Build 4 passed the floorplan check (51.5%, chains of 2,937, 2,937, 2,937 and
2,936 flops), the clock check (``clk_fe`` insertion at most 2.796 ns at the
slow corner), the four-state reset check, the peak window's idle check, the
shift simulation of every chain, BIST on the final netlist (``0x20018000``
after 5,840 ``clk_fe`` cycles), the netlist cases and the proof of the final
netlist. ``signoff run --only lock,design,bench,coverage,mutants`` passed at
``7d22793``: coverage 99.1% of lines and 98.5% of branches, mutants 27 of 30
(control 20 of 20).

Not checked in R47: DRC with the extra rules, LVS, IR drop and power, which
R48 runs.
