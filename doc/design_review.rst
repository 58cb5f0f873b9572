Pamir-CLU design review
=======================

The plan was reviewed twice against the requirements before the RTL was
written. Each finding below was worked through a concrete case, and the
specification was changed where the fix column says so. The last column names
the test or run that shows the case, and the runs table in ``runs/`` gives its
result. Findings DR-1 to DR-14 come from the first review of the plan, and
R2-1 to R2-6 from the second review. DR-15 to DR-18 come from the review of
the plan for release 2.0, and R4-1 to R4-5 from the review of release 1.1.
DR-19 to DR-22 come from the review of the plan for release 2.1, and R5-1 to
R5-3 from the review of release 2.0. DR-23 to DR-26 come from the review of
the plan for release 3.0, and R6-1 to R6-4 from the review of release 2.1.
DR-27 to DR-31 come from the review of the plan for release 3.1, and R7-1 and
R7-2 from the review of release 3.0. DR-32 to DR-39 come from the review of
the plan for release 3.2, in which an event starts while the split engine
finishes the one before, and R8-1 to R8-7 from faults found at the pins of
release 3.1. DR-40 was found in the layout trials of release 3.3, whose
repair of DR-39 changes the split engine. DR-41 was found on back-to-back
events of three-pad photons whose peak is their last pad, on the release 3.3
RTL, and release 3.4 mends it.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - test or run
   * - DR-1
     - serious
     - A pad's bank write lands about three cycles after its reads, so a
       vertical pair such as (5,10), (6,10), or the first hits of a row after
       a backlog, reads the upper word before it is written, or on the same
       edge.
     - The labeler forwards every labeled pad that may not be in its bank
       yet, holds a colliding write in a per-bank buffer, and stalls when the
       buffer it needs is full. Each bank takes one request per edge.
     - ``+test=frame`` (the four directed events at full rate and behind a
       backlog; at most 120 isolated pads fit ahead of row 5, so the row-5
       pairs follow 118 or 119 queued hits and the 2x2 cluster 160), the
       labeler unit test, and the one-request assertion in ``clu_frame``.
   * - DR-2
     - serious
     - Twenty two-maximum clusters of 6 pads per event need 1560 engine
       cycles of the 1410 that a 600-hit event lasts, so ``busy`` rises by
       the seventh event.
     - The engine holds four cluster contexts, so one cluster's turnaround
       overlaps other clusters' passes.
     - ``+test=engine``, ten such events, ``busy`` never high.
   * - DR-3
     - serious
     - Whole 2 x 4 block reads deliver one useful pad for an isolated hit,
       and 480 single-pad clusters need about 836 cycles of reads.
     - The engine reads the box bank by bank, the labeler first, and
       prefetches the next context. The plan's row interlock is replaced by a
       drain of the engine before an event's first hit, because labels,
       maxima entries and statistics entries are then reused exactly. The
       drain costs the engine time for the last two rows' clusters, which the
       hit FIFO absorbs.
     - ``+test=engine`` (small unsplit clusters), ``busy`` never high.
   * - DR-4
     - moderate
     - Two clusters hit alternately in the same rows need a statistics
       write-back and read on one edge at every label change.
     - The current root's entry is held in registers and written back in
       idle cycles, with at most one stall per label change.
     - ``+test=frame`` (interleaved clusters) and the labeler unit test,
       which measures cycles per hit.
   * - DR-5
     - moderate
     - Unsplit clusters of 1.6 pads give 658 beats in a 600-cycle event, so
       the output FIFO fills within about 18 events.
     - The specification states the output budget (at least 2.01 hits per
       photon at full rate). Such events raise ``busy`` and lose nothing.
     - ``+test=workload`` prints ``photons_per_event``; ``+test=daq`` shows
       ``busy`` rising with every record delivered.
   * - DR-6
     - serious
     - A BIST start sent with traffic behind it lets the march overwrite
       FIFO words that the pointers still count.
     - ``BIST_START`` is decoded at the front-end port, later words are
       dropped and flagged, the march starts only once every earlier record
       is out of the output FIFO, ``*_BIST_EN`` changes with the enables low
       around it, and both FIFOs restart after the march.
     - ``+test=bist`` (BIST start between two full-rate events with
       ``daq_ready`` low for 20 us, checked record by record) and the enable
       assertion in ``clu_bist``.
   * - DR-7
     - serious
     - Reset-synchronizer flops in a scan chain reset their domain when a 0
       of a 0011 flush reaches stage 2.
     - The four reset-synchronizer flops are not scan flops and stay out of
       the chains, and ``rst_n`` is held high in ``shift``.
     - The shift simulation with a 0011 flush through every chain of the
       stitched netlist.
   * - DR-8
     - serious
     - Stripes and combs exhaust the 256 maxima entries or labels before any
       cluster closes, and a labeler that waits on a full table never frees
       one.
     - The labeler never waits on its tables: the overflow label, maxima not
       recorded, the clusters concerned sent as minimum-ionizing, a sticky
       flag.
     - ``+test=overflow`` with the model's overflow rule and the watchdog.
   * - DR-9
     - serious
     - A BIST run after reset leaves march data in the frame words that look
       like current words of the first event.
     - The frame is cleared after every BIST run, with ``busy`` high until
       the clear ends.
     - ``+test=bist`` (reset, BIST, events, and again after the tag wraps).
   * - DR-10
     - moderate
     - BIST done and fail crossed on separate synchronizers, so done could be
       seen one ``clk_fe`` cycle before fail.
     - Done, fail and the error flags cross together as data held under one
       synchronized toggle.
     - The periphery unit test, with one extra synchronizer cycle on each
       bit and a fault at the march's last address.
   * - DR-11
     - serious
     - Four banks with 40 um gaps and two channels need more width than the
       core that 52% gives.
     - Side-by-side banks about 10 um apart (a 1697 um row), channels from
       the frozen core side, north-south nets counted against the tracks.
     - ``scripts/check_floorplan.py`` in CI, and global-route overflow at the
       first placement.
   * - DR-12
     - moderate
     - The locked ``cells`` limit is twice the 32,000-cell estimate.
     - The limit stays a ceiling. The count by unit is reported against
       32,000 at every synthesis, and ``SEED_LANES`` is set from it.
     - The runs table and the README.
   * - DR-13
     - moderate
     - A peak run of three- and four-photon clusters everywhere is held to
       46% of the port rate by ``busy``, so its power is too low for IR.
     - The peak run sends only such clusters at full port rate in one event
       of 2,272 hits, which ends before ``busy`` would rise, and power is
       taken in the window that the run prints. The frame banks' idle share
       in the scrubber's read turnaround is added as macro power. IR is
       checked at the highest of the peak, shift and BIST powers.
     - ``+test=peak`` prints ``busy_cycles`` 0 and ``peak_from_ns`` and
       ``peak_to_ns``; ``make peak-idle`` finds the engine idle in none of
       the window's 4,630 cycles and each bank idle only in its scrubber's
       read turnaround; shift and BIST power are reported beside the
       peak.
   * - DR-14
     - moderate
     - A 4 mA output pad misses the 8.0 ns output budget into 10 pF.
     - DAQ, ``busy`` and status outputs use ``sg13g2_IOPadOut16mA``.
     - Output slack in ``func`` at the slow corner in the first whole
       sign-off run.
   * - R2-1
     - serious
     - 40 three-pad split clusters per event need three passes each, each
       followed by the weight-to-accumulate latency and the divide, which two
       contexts cannot hide.
     - Four contexts, and the lanes take another context's pass as soon as
       a pass ends.
     - ``+test=engine`` (40 three-pad split clusters plus 480 unsplit hits
       per event), ``busy`` never high.
   * - R2-2
     - serious
     - A label freed when its cluster closes is reused later in the event,
       so the engine adds a finished cluster's pad to a later one.
     - Labels are never reused within an event, and a new event takes only
       labels below the lowest root of the earlier event's clusters that the
       engine still holds (DR-33).
     - ``+test=order`` (hits (10,20), (10,24), (11,21), (12,22), (13,23),
       (13,25), (14,24)).
   * - R2-3
     - serious
     - With hits every core cycle after a stall, held frame writes are
       blocked by reads, and a later pad looks up a pad that is neither in
       its bank nor among the forwarded ones.
     - A write buffer per bank, every buffered write in the forwarding, and
       a stall when the buffer needed is full.
     - ``+test=frame`` (pads (10,76) to (11,79) behind a backlog) and the
       labeler unit test.
   * - R2-4
     - serious
     - The march reads the output FIFO only through port A, so a fault on
       port B's read path, which the DAQ uses, passes BIST.
     - Port B is read in the march from the ``clk_fe`` domain, with its start
       and result crossing through synchronizers.
     - The periphery unit test (fault on port B) and ``+test=bist``.
   * - R2-5
     - serious
     - A BIST start right after an event can start the march while the
       engine still works on that event's last clusters.
     - The BIST request travels through the cluster queue and the engine, so
       the march starts only after every earlier record has been sent and
       the output FIFO has drained.
     - ``+test=bist`` (four-photon clusters in the bottom rows, then BIST
       start at once).
   * - R2-6
     - moderate
     - A limit written between events reaches the filter before the previous
       event's last clusters.
     - The limits travel in the event-start token through the cluster
       queue. A write applies to events that start after it.
     - ``+test=config``.
   * - DR-15
     - serious
     - Four merge-table entries share one gate whose enable is the OR of
       their merge conditions, with their multiplexers removed. A merge that
       rewrites entry 5 clocks entries 4, 6 and 7 too, which load the same
       new root, so unrelated clusters are joined into one record.
     - One gate per merge-table entry, opened by that entry's clear or merge
       alone. Groups with several enables keep each flop's own condition
       behind the gate.
     - Case ``dr15`` of the labeler unit test (a merge of root 5 into root 1
       while entries 4, 6 and 7 hold 3, 6 and 7, and a per-cycle check that
       no entry changes but by its own merge or clear), which fails on a copy
       with four entries behind one OR-ed gate; the locked bench's records
       unchanged on the RTL and both netlists (``bench`` and ``gatesim``).
   * - DR-16
     - moderate
     - One gate per split-engine context stays open at least half the time,
       because the fetch position advances in most cycles, so most of the
       contexts' 7.2 mW stays.
     - Gates per field group (box, job, position, segment, queue entry,
       candidate, finish and photon entry, seeds, pass sums), with the
       position and segment fields gated apart (open 29.8%). The seed lanes'
       accumulators stay ungated (their enable is high 85.5% of the window).
     - Flop and clock-tree power per unit from the power check's instance
       report, before and after (``scripts/power_classes.py``): split engine
       flops 7.22 to 3.60 mW, seed lanes 4.16 to 2.83 mW (R23 against R27).
   * - DR-17
     - moderate
     - The plan's reference core of 1.84 mm, shrunk for the removed
       multiplexers, leaves side channels of about 36 um beside a 1,697 um
       bank row.
     - The outline is derived from the routed area of the 2.0 netlist at
       52%: a 2,220 um core with 261 um side channels. The gates' clock
       subtrees and the scan-path hold buffers take back most of the
       multiplexers' area, so the core is only 10 um smaller than in 1.1.
     - ``make floorplan-check-final`` (52.3%, band 51.5% to 52.5%), which
       fails on the 1,840 um core; global-route overflow at the first 2.0
       placement (16 gcell edges before detailed routing, as in 1.1).
   * - DR-18
     - moderate
     - With about 8,000 multiplexers gone, a rule that sets ``SEED_LANES``
       nearest the first estimate could pick a higher count and change the
       locked bench's photon records.
     - ``SEED_LANES`` stays 3. The count after synthesis, 59,294, is still
       far above the estimate of 32,000.
     - ``make count`` by unit in ``runs/r25_rtl_2_0.rst``.
   * - R4-1
     - moderate
     - The worst setup path of 1.1 (+0.562 ns) has weak gates on long nets
       and four ``buf_1`` in series, because repair after the tree stopped at
       a margin of 0.05 ns.
     - Setup is repaired to 0.6 ns after the tree; the enable multiplexer on
       the path is gone.
     - Sign-off's slack check: setup at the slow corner at least +0.562 ns
       and hold at least +0.093 ns, and the worst paths in
       ``runs/r27_signoff.rst``.
   * - R4-2
     - moderate
     - The core reset reaches the far registers through 27 repair buffers,
       with recovery slack of +1.95 ns.
     - A planned tree per synchronized reset (``flow/reset_tree.tcl``),
       kept from repair.
     - The flow's reset-tree report (depth, arrival, recovery and removal)
       and sign-off's recovery and removal slack.
   * - R4-3
     - moderate
     - The floorplan check bounds utilization at 80%, not at the specified
       52%.
     - The routed design is held to 51.5% to 52.5%.
     - ``make floorplan-check-final`` and ``make
       floorplan-check-outline-fault``.
   * - R4-4
     - minor
     - The whole-run records give slack tables but no paths.
     - ``scripts/worst_paths.py`` names the worst setup, hold, recovery,
       removal and gating path of each mode at the slow and fast corners.
     - The table in ``runs/r27_signoff.rst``.
   * - R4-5
     - minor
     - Most TopMetal2 straps stop short of the east and west core ring.
     - The grid generator ended a strap at the last TopMetal1 strap wherever
       its extension would come within 5 um of a pad join, which it drew on
       TopMetal2 at every pad. Release 2.1 kept the 2.0 grid. Release 3.0
       joins the ring at the ten core supply pads only and sets the straps
       between the joins by query, so every strap reaches both side rings.
     - ``make strap-check`` on the final DEF and its fault
       (``runs/grid_3_0.rst``): 29 of 29 VDD and 30 of 30 VSS straps reach
       the west and the east ring, against 2 and 9 of 29 and 13 and 17 of 30
       in 2.1; IR, current density and pad currents per rail in R38.
   * - DR-19
     - serious
     - Event N holds cluster A (3 pads, charge sum 900) and then cluster B
       (1 pad, charge sum 40), with ``MIN_CHARGE`` at 100. If the filter sends
       B on to the split engine as a record of a new kind, the engine either
       turns it into a kind ``00`` photon or holds the event's end token
       behind a record that never leaves, and ``busy`` stays high. Teaching
       the engine a new kind would reach into its context allocation and its
       in-order retire logic.
     - The filter drops a cut cluster. It takes the cluster from the queue
       and passes nothing on, and the engine and the formatter stay as they
       are in 2.0.
     - Bench case ``cut`` (the last cluster of an event cut, every cluster
       of an event cut, and a cut cluster between two split clusters) on the
       RTL and the ECO netlists, and the extra run ``workload_cut`` with
       ``busy_cycles`` 0.
   * - DR-20
     - moderate
     - New flops stitched into the nearest chain land on one or two chains
       and unbalance them. A ``clk_core`` flop stitched among chain 0's
       ``clk_fe`` flops makes a second crossing with no lockup latch.
     - Six of the 24 new flops go into each chain, each into the chain's
       ``clk_core`` part. The chains stay within one flop of each other and
       none gains a crossing.
     - The scan shift simulation through every chain of the ECO netlist
       (``make signoff``'s own checks), and the chain lengths in the run
       record.
   * - DR-21
     - moderate
     - A clock gate for ``MIN_CHARGE`` is a new clock-tree cell under a
       frozen tree. Its flops are clocked later by the gate's delay, and the
       frozen tree cannot be balanced again.
     - No clock-tree cell is added. ``MIN_CHARGE`` and the filter's copy sit
       on the free clock with enable multiplexers. The start token needs no
       new queue flop. Every cluster-queue entry has one 64-bit data field,
       and its bits 27 to 38 are stored already because cluster entries use
       them.
     - The sign-off ``[frozen]`` clock_tree item, which must list only the
       added flops, and hold and setup of the new flops in every mode and
       corner.
   * - DR-22
     - moderate
     - The 2.0 layout fills every free site. With the start cells locked the
       new cells find no site, and taking fill out by hand breaks the frozen
       placement.
     - The ECO removes the fill cells before it places the new cells and
       puts fill back after routing. ``[frozen]`` lists the fill cells with
       that reason, and the taps and every other start cell stay locked.
     - The ``[frozen]`` figures of the ECO's sign-off run, with
       ``cells_moved`` 0.
   * - R5-1
     - minor
     - The worst ``shift`` setup row of R27's whole-run record is ``rst_n``
       to its own bond-pad pin, timed under the 8.5 ns maximum delay on
       ``rst_n``, so the record names no scan-shift path at all.
     - ``scripts/worst_paths.py`` gives that path a row of its own (``reset
       pad``) and adds, in ``shift``, the worst setup and hold path from a
       scan input to the first flop, along a chain, through the lockup latch
       and from the last flop to a scan output. It stops with an error when a
       report or a scan path that it needs is missing.
     - The script on R27's timing folder: the worst ``shift`` setup at the
       slow corner is now the lockup latch into the next flop of chain 0
       (+17.949 ns), and the worst scan-input hold at the fast corner
       +0.159 ns (``scan_in[1]``). On a copy without the scan-input rows it
       exits with an error.
   * - R5-2
     - moderate
     - Release 2.0 carries no spare cells, so no fix or function can be
       added to it by a change of the metal layers alone.
     - Release 2.1 placed new cells (DR-22), so it changed the base layers
       too. Release 3.0 carries 71 spare groups (DR-23).
     - The metal-only trial on the routed 3.0 database (R37).
   * - R5-3
     - minor
     - The README's open list explains the registers with a reset value
       other than zero that stay on the free clock by a simulation that would
       not set them, and leaves open whether the chip needs them ungated. The
       reason lies in the locked testbench alone. It holds ``rst_n`` low from
       time zero, so a two-state simulator sees no falling edge, and a
       register behind a closed gate would not take its reset value.
     - The open list names the testbench as the reason. The flops' reset is
       asynchronous and needs no clock, so the chip would reset them behind
       a gate too.
     - The README's open list.
   * - DR-23
     - serious
     - One group a 300 um tile was to keep every cell within about 200 um of
       a group. Wires are Manhattan, so a tile's corner is 300 um of wire
       from its centre, and no north-south wire crosses a bank row (Metal1 to
       Metal4 blocked, Metal5 east-west). A cell beside the middle of a
       417 um bank reaches a group on the far side only round the bank, and
       the channel between the bank rows would need a group about every
       100 um.
     - Groups are placed by region (north band, channel, south band, side
       channels) on tiles clipped at the macro halos, 300 um in the north
       band and the side channels and 200 um in the south band and the
       channel. The bound is about 300 um of routed length within a region.
     - The final stage's spare report and the floorplan check's
       ``spare_regions`` and ``spare_distance`` rows: 71 groups (north 19,
       channel 9, south 39, west 2, east 2), worst routed distance 315 um on
       a 5 um grid round the macros, bound 360 um (R36, R38).
   * - DR-24
     - minor
     - The plan took a group as 265 um2, where the kit's LEF gives
       255.8 um2. Recovering the planned 0.1 point then left the core at
       52.51%, outside the band.
     - Area from the LEF. The recovery floor is the spare area less the
       0.15 point that 2.1 leaves below 52.5%, and the aim 0.45 point.
     - The floorplan check's utilization on the routed 3.0 design: 51.54%
       with 18,164 um2 of spares, against 52.35% in 2.1 (R38).
   * - DR-25
     - minor
     - Every flop is in a chain but the reset synchronizers. The 142 spare
       flops would fail a chain check, and a spare flop taken into use had
       no rule for its chain.
     - Spare cells carry the ``spare_`` prefix, and spare flops are counted
       apart by the chain check and the shift simulation. A spare flop taken
       into use joins a chain's ``clk_core`` part, at most one a chain.
     - ``make scan-shift-final`` and the floorplan check's ``scan_flops`` row
       on the 3.0 netlist, with 142 spare flops outside the chains (R38).
   * - DR-26
     - minor
     - Crossing between clock branches where their insertion is closest does
       not remove the hold fix at an entry into a later branch, since hold
       slack is launch insertion plus clock-to-Q and wire, less capture
       insertion and hold.
     - Each chain runs region by region, a region's gated branches ahead of
       its free flops, and a lockup latch goes at each entry into a branch of
       later predicted insertion. Links and ``SCD`` hold buffers are counted
       at the routed stage (``make scan-links``).
     - Hold and delay buffers on scan links 4,358 (38,547 um2) in 2.1
       against 271 (2,531 um2) in 3.0, and the shift-mode hold at the fast
       corner, +0.104 ns (R36, R38).
   * - R6-1
     - moderate
     - The cut cases ran on the 2.1 netlists only from a scratch copy of the
       sign-off configuration, and do not bind at a release.
     - ``make netlist-cases`` runs ``cut`` and ``workload_cut`` on the RTL,
       the synthesized and the final netlist and fails on any record or
       FIGURE line that differs. ``make signoff`` runs it among the own
       checks.
     - ``make netlist-cases`` in R38, and ``make netlist-cases-fault``,
       which changes one expected record and fails as it must (R36).
   * - R6-2
     - minor
     - The 24 flops of ``MIN_CHARGE`` and the filter's copy joined the core
       reset tree at its nearest nets, some at its root, and removal at the
       slow corner fell from +0.876 to +0.757 ns.
     - In 3.0 the registers are in the RTL, so the reset tree is built over
       them like every other ``clk_core`` register, four buffers from the
       synchronizer.
     - The placement report's reset tree levels (all 1,657 ``clk_core``
       loads at four buffers, all 210 ``clk_fe`` loads at three) and the
       removal slack of R38.
   * - R6-3
     - minor
     - The 2.1 netlist patch found changed register inputs by sampled
       values, which a metal-only change with spare cells cannot rely on.
     - The 3.1 change is a gate-level netlist (``eco/lanes.v``) whose taps
       ``eco/spare_map.tcl`` finds by structure: named registers and clock
       gates, the ``err_labels`` next-state gate and the ``bist_done``
       select of the FIFO word. The proof is equivalence, and the sampling
       patch script is gone.
     - ``make eco-equivalence-final``, the ECO's final netlist proved equal
       to the patched RTL with ``scan_en`` at 0, and sign-off's ``equiv`` and
       ``rtl`` checks on the 3.1 chip (R42, R43).
   * - R6-4
     - minor
     - The 2.1 ECO configuration gave twice the reason why the fill cells
       are not listed.
     - Each configuration gives each reason once.
     - ``signoff/pamir_clu.toml`` and ``signoff/metal_trial.toml``.
   * - DR-27
     - serious
     - Event N ends with eight four-maximum clusters, then ``ERROR_CLEAR``,
       then ``STATUS_REQUEST``. The engine, four contexts deep, takes
       clusters 5 to 8 after the clear, so the record carries bit 22 set
       where a flag set at the pad would read 0.
     - The flag is set where the engine takes the cluster. The interface
       document states that a record carries every such cluster of the
       events before it, that a clear written while earlier clusters wait
       for the engine may be followed by their sets, and that a clear
       written while ``idle`` is high is exact.
     - The ``lanes`` case on the patched RTL and on both ECO netlists
       (``make eco-netlist-cases``), and ``tests/unit/lanes``, which runs
       the free-order clear with each value of bit 22 and a set and a clear
       in one cycle (``make eco-unit``, R42, R43).
   * - DR-28
     - serious
     - The short chain's ``clk_core`` flops lie in the north band, and a
       link across the bank rows would be about 1.6 mm and 0.31 pF, above
       the flop's 0.3 pF limit.
     - The flop is stitched between two neighbouring ``clk_core`` flops of
       the chain that passes nearest, on the clock leaf of those two, so the
       chains may differ by two flops.
     - The ECO report's links and the shift simulation through every chain
       (``make eco-report``, ``make eco-scan-shift``): chain 1 takes the flop
       between ``u_out_fmt.header_pending`` and ``u_out_fmt.held_valid``,
       chains 2906, 2907, 2906 and 2905 (R42, R43).
   * - DR-29
     - moderate
     - Most leaves of the ``scan_en``, reset and clock trees drive 8 loads,
       so a join at the nearest leaf would give a ninth.
     - Each pin joins the nearest leaf with 7 or fewer loads (a spare
       ``buf_2`` would split a full leaf), and the loads and lengths are
       recorded.
     - Sign-off's fanout, load and slew items on the 3.1 chip, and the ECO
       report's joined nets, each at 8 loads or fewer (R42, R43).
   * - DR-30
     - moderate
     - The shift script rejected any ``spare_`` flop in the chains, and the
       spare check failed on a group input off its tie.
     - ``eco/spares_used.txt`` names the spares taken into use, and the
       chain, shift and spare checks read it. No spare is renamed.
     - The own checks on the 3.1 chip, and ``floorplan-check-used-fault``
       and ``scan-shift-used-fault`` on it with the flop left out of the
       list, which fail as they must (R43).
   * - DR-31
     - moderate
     - The 3.0 views failed the read-back on hold in four sessions (R40).
     - The views take sign-off's own extracted wires, since the flow's
       extraction carries the platform's cut resistances, a tenth of the
       LEF's. The tolerances stay.
     - The read-back of the 3.0 views in all twelve sessions (R41) and of
       the 3.1 views (R45).
   * - R7-1
     - minor
     - The R38 run record quoted the equivalence tool's own message.
     - The record gives the verdict in the project's words, and the tool's
       lines stand in ``tools/README.rst``.
     - ``runs/r38_signoff.rst`` and the tools README.
   * - R7-2
     - moderate
     - The views read-back failed hold in four sessions of R40, so the
       hand-off views of 3.0 did not agree with sign-off.
     - As DR-31, mended in the view scripts alone.
     - R41 and R45.
   * - DR-32
     - serious
     - An event starts while the engine still reads the box of a cluster of
       the event before, in the same rows, and its pads replace the frame
       words of that cluster.
     - The labeler holds a pad whose row is at or below the top row of any
       cluster of the earlier event that is still in the cluster queue, the
       filter or an engine context, or still waits to close.
     - ``handover`` case, rows pairs; it fails with the row guard taken out.
   * - DR-33
     - serious
     - The next event takes label 1 and rewrites its merge table entry while
       the engine tests the earlier event's pads against the table.
     - The root of a cluster is its lowest label, so the next event takes new
       labels only below the lowest root of those clusters, and a label's
       entry is written when the label is taken, not at the event start.
     - ``handover`` case, labels pairs, and the ``frame`` case; both fail with
       the label guard taken out.
   * - DR-34
     - serious
     - The next event takes a maxima entry that a split cluster of the
       earlier event has not yet read in its seed pass.
     - Until release 3.3, each group of 16 entries that held an entry at the
       earlier event's end stayed out of use until the engine was done with
       that event (see DR-41). From release 3.4 the next event may take the
       entry, and the seed pass tells it by its address, which is not the
       pad's, and takes the pad's charge from its frame word.
     - ``handover`` case, maxima pairs, and ``workload_merge``: 26 and 6 seed
       reads find their entry taken again, and both fail on records with the
       address check stuck off; assertions in ``clu_split``.
   * - DR-35
     - serious
     - With closes still waiting in the statistics engine at an event's end,
       the next event's start token or clusters reach the cluster queue
       before the ended event's last cluster.
     - The end and start tokens are owed and pushed in order once the ended
       event's closes are out; the engine picks the highest waiting root
       while the end token is owed, and the next event closes nothing before
       its start token. Register writes and requests wait for both tokens.
     - Assertions in ``clu_labeler`` that every cluster leaves between its
       event's start and end tokens; the ``order`` case, which failed on a
       first version that read the lowest waiting root a cycle early.
   * - DR-36
     - moderate
     - A cluster that waits to close has no known rows or root in the queue.
     - The bound on its rows is the stream row at its close less 16, and the
       bound on its root the lowest waiting root when the event ended; the
       next event's labels stay below the latter until the end token is out.
     - ``handover`` and ``frame`` cases; ``frame`` fails without the root
       bound, ``workload_merge`` without the highest-first order.
   * - DR-37
     - moderate
     - An ``ERROR_CLEAR`` right after an event with more maxima than lanes is
       taken before the engine takes the event's clusters, so their
       lane-limit sets follow the clear.
     - ``ERROR_CLEAR`` waits until no closed cluster is left in the cluster
       queue or the filter.
     - ``overflow`` case, status records 5 and 8.
   * - DR-38
     - moderate
     - Without the clear at each event start, the merge table entry of label
       0 is never written and powers up unknown.
     - Label 0 is a constant root in the table.
     - Four-state reset check (``make xcheck``) and the ``overflow`` case.
   * - DR-39
     - moderate
     - Events of the smallest clusters that keep a fifth of the hits split
       (160 three-pad photons and 40 split triples) need more engine cycles
       than the 1,410 of an event, and ``busy`` rises.
     - Release 3.3: seed pass words in a seed queue of their own, seeds
       loaded through a port of their own so that seed passes follow each
       other, queue room reserved for the banks a segment still reads, a
       pass's first pad in the cycle its seeds are written, six finishing
       clusters, and the labeler holding back a hit word in every other cycle
       in which an engine segment waits for a bank. 1,330 and 1,347 engine
       cycles an event; ``busy`` stays low up to a ``clk_core`` period of
       8.65 ns (specification, Throughput).
     - ``make workload-small`` and ``make workload-grid``, also among
       sign-off's extra benches (0 ``busy`` cycles).
   * - DR-40
     - moderate
     - A gate for each entry of the seed and finish queues deepens the
       ``clk_core`` tree from 10 to 13 levels, with about 800 more buffers,
       and the routed design fills 52.8% of the core, over the band.
     - Both queues stay on the free clock with enable multiplexers
       (specification, Clock gates); the design fills 51.8%.
     - ``make floorplan-check-final`` on the layout of release 3.3.
   * - DR-41
     - serious
     - An event of 240 photons ends with a maxima entry in each of the 16
       groups of 16 entries, so the next event's first candidate waits until
       the engine is done with the whole event before (423 to 804
       ``clk_core`` cycles), labeling and the engine's work run in series at
       each event start, and ``busy`` rises (``workload_lastpeak``: 135
       cycles, ``workload_lastpeak_dense``: 367 on the release 3.3 RTL).
     - Release 3.4: no hold of maxima entries (DR-34, specification,
       Labeler). A mark per entry held until the engine passed it kept
       ``busy`` low too, but its 256 flops and their logic filled the routed
       core to 53.1% to 53.6%, over the band (``runs/r57_lastpeak_3_4.rst``).
     - ``make workload-lastpeak`` and ``make workload-lastpeak-dense``, also
       among sign-off's extra benches (0 ``busy`` cycles), and ``make
       throughput-probe``.
   * - R8-1
     - serious
     - After BIST the scrubbers compare the cleared words with the tag from
       before the clear and rewrite word 0 of every bank, so a later event
       loses a cluster there.
     - No scrubber writes from a clear until the next tag step.
     - ``bist_tag`` case and an assertion in ``clu_frame``.
   * - R8-2
     - serious
     - With five or six seed lanes the 10-bit weight sum and divisor wrap.
     - The sum and the reciprocal's divisor are sized from ``SEED_LANES``.
     - ``make six-lanes`` (the ``six_lanes`` case on a six-lane copy).
   * - R8-3
     - moderate
     - Back-to-back 600-hit events with a fifth split raise ``busy`` when they
       are rich in labels and merges, because each event waits for the engine
       to finish the one before.
     - DR-32 to DR-37.
     - ``workload_merge`` case (0 busy cycles); DR-39 stays open.
   * - R8-4
     - minor
     - The status record that closes a BIST run counts no events.
     - The count clears once that record is written, in the RTL and model.
     - ``bist_count`` case and the ``bist`` case's records.
   * - R8-5
     - moderate
     - The words at the two edges before ``busy`` falls are taken.
     - The take decision uses the port's state as ``busy`` showed it.
     - ``flood_bist`` and ``flood_reset`` cases.
   * - R8-6
     - moderate
     - ``idle`` is high while a taken word waits in the labeler.
     - The held word counts as not idle, and so do owed tokens.
     - ``idle_wait`` case and the testbench's idle check in every run.
   * - R8-7
     - moderate
     - The ``clk_fe`` reset synchronizer lies 3.543 ns behind its pad, over
       3.5 ns, because a delay cell sits on its clock pin.
     - The delay moves behind the synchronizer, on the released reset, and
       the flow extracts with the LEF's cut resistances.
     - ``make clock-check`` on the 3.2 layout (R48).

The review of the plan for release 2.1 also checked the following, and found
them sound:

- With ``MIN_CHARGE`` at 0 nothing changes.
- A write inside event N applies from event N + 1.
- The header and its last bit are right when every cluster or the last
  cluster of an event is cut.
- The status record's event count is unchanged.
- Overflowed and minimum-ionizing clusters below the cut are cut.
- Split clusters at or above the cut are split as in 2.0.
- Back-to-back events are filtered with their own start tokens' values.
- ``MIN_CHARGE`` behaves with reset and BIST as registers 0 to 2 do.
- The 20-bit compare fits the 8.51 ns ``clk_core`` period.
- The change stays under 1,000 cells.
- The peak power stays below the 105 mW limit.
- The DAQ output bound still holds, because a cut cluster takes no beat.
