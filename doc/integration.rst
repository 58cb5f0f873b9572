Pamir-CLU integration notes
===========================

Pamir-CLU is a 3,020 um square IHP SG13G2 die with 84 pads in a ring round a
2,220 um core, clocked by ``clk_core`` (117.5 MHz) and ``clk_fe`` (50 MHz).
These notes give what you need to bond it, power it, clock it and drive it on
a board, and to test it on a tester. The pins' function, the registers and the
records are in the Pamir-CLU interface document, and the function behind them
in the Pamir-CLU specification.

A figure names the run it comes from. These notes describe release 3.4, a
new layout on the die, pads and pin order of release 3.0 with the function of
release 3.1 (the lane-limit flag ``err_lanes`` in bit 22 of the status
record), the repairs of 3.2 at the pins (the interface document gives the
behaviour), the split engine of 3.3 and the labeler and seed pass of 3.4,
which keep ``busy`` low on events of the smallest clusters and of many
photons (the specification, Throughput). R64 is the whole run of release 3.4
from a clean checkout: every stage built from the sources, the sign-off run
and the project's own checks. R65 built and read back the hand-off views of
that layout. The records are in ``runs/``, and earlier releases' figures are
in their own trees (``v1.1``, ``v2.0``, ``v2.1``, ``v3.0``, ``v3.1``,
``v3.2``, ``v3.3``).

Pads
----

Every pad has a 70 um bond pad (``bondpad_70x70``) on its outer edge. The
table below is generated from the final DEF by ``scripts/pad_table.py``
(``make pad-table``). Coordinates are the bond-pad centres in um from the
die's lower left corner. North and south run left to right, east and west
bottom to top. The pitch is 117 um on north and south, 91 um on east and
129 um on west.

.. include:: pad_table.rst

.. list-table:: Pad cells
   :header-rows: 1

   * - cell
     - use
     - count
   * - ``sg13g2_IOPadIn``
     - signal inputs, clocks included
     - 37
   * - ``sg13g2_IOPadOut16mA``
     - signal outputs, 16 mA drive
     - 29
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - core supply pair, 1.2 V
     - 5 pairs
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - I/O supply pair, 3.3 V
     - 4 pairs

Supplies
--------

The core supply (``VDD``, ``VSS``) comes in through five pairs: one each on
north, west and south, and two on east. The I/O supply (``IOVDD``,
``IOVSS``) comes in through four pairs, one per side. Every pair must be
bonded, because the core ring is fed from all five core pairs and the IR
figures in `Power`_ assume them. The kit's corners are 1.08 V to 1.32 V for
the core and 3.0 V to 3.6 V for the I/O ring.

The peak core current is 72 mA at 1.2 V (86.1 mW in the peak window, R64),
or 14.3 mA per core pair on average. The core ring is joined to the five VDD
and five VSS pads alone, and in the R64 IR solve every pad carries 12.2 to
16.3 mA of its rail's 69.4 mA (see `Power`_), so plan every core pair for the
largest per-pad figure there.

The I/O supply carries the output pads. Its current is set by the board load
and not by the core. An output driving 10 pF at 3.3 V that toggles on every
``clk_fe`` edge draws C V f = 10 pF x 3.3 V x 25 MHz = 0.83 mA on average. In
``func`` at most 25 outputs toggle (``daq_data``, ``daq_valid``,
``daq_last``, ``busy``, ``status``), so an I/O pair carries about 5 mA on
average. This is an estimate from that formula, not a run. The edge currents
of the 16 mA output pads are far higher than that average, so decouple every
I/O pair at the pad.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - period in ``func`` and ``bist``
     - period in ``shift``
     - insertion to registers, slow / typ / fast (ns)
   * - ``clk_core``
     - east 12
     - 8.51 ns (117.5 MHz)
     - 40 ns
     - 2.433 to 2.986 / 1.552 to 1.954 / 1.032 to 1.341
   * - ``clk_fe``
     - west 4
     - 20.0 ns (50 MHz)
     - 40 ns
     - 2.029 to 2.458 / 1.328 to 1.623 / 0.907 to 1.126

Insertion runs from the clock pad to every register and comes from
``make clock-check`` in R64, on wires extracted with the LEF's cut
resistances. The ``clk_fe`` insertion stays within the 3.5 ns that the block
promises at the slow corner, and its reset synchronizer is at 2.255 ns.
Sign-off's port skew check reads the port registers within 0.106 ns of each
other (limit 0.6 ns).
The clocks are
asynchronous to each other in ``func`` and ``bist``, and you can drive them
from unrelated sources. Every crossing is a Gray pointer, a synchronizer or
data held stable across a handshake. In ``shift`` both clocks must be the
same 40 ns edge, in phase.

