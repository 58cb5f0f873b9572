R57 to R63: release 3.4, maxima entries across an event start
=============================================================

Release 3.3 raised ``busy`` on back-to-back 600-hit events of 160 three-pad
photons whose peak is their last pad, over 40 split triples (DR-41). Release
3.4 mends the labeler and the split engine's seed pass and lays the chip out
again. R57 to R63 are the bring-up: bench runs on the RTL while the mend was
made, six layout builds through the final stage (``make final`` in clean
clones of their own) and a sign-off run that was stopped. R64 is the sign-off
run (``runs/r64_signoff_3_4.rst``).

The cases
---------

``workload_lastpeak`` holds ten events of the ``workload_grid`` photons with
each photon's charges the other way round, (r, c) = 200, (r, c + 1) = 300,
(r + 1, c) = 800 at r = 3b and c = 7k, the first 160 places in row order,
over the 40 triples of charges 1000, 10, 1000 at rows 44 and 46;
``workload_lastpeak_dense`` the same photons at c = 4k, in rows 0 to 22. Each
event has 600 hits, 120 of them split, 240 photons, 200 labels and 240
maxima entries held at its end. Both run as extra benches of sign-off (the
mutants check fails when either raises ``busy``), in ``make signoff``'s own
checks (``make workload-lastpeak``, ``make workload-lastpeak-dense``) and in
``make engine-load``; commit ``3f58a0d``.

.. list-table::
   :header-rows: 1

   * - case, ``clk_fe`` cycles with ``busy`` high (bench at 8.51 ns)
     - release 3.3 RTL (``8c55261``)
     - release 3.4 RTL (``64cafd5``)
   * - ``workload_lastpeak``
     - 135
     - 0
   * - ``workload_lastpeak_dense``
     - 367
     - 0

Every record of both cases is right before and after.

Cause
-----

At an event start the labeler kept out of use every group of 16 maxima
entries in which the ending event held one at its end, until the engine was
done with every cluster of that event. An event of 240 photons holds an entry
in each of the 16 groups, so the next event's first candidate waited for the
engine's whole backlog, and labeling and the engine's work ran in series at
each event start; the hit FIFO filled. Only the entries that a split cluster
of the earlier event has still to read in its seed pass need to be kept.

First mend: an unread mark per entry
------------------------------------

``9ced132`` kept a mark per entry from the take until the engine passed the
entry (a seed pass's read grant, or a single-maximum cluster's one maximum,
whose index ``clu_split`` reported). ``9fcc42e`` stored it as a flip bit
beside each held bit, ``d83ec37`` registered the two passes. It kept ``busy``
at 0 on every case, the stress events and ``make throughput-probe``, with
assertions on, but the layouts filled the core over the floorplan check's
band of 51.5% to 52.5%:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - R57
     - ``9ced132``, decoders of take, give and pass
     - synthesis 64,947 cells (61,536 in release 3.3); stopped after global
       route at 53.5%
   * - R58
     - ``9fcc42e``, flips with the held bytes
     - routed, 53.11%; ``clk_core`` tree of 13 levels (10 in R53): clock
       tree 95,755 um2 against 76,312, other logic +23,243 um2, flops
       +15,595 um2
   * - R59
     - ``9fcc42e`` with the flips on the free clock (not committed),
       ``THREADS=7``
     - routed, 53.57%; tree of 12 levels, repair buffers +26,527 um2
   * - R60
     - the files of ``d83ec37`` on a clone of ``9fcc42e``
     - routed, 53.4%; tree of 12 levels; in this layout (and R61's, the
       same) every branch is one to two buffers deeper than in R53, the gated
       groups as much as the rest
   * - R61
     - ``7f2cd51`` (``d83ec37``'s RTL), ``make signoff THREADS=8
       SIGNOFF_FLAGS=--record``
     - a first attempt stopped when the disk filled during the layout; the
       second passed lock to ir (25 checks) before it was stopped for the
       second mend
   * - R62
     - R60's RTL with the tree's cluster diameter at 90 and 120 um instead of
       60 (not committed)
     - 3,532 and 3,041 clock buffers instead of 4,491, but 4,708 and 4,244
       hold buffers instead of 2,914; routed 53.50% and 53.18%

Synthesis alone measured the labeler at 718,405 um2 on the 3.3 RTL and
747,370 um2 with the flips; of the 28,965 um2, the 256 flip flops take about
12,500, their next-state logic about 11,500 and the decode of the two passes
about 8,300 (copies with the passes tied off and with the flips unused).

Second mend: the seed pass tells an entry taken again
-----------------------------------------------------

``64cafd5`` drops the hold of maxima entries. The next event cannot take a
pad's address while a cluster of the event before waits for the engine (the
row hold), so an entry whose address is not the pad's place in the box was
taken again. The labeler writes index 0 into the frame word of every beaten
candidate, so the pad is live, and its frame word, which the seed pass reads
before the entry, holds its charge. The seed queue carries each word's
charge, and the probe takes it where the entry's address differs.

