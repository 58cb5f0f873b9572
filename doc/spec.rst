Pamir-CLU specification
=======================

Pamir-CLU reads one 80 x 48-pad segment of a CsI RICH photocathode. The front
end sends the segment's zero-suppressed hits in row order, at up to one hit
per ``clk_fe`` cycle. The chip joins touching pads into clusters, finds each
cluster's 3x3 local maxima, drops clusters whose charge is below a set cut,
splits clusters with several maxima into photons by iterative charge sharing,
and sends two 16-bit beats per photon to the DAQ. It is one flat IHP SG13G2
chip with a pad ring, 12 SRAM macros and about 59,000 standard cells after
synthesis, clocked by ``clk_core`` (117.5 MHz) and ``clk_fe`` (50 MHz).

What is seen at the pins is in the Pamir-CLU interface document. This document
describes the function that you check against, the units that build it, and
the clocking, reset, modes, floorplan, power grid and DFT. It describes
release 3.4, which is built from its RTL. It has the function of release 2.1,
charge cut (``MIN_CHARGE``) included, the lane-limit flag ``err_lanes`` of
release 3.1 in the status record, and a BIST run's closing record that counts
the events sent before it. Releases 3.3 and 3.4 give the records of release
3.2 in fewer cycles, 3.3 through its split engine and 3.4 through a labeler
that no longer holds maxima entries for the event before (Throughput). Where release 2.0 behaves differently, the
text says so.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``clu_fe_port``
     - ``clk_fe``
     - capture registers at the pads, trigger count, ``busy``, BIST-start
       decode, hit FIFO write side
   * - ``clu_async_fifo`` ``u_hit_fifo``
     - both
     - 512 x 32 two-port macro, Gray pointers, read data registered at the
       macro
   * - ``clu_labeler``
     - ``clk_core``
     - raster labeling, merge table, statistics, 3x3 maxima, cluster close,
       cluster queue
   * - ``clu_frame``
     - ``clk_core``
     - eight frame banks, arbitration, scrubber, clear
   * - ``clu_filter``
     - ``clk_core``
     - charge cut, size and charge limits, minimum-ionizing records, dispatch
       to the engine
   * - ``clu_split``
     - ``clk_core``
     - cluster contexts, bounding-box fetch, seed selection, weight sum,
       shared reciprocal, centroid divide, pass control
   * - ``clu_seed_lane`` (``SEED_LANES``)
     - ``clk_core``
     - pad-response weight, share and three 24-bit accumulators of one seed
   * - ``clu_out_fmt``
     - ``clk_core``
     - headers, photon and status words, output FIFO write
   * - ``clu_async_fifo`` ``u_out_fifo``
     - both
     - 512 x 32 two-port macro towards ``clk_fe``
   * - ``clu_daq_port``
     - ``clk_fe``
     - 16-bit beats with ``daq_valid``, ``daq_last`` and ``daq_ready``
   * - ``clu_config``
     - ``clk_core``
     - configuration registers, sticky flags, status crossing
   * - ``clu_bist``
     - ``clk_core``
     - march test of the 12 macros through their BIST ports

``SEED_LANES`` is set in ``clu_pkg``. The chip top ``pamir_clu`` holds the pad
cells and the units. Macros, clock gates and synchronizers sit behind the
wrappers ``clu_sram_1p``, ``clu_sram_2p``, ``clu_clock_gate``, ``clu_sync``
and ``clu_reset_sync``.

Size
----

The planned size of about 32,000 cells was an estimate made before the RTL.
Synthesis of the full RTL of release 2.0 gives 59,294 cells (73,181 in
release 1.1), with ``SEED_LANES`` at its lowest allowed value of 3, which is
still the value nearest the estimate. The count by unit comes from ``make
count``, which synthesizes with the units kept apart (58,579 cells in all for
2.0, 73,465 for 1.1). The charge cut takes 24 flops with their enable
multiplexers and a 20-bit compare, and the RTL of release 3.0 synthesizes to
59,159 cells. The counts by unit below are those of 2.0.

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - release 1.1
     - release 2.0
   * - ``clu_labeler``
     - 7,000
     - 41,033
     - 29,943
   * - ``clu_split`` without its lanes
     - 4,500
     - 15,334
     - 13,332
   * - ``clu_seed_lane``, three
     - 9,000
     - 8,490
     - 7,683
   * - ``clu_frame``
     - 1,500
     - 2,759
     - 2,721
   * - hit and output FIFOs, BIST, formatter, filter, ports, configuration,
       top
     - 5,000
     - 5,849
     - 4,900

The labeler's 256 x 8 merge table holds 2,048 flops with their
compare-and-replace logic and two read ports, and its register queues hold
another 1,800. In release 1.1 every one of these flops carried an enable
multiplexer, because every IHP flop is a reset flop without an enable.
Release 2.0 puts these groups behind clock gates (see Clock gates), which
removes about 11,000 cells. The split engine's member vector, 256 comparators
of 8 bits, takes about 3,200. The plan did not count the merge table in
flops. Nothing is padded and no function is left out to move the count. The
clock trees, hold and repair buffers, antenna diodes, tie cells and scan take
the routed design to about 84,000 cells.

Clustering
----------

The function below is exact. The reference model in ``model/`` computes it
bit for bit, and the testbench compares the chip's records with it.

Pads and events
~~~~~~~~~~~~~~~