``rst_n`` (west 1) resets the whole chip. It is asserted asynchronously and
released through one synchronizer per clock domain. Hold it low for at least
4 ``clk_fe`` cycles (80 ns) with both clocks running. ``busy`` then stays high
until both domains are out of reset and the frame memories are cleared, which
takes 480 ``clk_core`` cycles. ``busy`` falls within 500 ``clk_core`` cycles
of ``rst_n`` rising.

Board timing
------------

Every signal pin but ``rst_n`` is timed against ``clk_fe`` at its pad. The
budgets below are those of ``constraints/pamir_clu.sdc``, which sign-off
timed with every output loaded by 10 pF and every input driven by an
``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1

   * - pins
     - budget at the pad, after the rising ``clk_fe`` edge
   * - ``fe_data``, ``fe_valid``, ``fe_eoe``
     - valid from 13.0 ns until 2.0 ns after the next edge
   * - ``trigger``, ``daq_ready``
     - valid from 9.0 ns until the next edge
   * - ``daq_data``, ``daq_valid``, ``daq_last``, ``busy``, ``status``
     - change between 0 and 8.0 ns, into 10 pF
   * - ``scan_out`` (``func``, ``bist``)
     - change between 0 and 10.0 ns, and held at 0
   * - ``scan_in`` (``func``, ``bist``)
     - not sampled, hold it still
   * - every input and output in ``shift``
     - inputs valid from 10.0 ns, outputs change between 0 and 10.0 ns

At the slow corner the worst ``fe_data`` input (``fe_data[14]``) keeps
+3.418 ns of setup slack in sign-off's timing, and the worst output
(``daq_data[2]``) +3.654 ns (R64).
The output pads are rated by the kit for 2.1 pF (slow) to 6.5 pF (fast) on
the pad pin, below the 10 pF board load, though their delay tables reach
it. Sign-off accepts that with a stated
reason. Your own timer will report these pins as capacitance violations.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - clocks
   * - ``func``
     - 0
     - 0
     - as needed
     - 8.51 ns and 20 ns, asynchronous
   * - ``shift``
     - 1
     - 1
     - held high
     - both 40 ns, in phase
   * - ``bist``
     - 0
     - 0
     - high
     - 8.51 ns and 20 ns, started by a ``BIST_START`` word

``test_mode`` and ``scan_en`` are static and never timed as data, so change
them only while the chip is idle.

Configuration
-------------

You set the chip up with front-end words in ``func``. A word whose address
field ``fe_data[23:12]`` is 3840 plus a register number writes the register's
bits from ``fe_data[11:0]``. What each register does, its width, its reset
value and the event from which a write applies are given in the Pamir-CLU
interface document, Configuration registers.

.. list-table::
   :header-rows: 1

   * - register
     - ``fe_data[23:12]``
     - name
     - release 2.0
   * - 0
     - 3840 (``0xF00``)
     - ``THRESHOLD``
     - as 2.1
   * - 1
     - 3841 (``0xF01``)
     - ``SIZE_LIMIT``
     - as 2.1
   * - 2
     - 3842 (``0xF02``)
     - ``CHARGE_LIMIT``
     - as 2.1
   * - 3
     - 3843 (``0xF03``)
     - ``STATUS_REQUEST``
     - as 2.1
   * - 4
     - 3844 (``0xF04``)
     - ``BIST_START``
     - as 2.1
   * - 5
     - 3845 (``0xF05``)
     - ``ERROR_CLEAR``
     - as 2.1
   * - 6
     - 3846 (``0xF06``)
     - ``MIN_CHARGE``
     - reserved, the write is ignored
   * - 7 to 255
     - 3847 to 4095
     - reserved
     - reserved

A release 2.0 chip ignores a write to register 6 and sends every cluster, so
you can write ``MIN_CHARGE`` to either release.

Scan test
---------

Every flop but the four reset-synchronizer flops and the 142 spare flops is
a scan flop. The chains run from ``scan_in[i]`` to ``scan_out[i]``, and each
passes once from its ``clk_fe`` part to its ``clk_core`` part (R64).

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - ``clk_fe`` flops
     - lockup latches
   * - 0
     - 3,013
     - 113
     - 17
   * - 1
     - 3,013
     - 112
     - 13
   * - 2
     - 3,012
     - 112
     - 14
   * - 3
     - 3,012
     - 112
     - 14

