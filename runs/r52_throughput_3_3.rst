R52: release 3.3, the split engine on the smallest clusters
===========================================================

Release 3.2 raised ``busy`` on back-to-back 600-hit events of 160 three-pad
photons over 40 split triples (DR-39). Release 3.3 mends the split engine and
lays the chip out again. R52 is the bring-up: bench runs on the RTL with
counters inside ``clu_split`` while the mend was made, RTL variants judged by
their margin and by their routed area, and eight layout builds through the
final stage (``make final`` in folders of their own, about 4 to 9 minutes
each). R53 is the sign-off run.

The cases
---------

Two cases hold the events: ``workload_small`` (ten events of 160 three-pad
photons at random places in rows 0 to 42, 40 triples of charges 1000, 10,
1000 at rows 44 and 46) and the new ``workload_grid`` (the same triples under
160 photons (r, c) = 800, (r, c + 1) = 300, (r + 1, c) = 200 at r = 3b and
c = 7k in row order). Both run as extra benches of sign-off (the mutants check
fails when either raises ``busy``) and in ``make signoff``'s own checks
(``make workload-small``, ``make workload-grid``), commit ``8c078fe``.

.. list-table::
   :header-rows: 1

   * - case
     - release 3.2 RTL (``8df9efa``)
     - release 3.3 RTL (``5b501e9``)
   * - ``workload_small``
     - ``busy`` high in 625 of 6,619 cycles; 1,576 engine cycles an event
     - 0 of 6,000; 1,330
   * - ``workload_grid``
     - 428 of 6,423; 1,552
     - 0 of 6,000; 1,347

Every record of both cases is right before and after. The engine cycles come
from ``make engine-load`` (``tests/engine_load.sh``, a probe bound into
``clu_split``), which the same commit's RTL and, with ``ENGINE_FILES``, the
3.2 RTL ran.

Cause
-----

Counters in ``clu_split`` (a monitor in the bench, not committed) on
``workload_small`` at ``8df9efa``, 18,115 ``clk_core`` cycles in all::

   contexts all four busy 10,579   a closed cluster waiting for a context 9,900
   pad queue empty 7,280   lane pops 8,465   seed pass words 800
   box fetch running 8,151, of which waiting for room 202 and for banks 3,149

The four contexts were full while the pad queue stood empty in 40% of the
cycles. A trace of one event's last rows showed each triple holding its
context 57 cycles: about 12 in the seed pass, whose words sat in the pad
queue behind other passes' pads and which could start only after the seed
pass before had chosen its seeds, then three passes of three pads, each
followed by the lanes' nine stages and the divide. With 40 triples closing
together, the triples took about 600 cycles and the labeler stopped; while it
then worked through its backlog it held three or four banks a cycle, and the
engine's box fetch waited for banks in up to three of four cycles.

Variants
--------

Each variant ran ``workload_small``, ``workload_grid`` and stress events
generated in the bench folder (three more random draws of the small
photons, photons packed into rows 16 to 42 so that they close with the
triples, 177 two-pad and 42 three-pad photons, the triples in the first or
the middle rows) at ``clk_core`` periods of 8.51, 9.0 and 9.4 ns, and the
chosen ones were built to the routed layout.

.. list-table::
   :header-rows: 1

   * - variant
     - margin
     - routed utilization
   * - 8 contexts, 8 finish entries
     - ``busy`` at 8.51 ns (367 cycles)
     -
   * - 8 contexts, a seed queue of 16, exact queue room
     - all pass at 9.4 ns
     - not routed; placed at 50.5% against 49.1% for 3.2
   * - 6 contexts, a seed queue of 8, 6 finish entries, exact room
     - all pass at 9.0 ns
     - 53.3%; 53.1% with seed passes back to back
   * - 5 contexts, the same, seed passes back to back
     - all pass at 9.0 ns
     - 52.9%
   * - 6 contexts of which 4 keep seeds
     - fails at 8.51 ns
     -
   * - one pad queue, seed passes back to back, first pass fetched after
       the seeds, 6 contexts
     - fails at 9.0 ns
     -
   * - 4 contexts, a seed queue of 8, seed passes back to back, 6 finish
       entries, exact room, labeler yielding banks
     - all pass at 8.51 ns, fail at 9.0 ns
     - 52.4%
   * - the same with a pass's first pad in the cycle of its seed write
       (release 3.3)
     - all pass at 8.65 ns, ``workload_small`` fails at 8.8 ns
     - 52.8% with both queues gated, 51.8% with both on the free clock

Split contexts set the pace of the triples: six contexts of which only four
keep seeds behave like four. The yield was measured alone on four contexts:
without it the small events raised ``busy`` at 8.51 ns (37 to 109 cycles),
with it they pass. The routed area moves more than the logic: a gate for each
entry of the seed queue and of the finish queue (ten gates more than 3.2)
built a ``clk_core`` tree of 13 levels and 4,902 buffers, against 10 levels
and 4,098 in R48, and about 1,500 more hold buffers followed; the same logic
with both queues on the free clock built 10 levels and 4,023 buffers
(DR-40).

.. list-table:: Routed area by class (``make area-classes``), um2
   :header-rows: 1

   * - class
     - R48 (3.2)
     - queues gated
     - queues on the free clock
   * - flops, scan flops, lockup latches
     - 749,420
     - 759,167
     -
   * - clock tree
     - 77,618
     - 102,871
     -
   * - hold and delay buffers
     - 28,880
     - 41,229
     -
   * - total cells, utilization
     - 1,456,733, 51.53%
     - 1,516,740, 52.75%
     - 1,471,685, 51.77%

Findings on the way
-------------------

- The first RTL passed every bench run and failed sign-off's mutants check
  with no mutant on: on the RTL as Yosys reads it, the two photons of split
  clusters came out equal. A lane port connected inside the lanes' generate
  loop to ``div_sx``, which the module declared further down, so the reader
  made a one-bit net of that name inside the loop and the lanes moved their
  seeds to 0. The declaration now comes before the loop; Yosys's reading then
  passes the workload.
- With the faster engine a scrubber finished its second pass without a tag
  step at 49,645 ns, inside the peak window that ended at the last hit
  (49,770 ns), and ``make peak-idle`` failed on 1 and 9 idle cycles of banks
  3 and 7. The window now ends 100 ``clk_fe`` cycles before the last hit
  (``cb58540``); banks are idle only in their scrubbers' read turnaround, at
  most 34.2% of the window, and sign-off adds 1.70 mW a bank instead of
  1.66.
- ``make six-lanes`` linted a ``VARHIDDEN`` warning at six lanes, a function
  argument named as the lanes' seed generate block; the argument is renamed.
- The mutants check now draws a control mutant in the labeler that survives
  (``clusters_waiting`` stuck at 0, 18 of 20 control mutants caught, bar 14).

Figures
-------

The layout builds of the chosen RTL reached the routed final stage with slow
setup +0.782 ns, fast hold +0.099 ns and 51.8% utilization; R53 is the
sign-off run of the same netlist.
