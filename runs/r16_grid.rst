R16: Metal1 rails off the core ring
===================================

R11 found the worst current-density point at 69.2% of the 70% allowance at
1.25 times the peak power: a VDD Metal1 rail, segment (362.505, 1326.78) to
(378.435, 1326.78), where it joins the west core ring. The same happened at
the east ring (VDD 68.0%, VSS 57.4%). North and south were not affected,
because the rails run parallel to the ring there.

The cause is in the grid. Every Metal1 rail was extended to the core ring
(``add_pdn_stripe -followpins -extend_to_core_ring``), and 27 of the 29 VDD
TopMetal2 straps (14 of 30 on VSS) stop at the first TopMetal1 strap, about
90 um inside the ring, because the pad joins on TopMetal2, drawn at every pad,
come within their spacing. On the east and west sides the ring therefore fed
the core mainly through 590 rails of 0.44 um Metal1 in parallel with the
straps. The rails now end at the row ends and take their current from the
TopMetal1 straps alone (``flow/pdn.tcl``, ``f436b18``).

``scripts/current_density.py`` now reports the worst point of every layer, via
level and pad join per rail, and each rail's headroom, the largest power scale
at which every point stays under 70%. The figures below come from a layout of
``make back-end THREADS=4`` with the change and a scratch sign-off run of
power and IR on the old peak run (whole run, 122.1 mW, no window), so they are
estimates; the closing run gives the figures at the new peak.

.. list-table:: Worst point at 1.25x, as a share of the allowance
   :header-rows: 1

   * - section
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - Metal1
     - 69.2% (west rail end)
     - 34.9%
     - 57.5% (east rail end)
     - 29.3%
   * - Via1 to Via4
     - 4.5%
     - 3.6%
     - 3.4%
     - 3.3%
   * - Metal2
     - 5.1%
     - 1.7%
     - 4.2%
     - 1.5%
   * - Metal3 to Metal5 (pad bus)
     - 20.8%
     - 22.7%
     - 11.3%
     - 11.2%
   * - TopVia1
     - 17.8%
     - 23.2%
     - 14.8%
     - 14.8%
   * - TopMetal1
     - 9.4%
     - 12.7%
     - 8.7%
     - 8.7%
   * - TopVia2
     - 7.7%
     - 16.3%
     - 5.6%
     - 7.4%
   * - TopMetal2
     - 8.5%
     - 14.6%
     - 6.3%
     - 8.3%
   * - pad joins
     - 4.5%
     - 5.5%
     - 4.9%
     - 5.0%
   * - headroom
     - 1.81x
     - 3.58x
     - 2.17x
     - 4.27x

The rails were also a feed, so static drop rose: VDD 1.16% (13.9 mV) and VSS
0.62% (7.4 mV), against 0.79% and 0.57% in R12, with the worst VDD point now
in the west middle of the core (650, 1228). IR is now the nearer limit (1.6%
at 1x, 1.38 times the old peak power). The flow's final timing moved from
+0.421 to +0.327 ns of setup at the slow corner and from +0.093 to +0.102 ns
of hold at the fast corner; the router left 0 DRC markers and 0 antenna
violations, ``check_power_grid`` found every shape of VDD and VSS connected,
and ``make tm2-spacing`` found 0 violations in 409 polygons.

The check fails on a missing IR folder, a missing layer limit and a section
without a judged point (exit 2), and on currents ten times too high (exit 1),
all shown on the gcd fixture. ``make current-density-fault`` now scales by 4,
since 2x passes with the new headroom, and fails on VDD Metal1 at 111.7%.

Left open: the TopMetal2 straps still stop short of the east and west ring.
Pad joins at the supply pads alone, or straps placed between the pad joins,
would let them reach it; neither is done. About 50,000 cell-pin rows per rail
are not judged, and via current is taken as split evenly over the cuts.