An event is the set of its hits whose charge ``q`` is at least ``THRESHOLD``.
A pad is written (r, c), with row r from 0 to 47 and column c from 0 to 79,
and its address is ``a = 80 r + c``. Two pads touch when their rows and their
columns each differ by at most 1 (8-connectivity). A cluster is a connected
set of touching pads.

Local maxima
~~~~~~~~~~~~

Pad p beats a touching pad n when ``q(p) > q(n)``, or when
``q(p) = q(n)`` and ``a(p) < a(n)``. A pad is a local maximum when it beats
every pad that touches it. Every cluster has at least one maximum.

Labels, maxima entries and overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The labeler takes the pads in address order. A pad that touches no earlier
pad needs a new provisional label. Labels are never reused within an event,
so an event holds at most 255 provisional labels; labels 1 to 255 are free
again at the start of each event, and label 0 is reserved.

A pad that beats every earlier pad that it touches is a candidate and needs a
maxima entry. The entry is given back as soon as a later touching pad beats
the candidate, so entries are held only by candidates that are still
unbeaten. A pad that beats a candidate and is a candidate itself gives the
beaten entry back before it takes its own. Entries 1 to 255 are free again at
the start of each event, and entry 0 is reserved. A cluster's unbeaten candidates at its close are exactly
its maxima.

When a pad needs a label and all 255 are in use, it takes the overflow label
0. When a pad needs a maxima entry and all 255 are held, it gets none, and its
cluster is marked as overflowed. Every cluster that contains a pad with label
0 is merged into one overflow cluster. An overflowed cluster, or the overflow
cluster, is minimum-ionizing unless the charge cut drops it (see `Filter`_).
The model counts labels and entries exactly as above, so it predicts every
overflow. ``err_labels`` and ``err_maxima`` are set when an overflow happens.

Filter
~~~~~~

A cluster has ``n`` pads, a charge sum ``Q`` over those pads (every one of
them passed ``THRESHOLD``), and a bounding box of rows ``rmin`` to ``rmax``
and columns ``cmin`` to ``cmax``. The filter judges it with the values of
``MIN_CHARGE``, ``SIZE_LIMIT`` and ``CHARGE_LIMIT`` that were in force when
its event started, by these rules in this order:

#. A cluster with ``Q < MIN_CHARGE`` is cut. It gives no record, whatever its
   size, box, maxima or overflow flag.
#. A cluster is minimum-ionizing when it is overflowed, when
   ``n > SIZE_LIMIT``, when ``Q > 16 CHARGE_LIMIT``, or when its box is more
   than 16 pads wide or high. It gives one record word of kind ``10`` with

   - ``x = 2 (cmin + cmax)``, ``y = 2 (rmin + rmax)`` in quarter pads,
   - charge ``min(Q, 8191)``.

#. Any other cluster with one maximum is a single photon (kind ``00``), and
   one with M of two or more maxima is split (kind ``01``) among its
   ``N = min(M, SEED_LANES)`` highest maxima, taken in the order of the beat
   rule above.

For these rules the pad count saturates at 255 and the charge sum at
``2^20 - 1``, as in the statistics entry.

Because the cut comes first, an overflowed or minimum-ionizing cluster below
``MIN_CHARGE`` gives no record. A cluster at or above the cut is filtered and
split by the other rules, even where one of its photons gets less charge than
``MIN_CHARGE``. With ``MIN_CHARGE`` at its reset value of 0 nothing is cut.
Release 2.0 has no cut.

Charge sharing
~~~~~~~~~~~~~~

Positions inside a cluster are relative to its box: a pad has ``u = c - cmin``
and ``v = r - rmin`` (0 to 15). A seed k has a position ``(sx_k, sy_k)`` in
quarter pads (0 to 63). Seed k starts at its maximum, ``sx_k = 4 u``,
``sy_k = 4 v``.

A pass takes every pad of the cluster once. For each pad with charge ``q``:

- ``dx_k = min(15, |4 u - sx_k|)``, ``dy_k = min(15, |4 v - sy_k|)``
- ``w_k = (G[dx_k] G[dy_k]) >> 8`` for each seed k, with the pad-response
  table ``G`` below
- ``S = sum of w_k``, ``R = floor(65536 / S)``
- ``f_k = (w_k R) >> 4`` and ``share_k = (q f_k) >> 12``
- with a single seed, ``share_0 = q``

and each seed accumulates ``Qs_k += share_k``, ``X_k += share_k u`` and
``Y_k += share_k v``. At the end of the pass every seed moves to
``sx_k = floor(4 X_k / Qs_k)`` and ``sy_k = floor(4 Y_k / Qs_k)``, computed by
restoring division to 6 bits, which gives 63 where ``Qs_k`` is 0. The sums
start from 0 in each pass. The order of pads within a pass does not change
the result.

.. list-table:: Pad-response table ``G[d]``, d in quarter pads
   :header-rows: 1

   * - d
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 to 15
   * - G
     - 255
     - 239
     - 198
     - 144
     - 92
     - 52
     - 26
     - 16

A single photon takes one pass with its one seed, and a split cluster takes
three. After the last pass, seed k gives one record word with
``x = 4 cmin + sx_k``, ``y = 4 rmin + sy_k`` and charge ``min(Qs_k, 8191)``.
A split cluster therefore gives exactly N photons.

Units and pipeline
------------------

Front-end port
~~~~~~~~~~~~~~

