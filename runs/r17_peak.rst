R17: the peak run and its window
================================

The peak power of R12, 122.3 mW, was the average over all 13,480 cycles of
``+test=peak``: reset, frame clear, the ramp to the first cluster and the
drain after the last hit included. Its eight events mixed single-photon
clusters in to hold split hits at 32%, and within the probe's window the split
engine was idle in 742 cycles (658 of them at the seven event starts, where
the labeler holds a new event's first hit until the engine has finished the
last one) and each frame bank in 27 to 38% of cycles.

The run now follows the requirements' peak (``db9809b``). One event of 2,272
hits arrives at one hit per ``clk_fe`` cycle with ``daq_ready`` high, in 71
blocks of 4 x 8 pads with three or four maxima each (36 and 35), so every hit
is split. One event, because every event start idles the engine for 80 to 100
cycles. It holds 71 labels and 248 of the 255 maxima entries at its peak, and
ends before the first scrubber rests, which happens after a scrubber's second
pass without a tag step and leaves its bank idle from then on. The case gives
the window in ``peak.fig`` (start line, lag, end line), so that the RTL and
both netlists print the same figures::

  FIGURE peak_from_ns 10370
  FIGURE peak_to_ns 49770
  FIGURE busy_cycles 0

``make peak-idle`` judges that window with a probe inside the RTL::

  peak-idle: window 10370 to 49770 ns, 1970 clk_fe cycles, 4630 clk_core cycles
  peak-idle: the window opens 7.7 ns after the engine turns busy at 10362.3 ns
  peak-idle: first scrubber rest at 49916.8 ns
  peak-idle: engine idle in 0 cycles, no frame bank accessed in 0 cycles (and in 2 with every scrubber waiting on its read)
  peak-idle: pass, at most 0 idle cycles of each kind in the window

.. list-table::
   :header-rows: 1

   * - figure
     - R12 peak run
     - new peak run
   * - events, hits
     - 8 x 600
     - 1 x 2,272
   * - split hits
     - 32%
     - 100%
   * - power window
     - whole run, 13,480 clk_fe cycles
     - 10,370 to 49,770 ns, 1,970 clk_fe cycles
   * - engine idle cycles in the window
     - 742
     - 0
   * - frame bank idle share
     - 27 to 38%
     - 32.6 to 33.3%, all in the scrubber's read turnaround
   * - sign-off power, typical, frozen layout
     - 122.3 mW (pads 9.3)
     - 120.9 mW (pads 3.05), before the bank addition

Power on the frozen layout came from ``signoff run --only power`` with the new
case; the core's share rose by 4.3% while the output pads, which toggle less,
fell. Each bank's idle cycles are all in its scrubber's three-cycle read
turnaround, which the frozen RTL leaves idle; sign-off now adds that share of
an every-cycle write, 1.66 mW a bank (``c85803e``, derived in
``doc/spec.rst``, Peak power). In 2 of the 4,630 cycles every bank is in that
turnaround at once, so no bank is accessed; the check lets only such cycles
pass, and counts them.

``make peak-idle-fault`` opens the window one ``clk_fe`` cycle early and the
check fails ("split engine is idle in 2 cycles"). A window run past the first
scrubber rest fails on idle cycles outside the turnaround, and the old case is
refused for want of a window.

Weaknesses: the lag of 13 ``clk_fe`` cycles from the start line was measured
on the RTL, so a change of timing would move the engine's real start, which
only ``make peak-idle`` would see; the window ends 147 ns before the first
scrubber rest.
