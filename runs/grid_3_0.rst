Power grid of release 3.0: straps to both rings, joins at the supply pads
=========================================================================

In 2.0 and 2.1 the grid generator joined the core ring to the supply pins of
every pad on the east and west sides, 270 TopMetal2 joins at 78 pads, and ended
each TopMetal2 strap where it came within 5 um of one. Most straps therefore
stopped at the first TopMetal1 strap, 32 um (VSS) to 85 um (VDD) short of the
ring. The same pass joined none of the four supply pads on the north and south
sides, and none of the five VDD pads to VDD, because their TopMetal2
obstruction covers the TopMetal1 bar on which the generator looks for a via
place. Their current reached the ring over the pad ring and the joins of the
neighbouring pads.

In 3.0 ``flow/pdn.tcl`` joins the ring only to the ten pads whose bond pads
carry VDD or VSS, builds the ring and the joins first, reads where the joins
lie and moves the six straps that would come within 5 um of one. Every strap
runs on to the ring on both sides. The I/O supply pads keep their abutment
joins, as before.

Straps and joins
----------------

The figures are from ``make strap-check STRAP_DEF=DEF`` (``scripts/strap_report.py``)
on the routed DEF of each release.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
     - 3.0
   * - VDD straps that reach the west / east ring
     - 2 / 9 of 29
     - 2 / 9 of 29
     - 29 / 29 of 29
   * - VSS straps that reach the west / east ring
     - 13 / 17 of 30
     - 13 / 17 of 30
     - 30 / 30 of 30
   * - farthest strap end from its ring, VDD / VSS
     - 85.30 / 32.50 um
     - 85.30 / 32.50 um
     - 0 / 0 um
   * - pad joins
     - 270 at 78 pads
     - 270 at 78 pads
     - 13 at the 10 supply pads
   * - supply pads joined to their own rail
     - 3 of 10 (the east and west VSS pads)
     - 3 of 10
     - 10 of 10
   * - ``strap-check``
     - FAIL, 348 faults
     - FAIL, 348 faults
     - PASS

In 3.0 each VDD pad has one 20 um TopMetal2 join on its own TopMetal2 pin, the
east and west VSS pads keep the generator's two 13.33 um TopMetal2 joins, and
the north and south VSS pads have one 20 um TopMetal1 join under the VDD ring.
The straps at 641.08, 716.68, 754.48, 1056.88, 2190.88 and 2266.48 um move to
626.49, 700.82, 755.83, 1074.83, 2173.49 and 2247.82 um.

Layout and supply figures
-------------------------

The 3.0 figures come from ``make final THREADS=4`` and ``make gds THREADS=4``
on the grid of this change, a scratch sign-off run of the ``ir`` check alone
and ``make current-density`` on its currents. The scratch configuration is a
copy of ``signoff/pamir_clu.toml`` whose design description has the paths
under ``build/eco/src/`` taken back to the project's own folders, because
``design.json`` still names those of the 2.1 ECO copy. The 2.1 figures are
R32's.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1
     - 3.0
   * - router DRC markers after detailed routing
     - 0
     - 0
   * - TM2.bR violations (``make tm2-spacing``)
     - 0
     - 0
   * - sign-off grid and routing checks
     - pass
     - pass, 11 of 11 and 6 of 6 items
   * - power of the IR run
     - 87.4 mW
     - 85.7 mW
   * - static IR drop, VDD
     - 0.852% (10.2 mV)
     - 0.622% (7.46 mV)
   * - static IR drop, VSS
     - 0.537% (6.4 mV)
     - 0.636% (7.63 mV)
   * - worst point at 1.25x, VDD / VSS
     - Metal1, 32.4% / 29.3% of the allowance
     - Metal1, 24.8% / 23.3%
   * - worst pad join at 1.25x, VDD / VSS
     - not in R32's record
     - TopMetal2 9.4% / TopMetal1 8.1%
   * - worst TopVia2 cut at 1.25x, VDD / VSS
     - not in R32's record
     - 6.5% / 6.3%
   * - headroom, VDD / VSS
     - 3.86x / 4.27x
     - 5.04x / 5.36x
   * - setup / hold at the final stage, slow
     - \+0.513 / +0.301 ns (2.0 layout)
     - \+0.666 / +0.279 ns
   * - hold at the final stage, fast
     - \+0.105 ns (2.0 layout)
     - \+0.106 ns

VDD drops less, since its five pads now feed the ring directly. VSS drops more,
since its current enters the ring at eight joins in place of 136. The rails'
worst point falls by a quarter, because every strap now feeds the ring ends.
The joins, which now carry all of the core current, reach at most 9.4% of the
allowance.

Each own join meets a ring on the other layer through one generated TopVia2
array over the whole overlap (5 x 10 cuts), as the generator draws its own. A
first layout drew single cuts there: the IR solver merged the 50 cuts of a join
into 10 nodes, which the density check counted as one cut each, so the worst
point read 47.3% of the allowance at a VSS join and the headroom 2.6x. With the
arrays, the same metal gives the figures above.
