R01 and R02: first synthesis and placement
==========================================

The first synthesis of the full RTL, with four seed lanes, gave 76,030
cells, 11,937 of them registers, and met the 8.51 ns clock by 0.05 ns in the
synthesis estimate (``make synth`` at ``dc56c07`` with the synthesis script
of ``7020d65``). That is 2.4 times the plan's 32,000 cells. A counting run
with the units kept apart (``make count``) shows where the cells are:

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - four lanes (``dc56c07``)
     - three lanes (``c6e0955``)
   * - ``clu_labeler``
     - 7,000
     - 41,485
     - 42,522
   * - ``clu_split`` without lanes
     - 4,500
     - about 15,300
     - 15,353
   * - ``clu_seed_lane``, each
     - 3,000
     - about 2,800
     - 2,850
   * - ``clu_frame``
     - 1,500
     - 2,656
     - 3,055
   * - everything else
     - 5,000
     - about 5,600
     - 5,700

The labeler's flat 256 x 8 merge table takes about 13,900 cells (2,048
flops with their compare-and-replace logic and two read ports), and its
register queues about 8,200, because every IHP flop is a reset flop with an
enable multiplexer. The engine's member vector, 256 comparators of 8 bits,
takes about 3,200. The plan's estimates did not count the merge table in
flops. The count is reported against the plan in the README, and
``SEED_LANES`` was set to 3, the allowed value nearest 32,000 (R05).

Placement of that netlist in the planned 1.84 mm core (R02, flow of
``66b6026``) reached 74.8% utilization after the scan swap and repair,
against 52% planned. Before setup repair at placement clk_core missed by
0.337 ns (TNS -2.65 ns, 24 endpoints) on weak gates driving long nets from
``u_labeler.delay_valid`` to the scrubber in ``u_frame``. One
``repair_timing -setup`` after detailed placement gave a WNS of +0.452 ns.
Hold was not repaired yet (-0.68 ns from BIST registers into ``u_stats``
before the clock tree).

Because 52% needs a core of about 2.2 mm for this area, the back end was
taken on with a larger core and die, to be fixed at RTL freeze.
