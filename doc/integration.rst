Pamir-CLU integration notes
===========================

Pamir-CLU is a 3,020 um square IHP SG13G2 die with 84 pads in a ring round a
2,220 um core, clocked by ``clk_core`` (117.5 MHz) and ``clk_fe`` (50 MHz).
These notes give what you need to bond it, power it, clock it and drive it on
a board, and to test it on a tester. The pins' function, the registers and the
records are in the Pamir-CLU interface document, and the function behind them
in the Pamir-CLU specification.

A figure names the run it comes from. These notes describe release 3.0, a
new layout of release 2.1's function on the same die, pads and pin order,
with spare cells for later changes in the metal layers alone (see `Spare
cells`_), a power grid joined to the core ring at the supply pads only, and
a new scan order. R38 is the whole run of release 3.0 from a clean checkout:
every stage built from the sources, the sign-off run and the project's own
checks. R39 is the release run on that build, and R40 the views built from
it. The records are in ``runs/``, and earlier releases' figures are in their
own trees (``v1.1``, ``v2.0``, ``v2.1``).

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

The peak core current is 73 mA at 1.2 V (87.4 mW in the peak window, R32),
or 14.5 mA per core pair on average. The pairs do not share it evenly. In the
R27 IR solve the two east pairs and the west pair carry the most (see
`Power`_), so plan every core pair for the largest per-pad figure there.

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
     - 3.088 to 3.649 / 1.952 to 2.311 / 1.296 to 1.555
   * - ``clk_fe``
     - west 4
     - 20.0 ns (50 MHz)
     - 40 ns
     - 2.405 to 2.780 / 1.536 to 1.780 / 1.028 to 1.195

Insertion runs from the clock pad to every register and comes from
``make clock-check`` in R32. The registers at the ports lie within 0.224 ns
of each other at every corner and mode, the widest being the 217 ``clk_fe``
port registers at the slow corner. The clocks are
asynchronous to each other in ``func`` and ``bist``, and you can drive them
from unrelated sources. Every crossing is a Gray pointer, a synchronizer or
data held stable across a handshake. In ``shift`` both clocks must be the
same 40 ns edge, in phase.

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

At the slow corner the worst ``fe_data`` input (``fe_data[0]``) keeps
+3.500 ns of setup slack in sign-off's timing of the ECO's layout (R32;
+3.495 ns on 2.0, R28), and the worst output (``status[4]``) +2.553 ns on the
2.0 layout (R28), whose output paths the ECO left as they were.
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
field ``fe_data[23:12]`` is 3840 plus a register number writes
``fe_data[11:0]`` into that register. What each register does, its reset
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

