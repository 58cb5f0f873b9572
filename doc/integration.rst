Pamir-CLU integration notes
===========================

Pamir-CLU is a 3,030 um square IHP SG13G2 die with 84 pads in a ring round a
2,230 um core, clocked by ``clk_core`` (117.5 MHz) and ``clk_fe`` (50 MHz).
These notes give what you need to bond it, power it, clock it and drive it on
a board, and to test it on a tester. The pins' function, the registers and the
records are in the Pamir-CLU interface document, and the function behind them
in the Pamir-CLU specification.

A figure names the run it comes from. R12 is the whole sign-off run at
``b7bedaa`` and R13 its repeat at ``2be6cf7``, with equal figures, both on
the layout frozen in R07 (``d877706``). R08 is the first sign-off run on the
same layout, R11 the current-density and view runs. The records are in
``runs/``.

Pads
----

Every pad has a 70 um bond pad (``bondpad_70x70``) on its outer edge. The
table below is generated from the final DEF by ``scripts/pad_table.py``
(``make pad-table``). Coordinates are the bond-pad centres in um from the
die's lower left corner. North and south run left to right, east and west
bottom to top. The pitch is 117 um on north and south, 91 um on east and
130 um on west.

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

The peak core current is 102 mA at 1.2 V (122.3 mW in the peak window, R12),
or 20.4 mA per core pair on average. The pairs do not share it evenly: in the
R12 IR solve the west and east pairs carry the most (see `Power`_). Plan
every core pair for the largest per-pad figure in that table.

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
     - 2.76 to 3.25 / 1.70 to 2.11 / 1.10 to 1.43
   * - ``clk_fe``
     - west 4
     - 20.0 ns (50 MHz)
     - 40 ns
     - 2.04 to 2.40 / 1.32 to 1.56 / 0.88 to 1.05

Insertion runs from the clock pad to every register and comes from
``make clock-check`` on the R08 layout (the frozen layout of R12). The
registers at the ports lie within 0.195 ns of each other at every corner and
mode. The clocks are asynchronous to each other in ``func`` and ``bist``, and
you can drive them from unrelated sources. Every crossing is a Gray pointer,
a synchronizer or data held stable across a handshake. In ``shift`` both
clocks must be the same 40 ns edge, in phase.

``rst_n`` (west 1) resets the whole chip. It is asserted asynchronously and
released through one synchronizer per clock domain. Hold it low for at least
4 ``clk_fe`` cycles (80 ns) with both clocks running. ``busy`` then stays high
until both domains are out of reset and the frame memories are cleared, which
takes 480 ``clk_core`` cycles.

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

At the slow corner the worst ``fe_data`` input keeps +3.58 ns of setup slack
and the worst output (``status[4]``) +3.80 ns, on the hand-off netlist and
wires (``make views-check``). The output pads are rated by the kit for
2.1 pF (slow) to 6.5 pF (fast) on the pad pin, below the 10 pF board load,
though their delay tables reach it. Sign-off accepts that with a stated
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

Scan test
---------

Every flop but the four reset-synchronizer flops is a scan flop. The chains run
from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
   * - 0
     - 2,900
   * - 1
     - 2,900
   * - 2
     - 2,900
   * - 3
     - 2,899

To shift, set ``test_mode`` and ``scan_en`` to 1, hold ``rst_n`` high and run
both clocks at 25 MHz in phase. Apply ``scan_in`` and sample ``scan_out`` as
in the ``shift`` row of `Board timing`_. Chain 0 passes from ``clk_fe`` flops
to ``clk_core`` flops through an ``sg13g2_dllrq_1`` lockup latch, which is
why the two clocks must share their edge. Shifting never resets a domain and
never enables a memory.

The flush test loads the pattern 0011 repeated into every chain, and each
``scan_out`` must give it back after as many cycles as its chain has flops.
It passed on the final netlist (``make scan-shift-final``, R08 layout). In
shift, setup slack is +6.955 ns and hold slack +0.085 ns (R12).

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
the start word (``make bist-netlist``, R07). Allow at least that, and wait for
``status[0]`` (``bist_done``) before you read the result.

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
``bist_fail`` in 17), bit 15 is the last-word flag and bits 11:0 count the
events sent before it. The fault row is what a tied SRAM output bit gave in
``make bist-netlist-fault``. After the run the chip restarts its event
numbering from 0.

Power
-----

The figures in this section change with every new peak run. They are kept
here, and nowhere else in these notes, so that one edit brings them up to
date. Power is at the typical corner. The IR solve sees 113 mW of the
122.3 mW, since the pads' own share is not on the core grid. Figures at 1.25
times the power are the measured ones scaled by 1.25, except the current
density, which R11 measured there.

.. list-table:: Power by mode (typical corner)
   :header-rows: 1

   * - mode
     - power
     - run
   * - ``func``, peak window of the peak run
     - 122.3 mW
     - R12
   * - ``bist``
     - 78.6 mW (estimate)
     - R07, ``make mode-power``
   * - ``shift``
     - 61.4 mW (estimate)
     - R07, ``make mode-power``

