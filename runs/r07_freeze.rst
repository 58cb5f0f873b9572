R07: RTL freeze and the frozen core
===================================

The RTL was frozen at ``d877706``, after ``frame_ready`` was registered
(the crossing check had found the front-end port's synchronizer fed by a
gate of several frame registers). The routed cells of R06 take 1.501 mm2 and
the macros 1.082 mm2, which 52% places in a square core of 2,230 um. The die
follows at 3,030 um.

``make back-end`` at ``d877706`` (8 threads, 8 minutes) gave:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - cells, cell area, utilization
     - 91,961, 1.516 mm2, 52.2%
   * - flow slack, func slow
     - setup +0.421 ns, hold +0.261 ns
   * - flow slack, func fast
     - setup +5.054 ns, hold +0.093 ns
   * - antennas, router markers
     - 0, 0

On that layout the project's own checks gave: scan shift of 0011 through
chains of 2,900, 2,900, 2,900 and 2,899 flops (pass), ``clk_fe`` insertion
2.04 to 2.40 ns at the slow corner with a port-register spread of at most
0.195 ns (pass), no TopMetal2 pair under 5 um beside a line over 5 um wide
(pass), and the final netlist proved equal to the RTL with ``scan_en`` held
at 0 (pass). The BIST simulation on the netlist and the mode power figures
(BIST 78.6 mW, shift 61.4 mW at typical, estimates) come from the layout of
05:26, one build before the freeze, with the same RTL but for the registered
``frame_ready``.