Each chain has one ``sg13g2_dllrq_1`` lockup latch where it passes between
the clocks, and one where it enters a clock-gate branch that is clocked later
than the flop before it. A lockup latch adds no bit to the chain, because it
is open while its clock is low and passes the bit on within the same cycle.

To shift, set ``test_mode`` and ``scan_en`` to 1, hold ``rst_n`` high and run
both clocks at 25 MHz in phase. Apply ``scan_in`` and sample ``scan_out`` as
in the ``shift`` row of `Board timing`_. The two clocks must share their edge,
because every chain crosses from ``clk_fe`` to ``clk_core`` flops. Shifting
never resets a domain and never enables a memory.

The flush test loads the pattern 0011 repeated into every chain, and each
``scan_out`` must give it back after as many cycles as its chain has flops.
It passed on the final netlist (``make scan-shift-final``, R64). In shift,
sign-off gives +6.882 ns of setup slack at the slow corner (the ``rst_n``
pad path) and +0.105 ns of hold slack at the fast corner (R64). Every clock
gate is open while ``scan_en`` is high, so every flop shifts.

Memory BIST
-----------

BIST tests all 12 SRAMs with a march through their BIST ports. Start it in
``func`` by one configuration write to register 4: a word with
``fe_data[23:12]`` = 3844 (``0xF04``) and ``fe_valid`` high. The data bits are
ignored. The chip sends every record before the word, drains the output FIFO,
runs the march and closes the run with a status record. ``busy`` is high from
the start word until that record has been written, and words sent meanwhile
are dropped with ``err_dropped`` set.

On the final netlist ``busy`` fell 5,840 ``clk_fe`` cycles (116.8 us) after
the start word, and the status record was ``0x20018000``
(``make bist-netlist`` on the final netlist, R64). ``busy`` falls within
5,900 ``clk_fe`` cycles of the start word, or of the DAQ taking the last record
before it where that is later. Wait for ``status[0]`` (``bist_done``) before
you read the result.

.. list-table:: Status record of a BIST run after reset (no event before it)
   :header-rows: 1

   * - result
     - record
     - ``status[1:0]``
   * - pass
     - ``0x20018000``
     - ``01``
   * - fault
     - ``0x20038000``
     - ``11``

Bits 21:16 of the record are the ``status`` pins (``bist_done`` in 16,
``bist_fail`` in 17), bit 22 is ``err_lanes``, which is on no pin, bit 15 is
the last-word flag and bits 11:0 count the events sent before the
``BIST_START``. The fault row is what a tied SRAM output bit gave in
``make bist-netlist-fault``. After the run the chip restarts its event
numbering from 0.

Power
-----

The figures in this section change with every new peak run. They are kept
here, and nowhere else in these notes, so that one edit brings them up to
date. Power is at the typical corner, in the peak run's window from 10,370 ns
to 47,770 ns. The IR solve sees 83.3 mW of the 86.1 mW, since the pads' own
2.80 mW is not on the core grid. Figures at 1.25 times the power are the
measured ones scaled by 1.25, except the current density, which the project's
own check measures there.

.. list-table:: Power by mode (typical corner)
   :header-rows: 1

   * - mode
     - power
     - run
   * - ``func``, peak window of the peak run
     - 86.1 mW, of which 13.6 mW is the frame banks' idle share
     - R64
   * - ``func``, the whole workload run
     - 81.5 mW (release 2.0)
     - R27 layout, ``make workload-power``; not measured again since
   * - ``bist``
     - 46.9 mW (estimate)
     - R64, ``make mode-power``
   * - ``shift``
     - 59.8 mW (estimate)
     - R64, ``make mode-power``

The idle share is the power that the eight frame banks would draw in the
cycles of the window that the scrubber's read turnaround leaves them idle. It
is added so that the grid is judged with every bank accessed in every cycle.
The clock gates (481 in release 2.0, 477 in 3.4) took the peak from
133.98 mW in release 1.1 to 87.2 mW in 2.0. The 71 spare groups never switch and draw only leakage.

.. list-table:: Supply figures of R64
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - limit
   * - static IR drop at 86.1 mW
     - 0.60% (7.20 mV)
     - 0.61% (7.31 mV)
     - 1.6%, 2% at 1.25 times
   * - worst current density at 1.25 times
     - Metal1 rail at (1947.80, 1372.14) um, 24.3% of the allowance
     - Metal1 rail at (640.36, 1375.92) um, 24.7% of the allowance
     - 100% of the allowance, 70% of DCCURRENTDENSITY
   * - worst pad join at 1.25 times (R38, on the same grid)
     - TopMetal2, 9.4% of the allowance
     - TopMetal1, 8.0% of the allowance
     -
   * - headroom, power scale at which every point stays under the allowance
     - 5.14 times
     - 5.05 times
     -

