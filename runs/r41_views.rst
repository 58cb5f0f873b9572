R41: views on sign-off's wires
==============================

R41 remade the hand-off views of the R38 layout at ``e1c2832`` and read them
back against R38's sign-off report. The build folder held a copy of R38's flow
and sign-off results, so no layout stage was run again::

  make views THREADS=8
  make views-check THREADS=8
  make views-check-fault THREADS=8

Cause
-----

The flow extracts its wires on the routed database, and that database holds
the via resistances of the platform's ``setRC.tcl``, which the placement
set-up writes into the cut layers for its estimates. They are a tenth of the
technology LEF's values, which sign-off puts back on every cut layer before it
extracts, so the SPEFs that the views carried in R40 had about a quarter of
sign-off's wire resistance and read hold 0.061 ns low at the slow corner and
0.032 ns high at the fast one.

.. list-table::
   :header-rows: 1

   * - cut layer
     - resistance in the flow's database (ohm)
     - LEF and sign-off (ohm)
   * - ``Cont``
     - 22
     - 22
   * - ``Via1`` to ``Via4``
     - 2
     - 20
   * - ``TopVia1``
     - 0.4
     - 4
   * - ``TopVia2``
     - 0.22
     - 2.2

Over the 79,916 nets that both SPEFs hold, the flow's resistances add up to
3.86 Mohm and sign-off's to 15.75 Mohm. The net from ``hold29031`` to bank 7's
``A_DIN[11]``, on R40's worst slow hold path, is 15 um of Metal2 and one
``Via1``, with 8.3 ohm in the flow's SPEF and 26.7 ohm in sign-off's.
Capacitance agrees within 2% in total. In R40's slow hold report of that path
the data arrived 0.121 ns earlier than in sign-off's and the capture clock
0.061 ns earlier, which made the -0.061 ns.

A scratch session of the layout tool extracted R38's final database again
with the cut layers set to the LEF's values. Its total resistance came within
0.4% of sign-off's, and the ``func`` read-back on it gave hold within
0.005 ns of sign-off's at all three corners. Setup read up to 0.085 ns lower
there, and that extraction was not taken further.

Fix
---

Setting the cut layers in the flow would change the layout stages and the 3.0
database's reports, so the views take sign-off's own extraction instead
(``flow/views.tcl``). The views are made after sign-off, and ``make views``
checks that ``SIGNOFF_REPORT`` lists the sha256 of the final DEF before it
copies that run's ``parasitics/CORNER.spef`` under the hand-off names and
writes each timing model on it. The ECO's views name the ECO's own sign-off
report.

Sign-off's SPEFs hold no net for the 66 port nets (79,916 nets against the
flow's 79,982), which are then timed on their pin loads, as sign-off times
them. The annotation row of the read-back counts those drivers apart, as it
does the 1,065 open spare outputs, and allows 40 others (32 are found, the
hit FIFO's port-A read data).

Result
------

``make views-check`` passes all 12 sessions. Worst slack of the views
against sign-off's R38 figure, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, views
     - setup, sign-off
     - hold, views
     - hold, sign-off
   * - ``func``, ``bist``
     - slow
     - +0.862
     - +0.861
     - +0.346
     - +0.345
   * - ``func``, ``bist``
     - typical
     - +2.671
     - +2.707
     - +0.220
     - +0.220
   * - ``func``, ``bist``
     - fast
     - +3.170
     - +3.191
     - +0.104
     - +0.104
   * - ``shift``
     - slow
     - +6.980
     - +6.980
     - +0.393
     - +0.393
   * - ``shift``
     - typical
     - +7.595
     - +7.595
     - +0.230
     - +0.230
   * - ``shift``
     - fast
     - +7.942
     - +7.942
     - +0.104
     - +0.104

Every hold difference rounds to 0.000 ns. The remaining setup differences, up
to 0.035 ns at the typical corner, lie on one path, from the lockup latch
``u_scan_lockup_2_6`` to ``u_labeler.a_token[21]``/SCD. Its data and clock
arrivals agree within 1.1 ps, but the layout tool's timer credits less
clock reconvergence pessimism to a path launched on the falling edge (typical
0.056 ns against sign-off's 0.091 ns, fast 0.037 ns against 0.058 ns).

The three model sessions pass. The models' port paths read setup +3.115,
+4.641 and +5.277 ns at the slow, typical and fast corners, against +3.119,
+4.646 and +5.278 ns on the netlist.

``make views-check-fault`` fails its three faults as it must:

.. code-block:: text

   views-check: read pamir_clu_slow.spef FAIL  STA-1670
   views-check: annotation               FAIL  31488 unannotated drivers (at most 40), 66 port nets without wire, 1065 open spare outputs, 0 partly annotated port nets
   views: build/views_fault/report.json did not judge build/flow/final/pamir_clu.def

The second fault, a slow SPEF that ends at the first net of its second half,
still reads setup within tolerance (+0.978 ns, +0.117 ns over sign-off's),
so the annotation row is what catches it. ``signoff run signoff/pamir_clu.toml
--only lock`` passes.
