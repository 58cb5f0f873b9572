Pamir-CLU interface
===================

Pamir-CLU is seen from outside through its 66 signal pads, the configuration
registers that the front-end port writes, and the records that the DAQ port
sends. This document gives what you need to drive and check the chip at its
pins, as of release 3.3. The function behind the pins is in the Pamir-CLU
specification.

Ports
-----

Every signal on ``clk_fe`` is sampled or launched by a register placed at its
pad, on the rising edge of ``clk_fe``. ``clk_core`` has no port of its own
besides its clock pad.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - clock
     - function
   * - ``fe_data[23:0]``
     - in
     - north (15:0), west (23:16)
     - ``clk_fe``
     - front-end word: address in 23:12, charge or register data in 11:0
   * - ``fe_valid``
     - in
     - west
     - ``clk_fe``
     - ``fe_data`` holds a word in this cycle
   * - ``fe_eoe``
     - in
     - west
     - ``clk_fe``
     - the word is the last hit of its event
   * - ``trigger``
     - in
     - west
     - ``clk_fe``
     - one cycle high per trigger, counted for the record header
   * - ``busy``
     - out
     - west
     - ``clk_fe``
     - flow control of the front-end port
   * - ``rst_n``
     - in
     - west
     - none
     - chip reset, active low, asynchronous assertion
   * - ``clk_fe``
     - in
     - west
     - 
     - front-end clock, 50 MHz
   * - ``daq_data[15:0]``
     - out
     - south
     - ``clk_fe``
     - one 16-bit beat of a record
   * - ``daq_valid``
     - out
     - east
     - ``clk_fe``
     - ``daq_data`` holds a beat
   * - ``daq_last``
     - out
     - east
     - ``clk_fe``
     - the beat is the last of its record
   * - ``daq_ready``
     - in
     - east
     - ``clk_fe``
     - the DAQ takes the beat in this cycle
   * - ``clk_core``
     - in
     - east
     - 
     - core clock, 117.5 MHz
   * - ``test_mode``
     - in
     - east
     - static
     - 1 in scan test, 0 otherwise
   * - ``scan_en``
     - in
     - east
     - static in ``func``
     - scan shift enable
   * - ``scan_in[3:0]``
     - in
     - east
     - scan clock
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - east
     - scan clock
     - scan chain outputs, 0 while ``test_mode`` is 0
   * - ``status[5:0]``
     - out
     - east
     - ``clk_fe``
     - BIST result, sticky errors and idle (table below)

In ``func`` and ``bist`` you must hold ``test_mode`` and ``scan_en`` at 0.
Outputs drive 10 pF through ``sg13g2_IOPadOut16mA`` pads. Input timing
against the clock at its pad: ``fe_*`` valid from 13.0 ns after one rising edge
until 2.0 ns after the next, ``trigger`` and ``daq_ready`` valid 9.0 ns after
the edge. Outputs change between 0 and 8.0 ns after the edge.

Front-end words
---------------

A word is taken in every ``clk_fe`` cycle with ``fe_valid`` high and the chip
ready for it (see Flow control). The address field ``fe_data[23:12]`` decides
its kind.

.. list-table::
   :header-rows: 1

   * - address
     - kind
     - meaning
   * - 0 to 3839
     - hit
     - pad at row ``address / 80`` (0 to 47), column ``address mod 80``
       (0 to 79), charge ``fe_data[11:0]``
   * - 3840 to 4095
     - configuration write
     - register ``address - 3840``, data ``fe_data[11:0]``

Hits of one event must come in strictly increasing address order. An event
starts with its first hit word and ends with the hit word that has ``fe_eoe``
high. ``fe_eoe`` is ignored on configuration words, which belong to no event.
A hit with a charge below ``THRESHOLD`` is dropped at the labeler, but still
starts or ends its event. An event whose hits are all dropped sends a header
record with no photons, and so does an event whose clusters are all below
``MIN_CHARGE``.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - register
     - name
     - bits
     - reset
     - function
   * - 0
     - ``THRESHOLD``
     - 11:0
     - 1
     - hits with a charge below this are dropped
   * - 1
     - ``SIZE_LIMIT``
     - 7:0
     - 32
     - a cluster of more pads is minimum-ionizing
   * - 2
     - ``CHARGE_LIMIT``
     - 11:0
     - 4095
     - a cluster whose charge sum exceeds 16 times this is minimum-ionizing
   * - 3
     - ``STATUS_REQUEST``
     - none
     - 
     - asks for one status record
   * - 4
     - ``BIST_START``
     - none
     - 
     - starts the memory BIST
   * - 5
     - ``ERROR_CLEAR``
     - none
     - 
     - clears the sticky error flags
   * - 6
     - ``MIN_CHARGE``
     - 11:0
     - 0
     - a cluster whose charge sum is below this sends no photon
   * - 7 to 255
     - reserved
     - 
     - 
     - writes are ignored