The capture registers sit at the pads. ``clu_fe_port`` counts trigger edges,
writes each accepted word into the hit FIFO as
``{fe_eoe, trigger_count[6:0], fe_data[23:0]}``, and drives ``busy`` from a
register. It decodes ``BIST_START`` (address 3844) itself: the word is
written, and every later word is dropped until BIST ends.

A word is judged against the state that ``busy`` showed at the edge where the
front end presented it. The port's ``started`` (left reset and frame cleared)
and ``bist_lock`` change one edge before the ``busy`` register follows them,
and the word is judged one edge after its capture, so the take decision uses
both terms as they stood two edges earlier. The word at the first edge that
samples ``busy`` low is the first one taken, after reset and after BIST.

Labeler
~~~~~~~

The labeler takes one word per ``clk_core`` cycle from the hit FIFO. For a hit
at (r, c) its earlier neighbours are left (r, c-1) and the three upper pads
(r-1, c-1), (r-1, c) and (r-1, c+1). The upper pads are read from the frame
banks, where they lie in three different banks of the other row parity. A
frame word counts only if its tag is the current event's. Because macro
inputs and outputs are registered, a pad's own write reaches its bank about
three cycles after its reads, so the labeler forwards every pad that has been
labeled but may not yet be in its bank. Each bank has a one-entry write buffer
that holds a write while the bank is read, the forwarding includes those
buffers, and the labeler stalls when the buffer that it needs is full.

A pad with no labeled earlier neighbour gets the next free label. Among its
earlier neighbours at most two clusters meet (left or upper-left, and
upper-right, when the upper pad is missing), so at most one merge happens per
pad. The merge table holds, for each label, its root label. A merge of root B
into root A rewrites every entry whose root is B, so the table is always flat.

Statistics per root label (pad count, charge sum, box, count of live maxima,
overflow flag) are kept in the 256 x 64 macro ``u_stats``. The entry of the
current root is held in registers and written back in idle macro cycles, so a
run of pads of one root costs one read. A label change or a merge costs at
most one stall cycle.

A pad that beats each of its present earlier neighbours gets a maxima entry in
the 256 x 32 macro ``u_maxima``, taken from a free list, and the entry index
goes into its frame word. When a later pad beats an earlier neighbour that
holds an entry, that entry is killed (its live bit cleared, by a masked
write), it goes back to the free list, the neighbour's frame word is
rewritten with maxima index 0, and the root's live-maxima count drops by one.
Because every pair of touching pads is compared once, when the later one
arrives, a cluster's live entries are exactly its maxima once it is closed.

