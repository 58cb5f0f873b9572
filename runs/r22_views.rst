R22: hand-off views timed with sign-off's cell Liberty
=====================================================

``make views`` and ``make views-check`` on the R19 build (layout of
``0c9072a``, sign-off report of R21), first with the views of ``3fc1de6``,
then with those of ``c2fb7a1``. Nothing in the layout changed.

With ``3fc1de6`` the check failed on slow setup in ``func`` and ``bist``::

  views-check: setup slack  FAIL  +0.327 ns, sign-off +0.562 ns, difference -0.235 ns (tolerance 0.150)

To split the difference, the hand-off netlist and ``func`` SDC were timed at
the slow corner with each cell Liberty on each extraction, with the kit's pads
and SRAMs, in scratch sessions of the timer (worst setup slack, ns):

.. list-table::
   :header-rows: 1

   * - cell Liberty
     - flow's extraction (hand-off SPEF)
     - sign-off's extraction
   * - kit, revision 0.1.4
     - +0.327 (views-check)
     - +0.348
   * - platform's copy, revision 0.1.3 (sign-off's)
     - +0.601
     - +0.559

Sign-off's own figure is +0.562 ns. The Liberty revision makes 0.21 to
0.27 ns of the difference and the extraction 0.02 to 0.04 ns. The flow
closes timing on the kit's 0.1.4, so the block keeps that margin, and the
slow setup slack stays positive (+0.348 ns) with the newer Liberty on
sign-off's wires.

``c2fb7a1`` writes the timing models and reads the views back with the cell
Liberty that sign-off reads. ``make views-check`` then passes all 12
sessions. Differences from sign-off's worst slack, view minus sign-off:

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
     - +0.039
     - -0.007
     - +0.090
     - -0.006
     - +0.147
     - +0.011
   * - ``shift``
     - -0.033
     - +0.001
     - -0.016
     - +0.002
     - -0.005
     - +0.011

The fast setup difference, +0.147 ns, is the views' optimism on the flow's
extraction and lies 0.003 ns inside the 0.15 ns tolerance. Fast-corner hold
in the views is up to 0.011 ns more optimistic than sign-off's. The timing
models' slow ``scan_in`` bound stays optimistic (+3.603 ns in the model
against +1.604 ns on the netlist), as doc/integration.rst, Hand-off views,
explains.