- Assertions in ``clu_split``: each entry read is live unless taken again,
  and only the event after the cluster's own can have taken it. With a
  kill's frame rewrite left out in a copy of the labeler, the second fires
  in the ``engine`` case.
- A counter in a copy of ``clu_split`` (not committed) found 26 seed reads of
  entries taken again in ``handover`` and 6 in ``workload_merge``; with the
  address check stuck off, both fail on records.
- All 12 bench runs, the 13 extra cases, both lastpeak cases, ``make
  throughput-probe`` (10 of 10) and the stress events of R52 (not committed)
  pass with assertions on; ``make unit`` and the engine unit test pass, whose
  stand-in now writes index 0 into a beaten candidate's frame word, as the
  labeler does.
- ``make peak-idle`` passes (0 idle cycles; the largest scrubber share stays
  34.2%), so the peak window and its idle share are those of release 3.3.

R63, ``make final THREADS=7`` on a clean clone with ``64cafd5``'s files:
synthesis 62,457 cells, routed 52.1%, setup +0.670 ns slow after the routed
ECO.

Figures on the release 3.4 RTL
------------------------------

``make engine-load``, engine busy cycles an event at 8.51 ns and ``busy``
cycles at 8.51 / 8.65 / 8.7 / 8.8 ns; both mends give the same figures. The
3.3 figures of the lastpeak cases come from the same script with
``ENGINE_FILES`` naming a copy of the 3.3 RTL.

.. list-table::
   :header-rows: 1

   * - case
     - 3.3 RTL
     - 3.4 RTL
     - ``busy`` at 8.51 / 8.65 / 8.7 / 8.8 ns
   * - ``workload``
     - 1,384
     - 1,384
     - 0 / 0 / 0 / 0
   * - ``workload_merge``, by ten events
     - 1,102, 670, 1,219, 653
     - 1,102, 670, 1,221, 657
     - 0 / 0 / 0 / 0
   * - ``workload_small``
     - 1,330
     - 1,279
     - 0 / 0 / 0 / 0 (36 at 8.8 ns on the 3.3 RTL)
   * - ``workload_grid``
     - 1,347
     - 1,273
     - 0 / 0 / 0 / 0
   * - ``workload_lastpeak``
     - 1,337 (busy 135 at 8.51 ns)
     - 1,288
     - 0 / 0 / 0 / 0
   * - ``workload_lastpeak_dense``
     - 1,480 (busy 367 at 8.51 ns)
     - 1,391
     - 0 / 0 / 231 / 279

``make throughput-probe`` (``7f2cd51``) runs ten events of five more kinds,
two draws a kind, from ``tests/probe/throughput_events.py``: three-pad
photons with random and with last peaks, 255-photon events of 45 pairs and
130 three-pad photons, 24 split rows of five pads under 135 photons, and the
split triples in the first rows. On the 3.4 RTL all ten keep ``busy`` at 0
with every record right; on the 3.3 RTL four raise it (last peaks: 172 and
143 cycles, 255 photons: 4 and 2).