.. list-table:: VDD
   :header-rows: 1

   * - figure
     - at 122.3 mW
     - at 1.25 times
     - limit
     - run
   * - static IR drop
     - 0.79% (9.5 mV)
     - 0.99%
     - 1.6%, 2% at 1.25 times
     - R12
   * - worst current density
     - 55% of DCCURRENTDENSITY
     - 69% (0.485 of 0.70 mA/um)
     - 70%
     - R11 on the R08 IR solve
   * - its place
     - Metal1 follow-pin where it joins the west core ring, (362.5, 1326.8) um
     -
     -
     -
   * - largest pad current
     - 20.2 mA (east ``VDD``, 21st pad)
     - 25.3 mA
     -
     - R12 IR solve
   * - next pad currents
     - 19.8 mA (west), 16.6 mA (east, 4th pad)
     - 24.8 mA, 20.8 mA
     -
     - R12 IR solve

.. list-table:: VSS
   :header-rows: 1

   * - figure
     - at 122.3 mW
     - at 1.25 times
     - limit
     - run
   * - static IR drop
     - 0.57% (6.8 mV)
     - 0.71%
     - 1.6%, 2% at 1.25 times
     - R12
   * - worst current density
     - 46% of DCCURRENTDENSITY
     - 57.5% (0.403 of 0.70 mA/um)
     - 70%
     - R11 on the R08 IR solve
   * - its place
     - Metal1 follow-pin
     -
     -
     -
   * - largest pad current
     - 24.8 mA (west ``VSS``)
     - 31.0 mA
     -
     - R12 IR solve
   * - next pad currents
     - 19.3 mA (east, 22nd pad), 15.3 mA (east, 5th pad)
     - 24.1 mA, 19.1 mA
     -
     - R12 IR solve

The north and south supply pads carry far less in the solve. Their
currents are not given here, because the solve splits them over several
parallel branches that were not summed. The ``bist`` and ``shift`` powers lie
below the peak, so their IR drop and current density lie below these
figures, and they were not solved on their own.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/views``,
and ``make views-check`` reads every one of them back as below and holds the
timing to sign-off's.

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
     - a 3,030 um ``BLOCK``. Signal pins are the Metal5 pins of the pad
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
     - the flow's extraction, with capacitance 12% over and under nominal at
       slow and fast. The pad pins are taken off their nets, so the 66 port
       nets are only partly annotated, and 35 drivers have no wire (32 of
       them the hit FIFO's port-A read data)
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
latency, so the ``scan_in`` bound comes out optimistic: +3.526 ns in the slow
model against +1.524 ns on the netlist. ``scan_out`` has no arc, because
``test_mode`` holds it at 0. The model's ``voltage_map`` gives ``IOVDD`` the
core voltage. The ``fe_data`` setup slack agrees with the netlist's within
0.01 ns.

The timing sessions read the kit's cells, pads and SRAMs at one corner, the
netlist, one mode's SDC and that corner's wires, with on-chip variation,
recovery and removal checks and clock-gating checks on, as sign-off does.
Their worst slack on the R12 layout is below, in ns, with sign-off's (R12)
after the slash.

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
     - +0.421 / +0.494
     - +0.261 / +0.280
     - +3.420 / +3.526
     - +0.163 / +0.177
     - +5.054 / +5.081
     - +0.093 / +0.085
   * - ``shift``
     - +6.925 / +6.955
     - +0.309 / +0.310
     - +7.563 / +7.580
     - +0.178 / +0.178
     - +7.927 / +7.932
     - +0.102 / +0.085

The views are not timed exactly as sign-off times the chip. Sign-off extracts
its own wires and reads the platform's copy of the cell Liberty (revision
0.1.3), while the views carry the flow's extraction and were made with the
kit's cell Liberty (0.1.4). At the slow corner in ``func`` the Liberty
revision alone moves setup by -0.19 ns and the extraction by +0.12 ns, and
with both, the netlist session reproduces sign-off's slack within 3 ps. The
check therefore allows 0.15 ns on setup and 0.03 ns on hold. At the fast
corner the hand-off hold slack is up to 0.017 ns more optimistic than
sign-off's, so keep 0.02 ns of your own margin on hold at the chip's pins.

Known limits
------------

- The DRC deck finds 984 Pad.fR markers, on Metal1 to TopMetal2, where the
  kit's bond pads abut their I/O cells. Pad.fR is a recommended rule (a metal
  exit of at least 7 um from the pad opening), and the kit's own pad and bond
  pad cells meet with shorter exits. The markers lie inside the kit's cells,
  which sign-off treats as black boxes and does not count (R12, R13).
- The chip is not signed off. R13 ended OPEN on the mutant draw (25 of 30
  against 26), and ``signoff/pending`` also lists the split engine's and
  frame banks' idle cycles in the peak run and the cell count above the plan.
- The ``bist`` and ``shift`` powers are typical-corner estimates from
  simulated activity, not measured on silicon or solved for IR.
- The flush is the only scan test run on the final netlist.
- The per-pad supply currents come from one static solve at 113 mW. Transient
  current at the clock edges is not analysed.
- The timing models hold ``func`` only. Time ``shift`` and ``bist`` on the
  netlist with the matching SDC.