Every flop but the four reset-synchronizer flops and the 142 spare flops is a
scan flop. The chains run from ``scan_in[i]`` to ``scan_out[i]``, and each
passes once from its ``clk_fe`` part to its ``clk_core`` part.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - ``clk_fe`` flops
     - lockup latches
   * - 0
     - 2,906
     - 112
     - 17
   * - 1
     - 2,906
     - 111
     - 12
   * - 2
     - 2,906
     - 111
     - 14
   * - 3
     - 2,905
     - 111
     - 12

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
It passed on the ECO's final netlist (``make eco-scan-shift``, R32). In
shift, sign-off gives +6.523 ns of setup slack at the slow corner and
+0.110 ns of hold slack at the fast corner (R32). Every clock gate is open while
``scan_en`` is high, so every flop shifts.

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
(``make bist-netlist`` on the ECO's netlist, R32). Allow at least that, and wait for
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
date. Power is at the typical corner, in the peak run's window from 10,370 ns
to 49,770 ns. The IR solve sees 84.3 mW of the 87.4 mW, since the pads' own
3.06 mW is not on the core grid. Figures at 1.25 times the power are the
measured ones scaled by 1.25, except the current density, which R32's own
check measured there. The pad currents are those of R27's solve of the same
grid at 0.2 mW less; R32's were not summed per pad.

.. list-table:: Power by mode (typical corner)
   :header-rows: 1

   * - mode
     - power
     - run
   * - ``func``, peak window of the peak run
     - 87.4 mW, of which 13.3 mW is the frame banks' idle share
     - R32
   * - ``func``, the whole workload run
     - 81.5 mW (release 2.0)
     - R27 layout, ``make workload-power``; not measured again for 2.1
   * - ``bist``
     - 46.5 mW (estimate)
     - R32, ``make mode-power`` on the ECO's chip
   * - ``shift``
     - 61.4 mW (estimate)
     - R32, ``make mode-power`` on the ECO's chip

The idle share is the power that the eight frame banks would draw in the
cycles of the window that the scrubber's read turnaround leaves them idle. It
is added so that the grid is judged with every bank accessed in every cycle.
Release 2.0 clocks 8,671 flops through 481 clock gates, which takes the peak
from 133.98 mW in release 1.1 to 87.2 mW; release 2.1's 24 ungated flops add
0.2 mW.

.. list-table:: VDD
   :header-rows: 1

   * - figure
     - at 87.4 mW
     - at 1.25 times
     - limit
     - run
   * - static IR drop
     - 0.85% (10.2 mV)
     - 1.06%
     - 1.6%, 2% at 1.25 times
     - R32
   * - worst current density
     - 0.181 mA/um
     - 0.227 mA/um, 32.4% of the allowance, 22.7% of DCCURRENTDENSITY
     - 70% of DCCURRENTDENSITY
     - R32
   * - its place
     - Metal1 rail, (2385.53, 1863.54) to (2385.79, 1863.54) um
     -
     -
     -
   * - largest pad currents
     - 23.1 mA (east, 21st pad), 21.9 mA (east, 4th pad)
     - 28.9 mA, 27.4 mA
     -
     - R27 IR solve
   * - other pad currents
     - 16.1 mA (west), 5.2 mA (north), 3.8 mA (south)
     - 20.1 mA, 6.5 mA, 4.8 mA
     -
     - R27 IR solve

.. list-table:: VSS
   :header-rows: 1

   * - figure
     - at 87.4 mW
     - at 1.25 times
     - limit
     - run
   * - static IR drop
     - 0.54% (6.4 mV)
     - 0.67%
     - 1.6%, 2% at 1.25 times
     - R32
   * - worst current density
     - 0.164 mA/um
     - 0.205 mA/um, 29.3% of the allowance, 20.5% of DCCURRENTDENSITY
     - 70% of DCCURRENTDENSITY
     - R32
   * - its place
     - Metal1 rail, (1098.59, 1375.92) to (1098.83, 1375.92) um
     -
     -
     -
   * - largest pad currents
     - 23.9 mA (west), 20.1 mA (east, 22nd pad)
     - 29.9 mA, 25.1 mA
     -
     - R27 IR solve
   * - other pad currents
     - 18.7 mA (east, 5th pad), 4.8 mA (north), 2.7 mA (south)
     - 23.4 mA, 6.0 mA, 3.4 mA
     -
     - R27 IR solve

The allowance is 70% of the technology LEF's DCCURRENTDENSITY, so a share of
the allowance is 0.7 times that share of DCCURRENTDENSITY. VDD stays under the
allowance up to 3.86 times the run's power and VSS up to 4.27 times (R32). Pads are
numbered as in the pad table. A pad's current is the sum of the solver's
branch currents that leave its bond pad, and the five pads of each rail add
up to 70.1 mA, which is the solve's 84.2 mW at 1.2 V. The ``bist`` and
``shift`` powers lie below the peak, so their IR drop and current density lie
below these figures, and they were not solved on their own.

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
Their worst slack on the ECO's layout (R34) is below, in ns, with sign-off's
(R32) after the slash.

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
     - +0.803 / +0.776
     - +0.315 / +0.307
     - +3.651 / +3.595
     - +0.190 / +0.186
     - +5.196 / +5.161
     - +0.109 / +0.106
   * - ``shift``
     - +6.638 / +6.523
     - +0.375 / +0.364
     - +7.331 / +7.225
     - +0.224 / +0.217
     - +7.729 / +7.620
     - +0.127 / +0.110

The views are not timed exactly as sign-off times the chip: sign-off extracts
its own wires, while the views carry the flow's extraction. On the ECO's
layout the views read setup +0.027 to +0.115 ns and hold +0.003 to +0.017 ns
over sign-off's (R34); the check allows 0.15 ns on setup and 0.03 ns on hold.
The largest difference, ``shift`` setup at the slow corner, is optimistic by
0.115 ns. The hand-off hold slack is up to 0.017 ns more optimistic than
sign-off's, so keep 0.02 ns of your own margin on hold at the chip's pins.

The flow closes timing on the kit's newer cell Liberty (revision 0.1.4). On
sign-off's wires it read the slow-corner setup slack in ``func`` of the 1.1
layout 0.21 ns lower, +0.348 ns (R22). That margin stays inside the block: the views follow
the Liberty of sign-off. A chip timed with 0.1.4 should expect the block's
paths about 0.2 ns slower at the slow corner.

Known limits
------------

R32, ``make signoff`` of release 2.1 from a clean checkout of ``85bad55``,
gave SIGNOFF PASS with the kit's extra DRC rules included, as R27 did for
release 2.0; R33 is the release run on R32's build (``runs/r32_signoff.rst``).
What stands:

- The DRC deck finds 984 Pad.fR markers, on Metal1 to TopMetal2, where the
  kit's bond pads abut their I/O cells. Pad.fR is a recommended rule (a metal
  exit of at least 7 um from the pad opening), and the kit's own pad and bond
  pad cells meet with shorter exits. The markers lie inside the kit's cells,
  which sign-off treats as black boxes and does not count (R27, R32).
- The views' setup slack lies up to 0.115 ns over sign-off's (``shift``,
  slow corner), inside the read-back's 0.15 ns allowance, and the kit's newer
  cell Liberty reads the block about 0.2 ns slower at the slow corner (see
  `Hand-off views`_).
- The ``bist`` and ``shift`` powers are typical-corner estimates from
  simulated activity, not measured on silicon or solved for IR.
- The flush is the only scan test run on the final netlist.
- The per-pad supply currents come from one static solve at 84.2 mW.
  Transient current at the clock edges is not analysed.
- The timing models hold ``func`` only. Time ``shift`` and ``bist`` on the
  netlist with the matching SDC.