A cluster is closed when the stream has passed the row below its last row,
and at the end of its event. The labeler then pushes it, with its statistics
entry, into the cluster queue. The queue also carries tokens in stream order:
event start (with the trigger number and the event's limits), event end,
status request and BIST start. Every entry has one 64-bit data field, which
holds a cluster's statistics entry or, in an event-start token, the fields
below. The labeler keeps its own copy of ``THRESHOLD`` from the event start.

.. list-table:: Data of the event-start token
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - trigger number
   * - 14:7
     - ``SIZE_LIMIT``
   * - 26:15
     - ``CHARGE_LIMIT``
   * - 38:27
     - ``MIN_CHARGE`` (0 in release 2.0)
   * - 63:39
     - 0

An event ends in the labeler once its own statistics operations, frame writes
and maxima writes are done. Its clusters may still wait to close, and the next
event can start meanwhile. The end token follows the ended event's last close
out of the statistics engine, and the next event's start token follows the end
token, so the cluster queue keeps stream order. Until then the next event's
clusters do not close, and register writes, status requests and
``BIST_START`` wait in the labeler. An event that contains ``BIST_START``
waits for all of its closes before the BIST token.

An event starts while the split engine still works on the clusters of the
event before it, provided that the engine has finished the event before that
one. Until the engine is done with the earlier event, the labeler holds back
any pad that would overwrite what its clusters still read:

- a pad in a row at or below the top row of any of those clusters, because
  its frame word would replace theirs,
- a pad that needs a new label at or above their lowest root, because the
  root is the lowest label of its cluster and the merge table entries of
  every label from there up may still be read.

The labeler finds those clusters by their event tag in the cluster queue, the
filter's output register and the engine's four contexts. Clusters that still
wait to close are covered by the lowest of their roots when the event ended
and by a bound on their rows: a cluster closes at most one row above the
stream, and one that reaches the engine is at most 16 rows high. A held pad
waits, and never takes the overflow label because of the earlier event, so
labels and maxima entries are used exactly as in `Labels, maxima entries and
overflow`_ and the model predicts every overflow. A label's merge table entry
is written when the label is taken, so the entries of the earlier event's
labels stay as they were.

Maxima entries need no hold: the next event takes any entry that it does not
hold itself, also one that a split cluster of the earlier event has still to
read in its seed pass. That pass reads each candidate's frame word, which
holds its charge, before it reads the entry, and the frame word of a beaten
candidate holds index 0. An entry whose address is not the pad's has been
taken again by the next event, which cannot take the pad's own address while
the cluster waits (the row hold above); the pass then takes the charge from
the frame word and counts the pad live (`Filter and split engine`_). So an
event of 240 photons, which holds an entry in every group of 16 at its end,
does not hold back the next one.

Frame
~~~~~

Pad (r, c) lies in bank ``4 (r mod 2) + (c mod 4)`` at word
``20 (r div 2) + (c div 4)``, which uses 480 of 512 words. A word holds ``{tag[3:0], label[7:0], maxima_index[7:0],
charge[11:0]}``. The tag is the event's number modulo 16. The frame is never
cleared between events. The scrubber rewrites, in idle bank cycles, every
word whose tag is neither the current one nor the one before it, to tag
``current - 2``, so that no stale word can carry a current tag. A full
scrubber pass takes far fewer than 13 events. Runs of very short events can
outpace it, so an event start waits while 13 events have started within the
current and the previous pass of any bank's scrubber, and a pass of an idle
bank takes at most 2,400 ``clk_core`` cycles. After reset and after BIST the
frame is cleared to tag 14 in 480 cycles (all banks in parallel), and ``busy``
stays high until that is done. No scrubber writes from the start of a clear
until the labeler's next tag step, because until then the tag in force is the
one from before the clear. A second assertion in ``clu_frame`` checks that.

Each bank takes one request per ``clk_core`` edge, granted in the order
labeler, engine, scrubber. An assertion in ``clu_frame`` checks that.

Filter and split engine
~~~~~~~~~~~~~~~~~~~~~~~

The filter takes clusters from the queue, applies the limits of the cluster's
event, and sends minimum-ionizing records straight to the formatter. Other
clusters go to one of four cluster contexts in ``clu_split``. A cut cluster
is taken from the queue and nothing is passed on, so the engine and the
formatter never see it and are those of release 2.0. A context holds
the cluster's root, box and seeds. For a split cluster the engine first reads
the box once to collect its live maxima from ``u_maxima`` and picks the seeds:
each frame word with a maxima index gives a seed word with the index and the
pad's charge, and the entry read for it gives the charge and the live bit. An
entry whose address is not the pad's place in the box was taken again by the
next event (see `Labeler`_), and the seed word's own charge stands, with the
pad live. Assertions in ``clu_split`` check that every entry read is live
unless it was taken again, and that only the event after the cluster's own
can have taken it.
Then each pass reads the box bank by bank, each bank granting the labeler
first, keeps the words whose tag is the event's and whose label has the
cluster's root, and feeds one pad per cycle to the seed lanes. The engine
prefetches the box of the next context while the lanes work, so an isolated
pad costs one word and not a whole 2 x 4 block.

The words of a seed pass go to a seed queue of eight words (index and
charge), which feeds the
maxima reads, and the pads of the other passes to a pad queue of 16, which
feeds the lanes, so a seed pass never waits behind the pads of other
clusters. The chosen seeds load into the lanes through a write port of their
own in the cycle after the pass's last maxima read, so the load never waits
for a seed moved after a pass, and the next seed pass starts one cycle later.
A segment of the box fetch takes queue room only for the banks it still reads
and for the end of its job. While a segment waits for a bank, ``pamir_clu``
holds the next hit word back from the labeler in every other cycle: a labeler
that works through a backlog takes up to four banks a cycle, and the engine
would otherwise wait for most of them.

In a pass every lane looks up its weight, the weights meet in one sum and one
reciprocal, and each lane's share of the pad charge goes back to its three
accumulators. Each accumulate is one cycle, a 24-bit add. At the end of a pass
the lanes' sums go to the centroid divider, and the lanes take the next pass
of any context at once. A context's first pad of a pass may leave in the
cycle in which its last seed is written, since the lanes read the seeds in the
next cycle. Four contexts hide the turnaround of small split clusters
(three-pad clusters need three passes of three pads each, each followed by
the weight-to-accumulate latency and the divide). A finish queue keeps the
box corner of up to six clusters whose last pass has left, until their
photons are formed.

Tokens leave the engine in queue order, once every earlier cluster has given
its records.

The lane-limit flag is set where the engine takes a cluster into a free
context. In that cycle ``clu_split`` raises ``err_lanes_set`` when the
cluster's count of maxima is greater than ``SEED_LANES``. Only clusters
with one or more maxima that are neither cut nor minimum-ionizing reach a
context, so the count alone tells a split cluster that loses maxima.
``clu_config`` keeps the sticky ``err_lanes`` beside ``err_labels`` and
``err_maxima``, and ``clu_out_fmt`` writes it as bit 22 of each status word.
It does not cross to ``clk_fe``. Because a status token passes the engine
only once the engine is empty, every cluster before the token has set the
flag when its record is formed.

Output
~~~~~~

``clu_out_fmt`` writes the header of an event when its first photon or its
end arrives, holds one word back so that it can mark the last, and writes
status records where the interface document orders them. The output FIFO
crosses to ``clk_fe``, and ``clu_daq_port`` sends each word as two beats.

A cut cluster leaves nothing in the record stream. When every cluster of an
event is cut, the event's end arrives with no photon before it, and the header
goes out with its last bit set. When the last cluster of an event is cut, the
held word is the last photon that was sent, and it takes the last bit when the
end arrives.

Throughput
----------

At one hit per 20 ns a 600-hit event lasts 12.0 us, which is 1410 core
cycles, and a hit arrives every 2.35 core cycles. The labeler takes one hit
per cycle along a run of one root. A label change or a merge costs cycles of
the statistics macro (a flush reads and writes the old root, a merge reads
both roots and writes one), and the labeler stalls when four such operations
wait. Events rich in labels and merges therefore take longer, up to 1.8 core
cycles a hit in the comb events below while the labeler works through a
backlog, which is inside 2.35.

The next event's labeling overlaps the engine's work on the event before (see
`Labeler`_): it waits only for frame rows and labels that a cluster still
ahead of the engine has to read, never for maxima entries, so the labeler and
the engine each have the 1410 cycles of an event to themselves. The engine streams one pad a cycle, 480 + 3 x 120 = 840
pad cycles per event with a fifth of the hits split, and spends further cycles
on each cluster: the box fetch, which yields banks to the labeler, the seed
selection and the turnaround of each pass. The hardest events are those of
the smallest clusters that keep a fifth of the hits split: 160 three-pad
photons and 40 split triples, whose triples close together in the event's last
rows. There the four contexts are full while the triples pass, the labeler
stops and the hit FIFO fills, and the labeler then works through that backlog
while the engine fetches the next event's photons.

The table gives the engine's busy cycles per event (cycles in which it holds a
cluster or a photon, over the whole run, divided by the events) from RTL
simulation of back-to-back 600-hit events at full rate (``make engine-load``),
and the ``clk_fe`` cycles in which ``busy`` is high at the specified
``clk_core`` period of 8.51 ns.