.. list-table:: Pad currents in the R64 IR solve (``make pad-currents``)
   :header-rows: 1

   * - pad
     - VDD at 86.1 mW / at 1.25 times
     - pad
     - VSS at 86.1 mW / at 1.25 times
   * - ``u_pad_vdd_n``
     - 15.7 / 19.6 mA
     - ``u_pad_vss_w``
     - 16.3 / 20.3 mA
   * - ``u_pad_vdd_w``
     - 14.4 / 18.0 mA
     - ``u_pad_vss_e0``
     - 13.5 / 16.8 mA
   * - ``u_pad_vdd_e1``
     - 13.7 / 17.2 mA
     - ``u_pad_vss_e1``
     - 13.4 / 16.8 mA
   * - ``u_pad_vdd_s``
     - 13.3 / 16.6 mA
     - ``u_pad_vss_n``
     - 13.3 / 16.6 mA
   * - ``u_pad_vdd_e0``
     - 12.2 / 15.3 mA
     - ``u_pad_vss_s``
     - 13.0 / 16.2 mA

A pad's current is the sum of the solver's branch currents that leave its
bond pad, and the five pads of each rail add up to 69.4 mA, which is the
solve's 83.3 mW at 1.2 V. In releases 2.0 and 2.1 the ring was joined at
every pad but none of the VDD pads, and the east pads carried up to 23.9 mA.
The ``bist`` and ``shift`` powers lie below the peak, so their IR drop and
current density lie below these figures, and they were not solved on their
own.

Spare cells
-----------

The chip carries 71 groups of 16 spare cells for later changes in the metal
layers alone. Each group holds two ``sg13g2_sdfrbpq_1``, two each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_2``, one each of
``sg13g2_mux2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``,
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1`` and ``sg13g2_buf_2``, and its own
``sg13g2_tielo``, which holds every input of the group low. Group ``N`` is
named ``spare_gN_*``, and its tie net ``spare_gN_tie``.

.. list-table:: Spare groups by region
   :header-rows: 1

   * - region
     - groups
     - tiles
   * - north band, above the upper bank row
     - 19
     - 7 x 3 of 317 x 254 um
   * - channel between the bank rows
     - 9
     - 9 x 1 of 190 x 290 um
   * - south band, below the lower bank row
     - 39
     - 11 x 4 of 202 x 191 um
   * - west and east side channels
     - 2 each
     - 1 x 2 of 257 x 346 um each

The final DEF gives each group's place, and ``scripts/spare_report.py``
lists the groups per region with the routed distance from every standard
cell to its nearest group (worst 315 um, R64). A spare gate taken into use
must be released from its tie and from the repair hold; a spare flop taken
into use joins a ``clk_core`` leaf net, the core reset tree and the
``clk_core`` part of one chain, at most one a chain.