Data bits outside a register's bits are ignored (a write of ``SIZE_LIMIT``
keeps ``fe_data[7:0]``).

The charge sum that ``MIN_CHARGE`` is compared with is the one that
``CHARGE_LIMIT`` judges, over the cluster's pads that passed ``THRESHOLD``.
The cut comes before the filter's other rules (Pamir-CLU specification,
Filter). Release 2.0 has no register 6 and ignores writes to it, as it does
for every reserved register.

Reset on ``rst_n`` sets registers 0 to 2 and 6 to the values in the table,
and BIST leaves them as they are. They apply to every event whose first hit
comes after the write, and to no earlier one. A write between two events therefore applies
from the next event, and a write inside event N applies from event N + 1. The
clusters of event N are always filtered with the values that were in force
when event N started, however far the split engine lags behind.

Records
-------

The DAQ port sends records as 16-bit beats. Each record is a sequence of
32-bit words, sent as bits 31:16 first and bits 15:0 second. ``daq_last`` is
high on the second beat of the last word of a record and is also bit 15 of
that beat.

Event record
~~~~~~~~~~~~

One header word, then one word for each photon of the event.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - header
     - 31:28
     - type, ``0001``
   * - 
     - 27:23
     - 0
   * - 
     - 22:16
     - trigger number (below)
   * - 
     - 15
     - last: 1 when no photon of the event is sent
   * - 
     - 14:12
     - 0
   * - 
     - 11:0
     - event number modulo 4,096, counted from 0 after reset and after
       BIST
   * - photon
     - 31:16
     - centroid: ``y * 320 + x`` with ``x`` (0 to 319) and ``y`` (0 to 191) in
       quarter pads, except for a photon of charge 0 (below)
   * - 
     - 15
     - last: 1 on the event's last photon
   * - 
     - 14:13
     - kind: ``00`` single photon, ``01`` split photon, ``10``
       minimum-ionizing
   * - 
     - 12:0
     - charge, saturated at 8191

The trigger number is the count of ``clk_fe`` edges with ``trigger`` high
since reset, modulo 128, up to and including the edge that takes the event's
first hit word. Counting starts at the third rising edge of ``clk_fe`` after
``rst_n`` rises, so a trigger in the first two cycles after reset is not
counted. The photons of one event may come in any order. Records of
different events come in event order.

A photon of charge 0 has ``x = 4 cmin + 63`` and ``y = 4 rmin + 63``
(Pamir-CLU specification, Charge sharing), and its centroid is the low 16 bits
of ``y * 320 + x``. Here ``cmin`` and ``rmin`` are the lowest column and row
of its cluster, and ``x`` and ``y`` can lie outside the ranges in the table.

A cluster below ``MIN_CHARGE`` sends no word, but its event still sends its
header with the trigger and event numbers. The last bit is on the header
when every cluster of the event was cut, and otherwise on the last photon
that is sent, also when the event's last cluster was cut.

Status record
~~~~~~~~~~~~~

One word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - type, ``0010``
   * - 27:23
     - 0
   * - 22
     - ``err_lanes``, sticky: a split cluster had more maxima than
       ``SEED_LANES``
   * - 21:16
     - the ``status`` bits when the record is formed, with ``idle`` read as 0.
       ``err_dropped`` is the value that the core has seen, which can lag the
       pin by a few cycles. A record can show the effect of an
       ``ERROR_CLEAR`` or ``BIST_START`` written after its request.
   * - 15
     - last, always 1
   * - 14:12
     - 0
   * - 11:0
     - number of events since reset or the last BIST run whose records have
       been sent, modulo 4,096. The record that closes a BIST run counts the
       events sent before its ``BIST_START``, and the count starts again from
       0 after it

An event whose clusters were all cut still sends its header, so it is
counted like any other.

A status record answers each ``STATUS_REQUEST`` and closes each BIST run. It
follows the record of the last event that started before the request, and
comes before the record of any later event.