.. list-table::
   :header-rows: 1

   * - events
     - split hits
     - engine busy cycles per event
     - ``busy``
   * - ``workload``: single photons of 3 to 6 pads, chains of 2 to 4 photons
     - 24%
     - 1,384
     - never
   * - ``workload_merge`` combs: 43 combs of one maximum, 11 of two
     - 21%
     - 1,102
     - never
   * - ``workload_merge`` checkerboards over 40 split triples
     - 20%
     - 670
     - never
   * - ``workload_merge`` single photons over 40 split triples in the last rows
     - 20%
     - 1,221
     - never
   * - ``workload_merge`` long combs over 40 split triples
     - 20%
     - 657
     - never
   * - ``workload_small``: 160 three-pad photons at random places, 40 split
       triples
     - 20%
     - 1,279
     - never
   * - ``workload_grid``: 160 three-pad photons at rows 3b and columns 7k,
       40 split triples
     - 20%
     - 1,273
     - never
   * - ``workload_lastpeak``: the grid's photons with their peak on their
       last pad, 40 split triples
     - 20%
     - 1,288
     - never
   * - ``workload_lastpeak_dense``: the same photons at columns 4k, 40 split
       triples
     - 20%
     - 1,391
     - never

Of these, ``workload_lastpeak_dense`` leaves the engine the least room: it
keeps ``busy`` low with ``clk_core`` stretched to 8.65 ns and raises it in 231
cycles at 8.7 ns, while every other case keeps it low at 8.8 ns. ``make
throughput-probe`` runs ten more streams of such events (three-pad photons
with random or last peaks, 255 photons of pairs and three-pad photons, split
rows of five pads, the triples in the first rows), which keep ``busy`` low at
8.51 ns. No stream outside the simulated ones is proven to keep ``busy`` low.

The DAQ port moves one beat per
``clk_fe`` cycle, two per photon and two per header, so a full-rate 600-hit
event can carry at most 299 photons. At full rate an event therefore needs at
least 2.01 hits per photon on average, and events with smaller clusters raise
``busy`` through the output FIFO without loss. A cut cluster takes no engine
cycle and no DAQ beat, so the charge cut can only lower these loads.

Clocks, reset and modes
-----------------------

``clk_core`` and ``clk_fe`` are asynchronous. Every crossing is one of: the
Gray pointers of the two FIFOs, the reset synchronizers, and the synchronized
handshake bits between ``clu_fe_port``, ``clu_daq_port``, ``clu_config`` and
``clu_bist``, whose data are held stable while they cross.