Release 3.4 has every group whole: the lane-limit flag that release 3.1 made
from 14 spares is built from the RTL.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/views``
once sign-off has judged it, and ``make views-check`` reads every one of them
back as below and holds the timing to sign-off's. The figures in this section
are those of release 3.4's layout (R64, R65).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - read by
     - differs from the block
   * - layout
     - ``pamir_clu.gds``
     - KLayout and the mask shop
     - holds the seal ring and the metal fill, and the check tests only that
       it is there
   * - abstract
     - ``pamir_clu.lef``
     - the layout tool (``read_lef`` after the kit's technology LEF)
     - a 3,020 um ``BLOCK``. Signal pins are the Metal5 pins of the pad
       cells, supplies are the bond pads on TopMetal2, and every layer is an
       obstruction
   * - timing models
     - ``pamir_clu_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the timer (``read_liberty``)
     - ``func`` only, see below
   * - netlist
     - ``pamir_clu.v``
     - the timer and the simulator
     - the pad ring's bond pads, corners and fillers have no timing view and
       link as empty boxes
   * - wires
     - ``pamir_clu.spef`` (typical), ``_slow.spef``, ``_fast.spef``
     - the timer (``read_spef``)
     - sign-off's extraction, with capacitance 12% over and under nominal at
       slow and fast. The 66 port nets have no wire and are timed on their
       pin loads, as sign-off times them, and 33 other drivers have no wire
       (in R49 the 32 of them were the hit FIFO's port-A read data; R65's
       drivers were not listed)
   * - constraints
     - ``pamir_clu_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - the timer (``read_sdc``)
     - written by the layout tool with propagated clocks. They name
       ``sg13g2_buf_4`` as the input driver, so read the kit's cell Liberty
       before them

The timing models are written in ``func`` mode on each corner's wires, one
session each. They leave out every path exception with ``-to`` or
``-through``. Of ``constraints/pamir_clu.sdc`` that drops the four crossing
exceptions (``set_max_delay 8.5 -ignore_clock_latency`` and
``set_false_path -hold``, each ``-from`` one clock ``-to`` the other), which
is pessimistic for a port path that ends in the other domain. The
``-from``-only exceptions on ``rst_n`` and ``scan_in`` are kept, but the
model folds the clock insertion into the setup time and then ignores clock
latency, so the ``scan_in`` bound comes out optimistic: +3.603 ns in the slow
model against +1.604 ns on the netlist (``scan_in[3]``, 1.1 layout, R22). On
the 2.0 layout sign-off reads +2.892 ns for ``scan_in[3]`` (R28); the model's
figure was not measured again.
``scan_out`` has no arc, because ``test_mode`` holds it at 0. The model's
``voltage_map`` gives ``IOVDD`` the core voltage. The ``fe_data`` setup slack
agrees with the netlist's within 0.01 ns.

The timing sessions read the cell Liberty that sign-off reads (the
platform's copy, revision 0.1.3) and the kit's pads and SRAMs at one corner,
the netlist, one mode's SDC and that corner's wires, with on-chip variation,
recovery and removal checks and clock-gating checks on, as sign-off does.
Their worst slack on the layout of R64 (R65, ``make views-check``) is below,
in ns, with sign-off's (R64) after the slash. Each session compares the worst
slack of its mode and corner with the figure that sign-off's report gives for
them.

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - ``func``, ``bist``
     - +0.924 / +0.924
     - +0.317 / +0.317
     - +2.829 / +2.863
     - +0.182 / +0.182
     - +3.289 / +3.310
     - +0.105 / +0.105
   * - ``shift``
     - +6.883 / +6.882
     - +0.317 / +0.317
     - +7.535 / +7.535
     - +0.182 / +0.182
     - +7.910 / +7.910
     - +0.105 / +0.105

The views carry sign-off's own wires, and on them the layout tool's timer
reads the same hold slack as sign-off. The check allows 0.15 ns on setup and 0.03 ns on hold. Setup reads up to
0.035 ns under sign-off's at the typical corner, where the layout tool counts
clock reconvergence credit smaller.

The flow closes timing on the kit's newer cell Liberty (revision 0.1.4). On
sign-off's wires it read the slow-corner setup slack in ``func`` of the 1.1
layout 0.21 ns lower, +0.348 ns (R22). That margin stays inside the block: the views follow
the Liberty of sign-off. A chip timed with 0.1.4 should expect the block's
paths about 0.2 ns slower at the slow corner.

Known limits
------------

R64, ``make signoff`` of release 3.4 from a clean checkout of ``64cafd5``,
gave SIGNOFF PASS with the kit's extra DRC rules included, and every own check
passed on its build, the final netlist's proof with the RTL's x taken as a
don't-care (``runs/r64_signoff_3_4.rst``). What stands:

- On events of the smallest clusters that keep a fifth of the hits split (160
  three-pad photons and 40 split triples in 600 hits) the engine's margin is
  small: every simulated stream keeps ``busy`` low at the specified
  ``clk_core`` period, and ``workload_lastpeak_dense`` raises it with the
  period stretched to 8.7 ns (specification, Throughput). Streams outside the
  bench cases and ``make throughput-probe`` were not simulated, and none is
  proven to keep ``busy`` low.
- The DRC deck finds 984 Pad.fR markers, on Metal2 to TopMetal2, where the
  kit's bond pads abut their I/O cells. Pad.fR is a recommended rule (a metal
  exit of at least 7 um from the pad opening), and the kit's own pad and bond
  pad cells meet with shorter exits. The markers lie inside the kit's cells,
  which sign-off treats as black boxes and does not count.
- The kit's newer cell Liberty reads the block about 0.2 ns slower at the
  slow corner than the views do (see `Hand-off views`_).
- The ``bist`` and ``shift`` powers are typical-corner estimates from
  simulated activity, not solved for IR.
- The flush is the only scan test run on the final netlist.
- The per-pad supply currents come from one static solve at 83.3 mW.
  Transient current at the clock edges is not analysed.
- The timing models hold ``func`` only. Time ``shift`` and ``bist`` on the
  netlist with the matching SDC.
- The flag ``err_lanes`` may be set after an ``ERROR_CLEAR`` written inside
  an event by that event's clusters that close after it; a clear after an
  event is exact (the interface document).