``err_lanes`` is set when the split engine takes a cluster that it splits
(kind ``01``) with more maxima than ``SEED_LANES`` (3). Such a cluster gives
only ``SEED_LANES`` photons, so the charge of its other maxima is shared
among them. A minimum-ionizing or cut cluster never sets the flag, whatever
its count of maxima, and neither does a cluster with one maximum. It is
cleared by reset
and by ``ERROR_CLEAR``, and a set in the same cycle as a clear wins. BIST
leaves it as it is. It has no status pin.

The engine takes a cluster some time after the cluster's last hit, up to its
whole backlog later. Unless an ``ERROR_CLEAR`` comes between them, a status
record carries every such cluster of the events whose records come before
it, and it may carry clusters of later events.
An ``ERROR_CLEAR`` waits in the chip until the engine has taken every cluster
of the events before it, so it follows their sets and clears the flag
exactly. Inside an event, clusters that close after the clear can set the
flag after it.

Status pins
-----------

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``bist_done``
     - the last BIST run has ended; cleared by reset and by ``BIST_START``
   * - 1
     - ``bist_fail``
     - the last BIST run found a fault; valid while ``bist_done`` is 1
   * - 2
     - ``err_labels``
     - sticky: an event ran out of cluster labels
   * - 3
     - ``err_maxima``
     - sticky: an event ran out of maxima entries
   * - 4
     - ``err_dropped``
     - sticky: a front-end word was dropped
   * - 5
     - ``idle``
     - no event is open and no record is waiting to be sent

Bits 0 to 3 and 5 come from the core and change together, on one ``clk_fe``
edge, so ``bist_fail`` is never seen before the ``bist_done`` that it belongs
to. They follow the core within 20 ``clk_fe`` cycles. The last word of the
last record can still wait at the DAQ port while ``idle`` is high.
``err_dropped`` is set in the ``clk_fe`` domain. The sticky flags are cleared
by reset and by ``ERROR_CLEAR``.

Flow control
------------

``busy`` is high while the chip cannot take words: during and after reset
until both clock domains are out of reset and the frame memories have been
cleared, while the hit FIFO has fewer than 16 free words, and from a
``BIST_START`` word until the status record of that BIST run has been written
to the output FIFO. The front end must hold its next word within 4 ``clk_fe``
cycles of the first edge at which it samples ``busy`` high. The words
presented at that edge and at the next four edges are taken without loss.
Words taken later while ``busy`` is high are accepted if the FIFO has room,
and are otherwise dropped with ``err_dropped`` set. Words after a
``BIST_START`` are dropped with ``err_dropped`` set until ``busy`` falls.
While ``rst_n`` is low, and until ``busy`` falls after reset, words are
ignored and set no flag.

The DAQ port keeps ``daq_valid`` high and holds ``daq_data`` and ``daq_last``
until ``daq_ready`` takes the beat. A beat moves on each ``clk_fe`` edge with
both high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration write in mid-event
     - applies from the next event; the event in progress keeps its values
   * - ``STATUS_REQUEST`` while an event is in flight
     - the status record follows that event's record
   * - ``ERROR_CLEAR`` while clusters wait for the split engine
     - the clear waits until the engine has taken the clusters of earlier
       events, so it follows their ``err_lanes`` sets; clusters of the event
       in progress that close after the clear can set the flag after it
   * - ``ERROR_CLEAR`` shortly after a hit that overflows a table
     - the set of ``err_labels`` or ``err_maxima`` by any of the last eight
       hits before the clear can come after it, so that order is free; a
       clear written while ``idle`` is high is exact
   * - ``BIST_START`` with traffic behind it
     - a ``BIST_START`` inside an event ends that event as ``fe_eoe`` would;
       every record before the word is sent, later words are dropped and
       flagged, and the march starts once the output FIFO has drained
   * - ``busy`` and its skid
     - the words presented at the first edge that samples ``busy`` high and
       at the next four edges are taken without loss
   * - a hit out of row order
     - not allowed; the outcome is undefined but the chip does not stop, and
       ends the event at the next ``fe_eoe``
   * - full label or maxima table
     - the event goes on; the clusters concerned go out as one
       minimum-ionizing record, unless that cluster's charge sum is below
       ``MIN_CHARGE``, and the sticky flag is set
   * - every cluster of an event below ``MIN_CHARGE``
     - the header is sent alone, with its last bit set
   * - ``rst_n`` in mid-transfer
     - a word in flight is lost; after reset the chip starts afresh with event
       number 0, and the DAQ port starts with a new record
   * - ``daq_ready`` low for a long time
     - records wait in the output FIFO, then ``busy`` rises; nothing is lost