``rst_n`` is asserted asynchronously to every register that holds control
state, and released through one ``clu_reset_sync`` per domain. Each
synchronized reset reaches its registers through a buffer tree of its own,
built after placement and before timing repair, with at most eight loads a
buffer and the loads cut region by region, so every register sees the same
number of buffers (four for ``clk_core``'s 1,723 reset pins, three for
``clk_fe``'s 214, R64). One ``sg13g2_dlygate4sd3_1`` sits between each
synchronizer and the root of its tree, so that the release of reset reaches a
register later than the register's clock, also in a gated branch far from the
synchronizer, and removal keeps at least the +0.876 ns (slow) and +0.296 ns
(fast) of release 2.0. Both stages of each synchronizer are clocked from the
tree like any other register, which keeps the ``clk_fe`` synchronizer within
the 3.5 ns of insertion. Neither domain
can be reset alone from outside. ``rst_n`` must stay low for at least 4
``clk_fe`` cycles (80 ns, over 9 ``clk_core`` cycles) with both clocks
running. That covers the two-stage release of each synchronizer and lets every
pipeline valid bit and handshake toggle clear. Each side of a crossing FIFO
accepts nothing until it has seen the other side leave reset.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 8.51 ns, 20 ns
   * - ``shift``
     - 1
     - 1
     - 40 ns, 40 ns, in phase
   * - ``bist``
     - 0
     - 0
     - 8.51 ns, 20 ns, macros' ``*_BIST_EN`` high

Clock gates
~~~~~~~~~~~

Every register group of at least eight flops that shares one write enable
and holds its value in most cycles of the peak window is clocked through a
``clu_clock_gate`` of its own (``sg13g2_slgcp_1``, test enable on
``scan_en``). The gate's enable is the condition that drove the group's
enable multiplexers in release 1.1, so the multiplexers are gone and the
function is the same in every cycle. A gate that covers several write enables
(``held``, ``touched_prev``, ``touched_cur`` and ``closing``, one gate per byte
or per 16 flags) keeps each flop's own next-state logic behind it, so a write
to one flag never loads its neighbours. In ``shift`` every gate is open, and
reset reaches the gated flops with their clock stopped.

These stay on the free clock: the front-end capture and port registers, the
reset synchronizers, every synchronizer but the two named below, the FIFOs'
Gray and binary pointers, the lockup latch, registers with a reset value
other than zero (the configuration and filter limits, the frame's clear
state), and groups whose enable is high in most peak cycles (the seed lanes'
``acc_q``, ``acc_x`` and ``acc_y`` at 85.5%, the hit FIFO's write data at
100%). The share of the window's ``clk_core`` (or ``clk_fe``) cycles in which
each gate is open is measured in the peak run by ``make gate-open``, and the
flops behind each gate are counted in the synthesized netlist. In release 3.4
the 477 gates hold 8,617 of the 12,054 flops.

The two synchronizers that bring the BIST reader's done toggle and fail flag
into ``clk_core``, ``u_reader_done_sync`` and ``u_reader_fail_sync`` in
``clu_bist``, run on the BIST controller's gated clock. Its gate is open from
the start of a run to its end, while the reader's results can change.

``MIN_CHARGE`` and the filter's copy of it (24 flops) reset to 0 and stay on
the free clock with enable multiplexers. They came in with release 2.1 on a
routed layout whose clock tree could take no new gate (Pamir-CLU design
review, DR-21), and release 3.0 keeps that RTL as it is.

The split engine's seed queue (eight entries of 31 flops) and finish queue
(six entries of 14 flops) also stay on the free clock with enable
multiplexers. With a gate for each entry, the ten new gates of release 3.3 and
the four of the finish queue's earlier entries built a ``clk_core`` tree of 13
levels instead of 10, with about 800 more buffers, and the routed design
filled 52.8% of the core; on the free clock it fills 51.8% (Pamir-CLU design
review, DR-40).

.. list-table::
   :header-rows: 1

   * - group (instance under ``pamir_clu``)
     - gates
     - flops
     - enable
     - open in the peak window
   * - merge-table entries, ``u_labeler.u_merge_table.g_entry[*]``
     - 255
     - 2,040
     - event-start clear, or a merge whose source root is the entry's
     - up to 0.02%
   * - return queue entries, ``u_labeler.u_return_queue``
     - 5
     - 645
     - push into the entry
     - 8.5%
   * - cluster, maxima and statistics-operation queue entries
     - 4, 4, 4
     - 308, 204, 368
     - push into the entry
     - 0.2%, 3.2%, 1.3%
   * - labeler input word, token and lookup stage (``in_word``, ``a_*``, ``l_*``)
     - 3
     - 32, 78, 136
     - hit taken, token sent, ``x_advance``
     - 42.5% to 42.6%
   * - labeler pad commit (``cur_*``, ``last_*``, ``hist_*``, ``hist_valid``)
     - 4
     - 73, 66, 344, 8
     - ``pad_commit``, and event start for ``hist_valid``
     - 42.6%
   * - labeler next label, threshold and configuration word
     - 3
     - 9, 12, 20
     - event start or new label, event start, configuration write
     - 1.4%, 0.0%, 0.0%
   * - labeler owed tokens (``u_owed_gate``)
     - 1
     - 62
     - event end or start
     - 0.0%
   * - labeler write buffers, ``g_wbuf[*]``
     - 8
     - 376
     - pad commit into the bank
     - 6.1% to 6.4%
   * - labeler ``held``, ``touched_prev``, ``touched_cur`` bytes
     - 96
     - 768
     - any flag of the byte written
     - up to 0.4%, 0.6%, 6.4%
   * - statistics ``closing`` groups, fold root, fold entry
     - 18
     - 256, 8, 63
     - any flag of the group written, fold read issued
     - up to 0.4%, 0.0%, 0.0%
   * - split engine contexts' boxes, ``u_split.box[*]``
     - 4
     - 132
     - context allocated
     - 0.2%
   * - split engine job, position and segment fields
     - 3
     - 18, 11, 46
     - job start, job start or segment done
     - 3.3%, 26.6%, 26.6%
   * - split engine pad queue, ``u_split.queue_entry[*]``
     - 16
     - 368
     - store into the entry
     - 4.9%
   * - split engine candidates, photon entries, record
     - 8
     - 96, 124, 41
     - candidate taken, push into the entry, record loaded
     - 1.6% to 2.9%, 0.6%, 2.5%
   * - seed lanes' seeds and pass sums, ``u_split.u_seed_lane[*].u_lane``
     - 15
     - 144, 216
     - seed moved or loaded for the context, last pass sum
     - 0.6%, 2.5%
   * - frame banks' scrub words, ``u_frame.u_frame_bank[*]``
     - 8
     - 72
     - clear or scrub step
     - 17.8% to 18.0%
   * - hit FIFO read slots and read address, ``u_hit_fifo``
     - 5
     - 128, 9
     - slot written, read issued
     - 1.2%, 42.6%
   * - output FIFO write stage and read address (``clk_fe``), ``u_out_fifo``
     - 2
     - 41, 9
     - word pushed, read issued
     - 2.5%, 5.8%
   * - filter record, formatter header, counts and held word
     - 5
     - 79, 19, 24, 32
     - record taken, start, start or BIST and end or closing record, photon
       taken
     - 0.9%, 0.0%, 0.0%, 2.5%
   * - BIST port-B reader address (``clk_fe``)
     - 1
     - 9
     - reader started or running
     - 0.0%
   * - gates of release 1.1: BIST march, split pipeline, seed lane pipelines
     - 5
     - 308, 380, 435
     - march running, engine pipeline enable
     - 0.0%, 80.5%

The shares are those of ``make gate-open`` in the peak window of release 3.4
(10,370 to 47,770 ns), and the flop counts those of its synthesized netlist.

BIST
----

BIST starts with a ``BIST_START`` word. Every record before it is sent, the
output FIFO drains, and then ``clu_bist`` runs a march over all 12 macros
through their BIST ports, in two groups so that its supply current stays
below the peak run's. A macro's ``*_BIST_EN`` changes only with all of its
enables low for one cycle before and after. The output FIFO's port B, which
the DAQ reads, is also read in the march from the ``clk_fe`` domain. After the
march both FIFOs restart through the reset handshake, the frame is cleared,
a status record closes the run, and ``busy`` falls. That record counts the
events sent before the ``BIST_START``, and the count starts again from 0 once
it is written.

Floorplan
---------

The core is square and centred in the die. Its side follows from the routed
cell area of the release 2.0 RTL, 1.493 mm2 in 83,778 cells, plus 1.082 mm2
of macros, at 52% utilization: a side of 2,220 um, which the routed 2.0
design filled to 52.3%. Release 3.0 keeps that outline and fills it to 51.5%
with its spare cells counted. The floorplan check holds the routed design to
51.5% to 52.5%.
Each side of the die holds, from the edge in, 70 um of seal ring, the 70 um
bond pads, the 180 um pads and 80 um for the core ring and its pad
connections, so the die is 3,020 um square (9.12 mm2). The pads sit on the
sides that the interface document gives, in bus order.

The clock gates take back most of the area that the removed enable
multiplexers free. On the first 2.0 outline, a 2,185 um core, the routed logic
was 0.108 mm2 smaller than in release 1.1, but the gates' own clock subtrees
added 0.023 mm2, the gates 0.015 mm2, and hold buffers, mostly on scan paths
between gated and free branches, 0.021 mm2. That layout filled the core to
53.2%, so the outline was derived again from its routed area. Release 1.1 had
a 2,230 um core in a 3,030 um die.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - centre
     - two rows of four frame banks with a 300 um channel between their pin
       edges, top row R0, bottom row MX, banks 10 um apart (a 1697 um row)
   * - north band
     - hit FIFO at the north-west (R0), statistics macro along the north edge
       (R0), the labeler's control and merge table, the ``clk_fe`` capture
       registers near the front-end pads
   * - south band
     - maxima macro at the south-west (MX), output FIFO at the south-east
       (MX), seed lanes, reciprocal, formatter, configuration, BIST and the
       DAQ registers near the south and east pads

The SRAMs block Metal1 to Metal4 and Metal5 runs east-west over them, so
every north-south net passes beside the bank rows, in side channels of about
261 um each at this core size.

Spare cells
~~~~~~~~~~~

Spare cells let a later change be made in the metal layers alone. They come
in groups of 16 cells, 255.8 um2 a group:

.. list-table::
   :header-rows: 1

   * - cell
     - count
   * - ``sg13g2_sdfrbpq_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
       ``sg13g2_inv_2``
     - 2 each
   * - ``sg13g2_mux2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_buf_2``, ``sg13g2_tielo``
     - 1 each

Every input of a group, the flops' clock, scan and reset pins included, is
tied to the group's own ``sg13g2_tielo``, so a spare never switches and each
spare flop sits in reset. Outputs are left open. Spare instances and their
nets carry the prefix ``spare_``. The groups are created after the first
global placement and before the clock trees, legalized with the design, and
the gates and tie nets are held from repair. The flops are left free, because
the tree builder stops at a held flop, and they have no clock net for it to
reach.

The groups are placed by region, because a north-south wire cannot cross a
bank row and a spare is only of use on the same side of it. Each region is cut
into tiles clipped at the macro halos, and each tile at least half free gets
one group at its centre. The south band and the channel, where the control
logic that a late change touches lies, get tiles of about 200 um, and the
other regions tiles of about 300 um.

.. list-table::
   :header-rows: 1

   * - region
     - tiles
     - groups
   * - north band
     - 7 x 3 of 317 x 254 um
     - 19
   * - channel between the bank rows
     - 9 x 1 of 190 x 290 um
     - 9
   * - south band
     - 11 x 4 of 202 x 191 um
     - 39
   * - west and east side channels
     - 1 x 2 of 257 x 346 um each
     - 2 each

The 71 groups hold 1,136 cells and 18,164 um2, 0.37 point of utilization. The
final stage reports the routed distance from every standard cell to its
nearest group, on a 5 um grid that no wire may cross at a macro or its halo.
The floorplan check holds it to 360 um, the corner of the largest tile
(301 um) with a fifth added for groups off their tile's centre and tiles left
to a neighbour.

The spares are paid for inside the utilization band by the scan order (see
`DFT`_), which takes most hold buffers off the scan links.

Power grid
----------

The core ring and the grid are on TopMetal1 and TopMetal2, fed from the five
VDD/VSS pad pairs, with Metal5 straps over every SRAM to reach its Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. The ring is joined to the ten core
supply pads alone, and every TopMetal2 strap runs on to the ring on both the
east and the west side. The straps keep their 75.6 um pitch except where one
would come within 5 um of a pad join, which moves it to the nearest clear
place (six straps in release 3.0). TopMetal2 lines wider than 5 um
keep 5 um from their neighbours (the kit's TM2.bR), rings included. Signals
route on Metal1 to Metal5. The static IR drop at 1.25 times the peak run's
power must stay within 2% (24 mV) per rail, which is 1.6% at the peak power
itself, and supply current density within 70% of the technology LEF's
DCCURRENTDENSITY on stripes, vias and pad connections. The Metal1 rails end
at the rows and take their current from the TopMetal1 straps, because rails
joined to the core ring carried ring current on 0.44 um of Metal1.

Peak power
~~~~~~~~~~

The peak run (``+test=peak``) sends one event of 2,272 hits at one hit per
``clk_fe`` cycle, every hit in a cluster with three or four maxima, with
``daq_ready`` high. Power is taken in the window that the run prints
(``peak_from_ns`` to ``peak_to_ns``), from the first ``clk_fe`` edge at which
the split engine is busy to 100 ``clk_fe`` cycles before the last hit, which
keeps the window clear of the first scrubber rest (at 49,645 ns, 125 ns before
the last hit; ``peak.fig`` gives the window's lines). In that window, 10,370
to 47,770 ns, the engine is busy in every ``clk_core`` cycle (``make
peak-idle``). Each frame bank is idle in up to 34.2% of the window's cycles
(banks 3 to 5, 1,505 of 4,395), every one in its scrubber's three-cycle read
turnaround, which the RTL leaves idle.

So that IR drop and current density are judged with every bank busy in every
cycle, sign-off adds the idle share of an every-cycle access to each frame
bank's power (``[power] macro_mw`` in ``signoff/pamir_clu.toml``). The
macro's typical Liberty, the power corner, gives 42.32 pJ for a write
(``A_MEN & A_WEN & !A_REN``) and 36.01 pJ for a read on ``A_CLK``. The larger
is taken, since a bank that the turnaround leaves idle would otherwise see a
read or a write.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - access energy, write, typical corner
     - 42.32 pJ
   * - every-cycle access power at 117.5 MHz
     - 42.32 pJ x 117.5 MHz = 4.97 mW
   * - largest idle share of a bank in the window
     - 1,505 / 4,395 = 34.2%
   * - added to each of the eight banks
     - 4.97 mW x 0.342 = 1.70 mW
   * - added in all
     - 13.6 mW

With the clock gates of release 2.0 the window draws 73.94 mW of activity,
87.22 mW with the idle share (R27), against 120.70 mW and 133.98 mW in
release 1.1. Flops fall from 54.97 mW to 23.54 mW and the clock tree from
32.53 mW to 17.45 mW, while the 481 gates draw 0.98 mW.

DFT
---

Every flop but the four reset-synchronizer flops and the 142 unused spare
flops is a scan flop. Four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``
are stitched after the first global placement, and the floorplan check holds
their lengths within two flops of each other. Each chain takes a quarter of
the ``clk_fe`` flops and then its part of the ``clk_core`` flops, so it passes
once between the clocks, through an ``sg13g2_dllrq_1`` lockup latch that is
open while ``clk_fe`` is low.

Within a clock the flops are taken in 300 um squares walked in turns. Inside
a square the branches behind clock gates come first, the latest predicted
insertion first and each gate's flops in one run, and the free flops last, so
a scan link runs from a flop of equal or later clock insertion to one of equal
or earlier insertion. Where a chain still enters a branch of later predicted
insertion, which happens where it passes into the next square, a lockup latch
of the same clock takes the entry in place of hold buffers. Release 2.1 put
4,358 hold and delay buffers on scan links, most where a chain passed between
gated and free branches. Release 3.0 puts 271 there, with 51 latches inside
the clocks (R38).

No chain ends on a synchronizer's first stage. ``scan_en`` reaches every scan
flop and clock-gate test enable through a buffer tree of fanout 8. Each
``scan_out`` pad is the chain tail ANDed with ``test_mode``, so it is 0 in
``func`` and ``bist``. Macro enables are held low while ``scan_en`` is high,
and ``rst_n`` is held high in ``shift``, so shifting never resets a domain. A
spare flop that a later change takes into use joins the ``clk_core`` part of a
chain, at most one a chain. The stitch leaves the chains within one flop of
each other, so with such spares they stay within two.

RTL freeze
----------

The RTL is frozen at the commit that this section was added in. A later RTL
change needs a reason from a report, a review or a failing test, and is
recorded in ``runs/``. Release 2.0 changed the RTL once, to put the register
groups behind clock gates, because the release 1.1 power check put 87.5 mW of
its 120.7 mW of activity in flops and clock trees. That RTL is frozen at
``0796e25`` (``runs/r25_rtl_2_0.rst``).

Release 2.1 added the charge cut to the routed 2.0 layout, with its RTL
change kept apart from the frozen 2.0 RTL. Release 3.0 takes that change into
the RTL, which is frozen again at ``142ff5f``.
