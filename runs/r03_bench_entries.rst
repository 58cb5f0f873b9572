R03: first bench run on the full RTL
====================================

``signoff run signoff/pamir_clu.toml --only lock,design,bench`` on the RTL of
``dc56c07`` passed lock and design and 8 of the 14 bench items. The runs
``workload``, ``peak``, ``engine`` and ``bist`` failed on the same cause::

  BENCH ERROR   14789.0 ns test=workload: err_maxima set with no maxima overflow in the stimulus
    missing c88721f1 (x 135, y 160, kind 01, charge 497)
    extra   cac04497 (x 64, y 162, kind 10, charge 1175)

Every record matched the model until the event's bottom rows, where the
clusters came out minimum-ionizing. The labeler then held a maxima entry for
every candidate until the end of the event, and an ordinary 600-hit event
creates about 305 candidates against 255 entries. The specification was
changed so that a beaten candidate gives its entry back at once, and its
frame word is rewritten with index 0 so that no stale index remains. With
that rule the workload events hold at most 140 entries at once.

After the change (``ae3d893``) 12 of 14 items passed. ``peak`` raised
``busy`` for 802 cycles (R04), and ``daq`` failed because ``busy`` never
rose: its 400-hit events carry about 250 photons, so the output FIFO does
not fill unless the bench holds ``daq_ready`` back.
