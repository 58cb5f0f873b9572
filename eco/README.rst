Functional ECO
==============

A functional ECO changes the logic of a signed-off chip on its routed
database instead of building the layout again. Every start cell keeps its
place, the new cells go into free sites, and only the changed nets are routed
again. Release 2.1 was made this way on the routed 2.0 database. A change after
release 3.0 starts from the 3.0 database, which ``make signoff`` builds in
``build/flow``.

The ECO's targets take three inputs on the make command line, and stop with a
message when one is missing:

.. list-table::
   :header-rows: 1

   * - variable
     - what it names
   * - ``ECO_FILES``
     - the file list of the changed RTL, in the form of ``rtl/files.f``, with
       each path relative to the project root
   * - ``ECO_CONFIG``
     - the ECO chip's sign-off configuration
   * - ``BASE_RECORD``
     - the checksums of the start database's final DEF and GDS

None of these targets is part of the default build or of ``make ci``.

Preparing the change
--------------------

Record the start database once the release is signed off, and commit the
record with the release::

   make eco-base-record BASE_RECORD=runs/base_3_0.sha256 THREADS=8

Make the change in a copy of the sources, with its RTL, reference model,
bench cases, unit tests and design description. Write the file list of the
changed RTL. If the model changed, compare its cases with the locked ones,
naming the cases that the change may alter::

   make eco-cases ECO_CASES=../next/tests/cases ECO_CHANGED_CASES=config

Write the sign-off configuration from ``signoff/pamir_clu.toml``. It names
the changed design description, takes its ``[files]`` from ``build/eco/flow``,
adds a ``[frozen]`` table whose ``start`` is the base DEF and whose ``except``
list names the new clock-tree sinks and the gates that the change sweeps, and
adds the goals ``cells_moved`` (at most 0) and ``cells_added``. The frozen
check leaves fill cells out of its comparison and refuses an except pattern
that matches no change, so fill cells are not listed. ``git show
8ce34b0:signoff/pamir_clu_eco.toml`` is the configuration of release 2.1.

Running the stages
------------------

Run the changed design's bench, coverage and mutants, then synthesize it with
the base settings and prove the netlist equal to its RTL::

   make eco-function ECO_CONFIG=signoff/pamir_clu_eco.toml THREADS=8
   make eco-equivalence ECO_FILES=../next/rtl/files.f ECO_CONFIG=signoff/pamir_clu_eco.toml \
     BASE_RECORD=runs/base_3_0.sha256 THREADS=8

``make eco`` with the same three variables then runs these stages in
``build/eco/flow``:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - start check
     - ``eco/base_check.py``
     - compares the base DEF and GDS with ``BASE_RECORD`` and stops on any
       difference (``make eco-base-check-fault`` shows it stopping on a cell
       moved by one site)
   * - netlist patch
     - ``eco/netlist_patch.py``
     - compares the changed netlist with the base final netlist and writes
       the cells and connections to add
   * - patch
     - ``eco/patch.tcl``
     - locks the start cells, takes the fill out, adds and places the new
       cells, and stitches the new flops into the scan chains
   * - repair
     - ``eco/repair.tcl``
     - holds every start cell and unchanged net, so that repair sizes and
       buffers only the new cells and changed nets, and repairs hold of the
       new scan links in ``shift``
   * - route
     - ``eco/route.tcl``
     - routes the changed nets again
   * - final
     - ``eco/final.tcl``, ``eco/report_new.tcl``
     - puts the fill back, checks the layout, writes the ECO's database, DEF,
       netlist and chains, extracts its wires, and reports the worst paths
       through the new cells

``eco/settings.tcl`` holds the stages' settings. ``make eco-gds`` merges,
seals and fills the GDS, and ``make eco-picture`` draws the chip.

``make eco-signoff`` runs all of this, the whole sign-off run of
``ECO_CONFIG`` and then ``make eco-own-checks``, the project's own checks on
the ECO's netlists, DEF, chains and currents and on the changed RTL. It fails
if either fails. ``make eco-views`` and ``make eco-views-check`` build and
read back the ECO chip's hand-off views.

Limits of the netlist patch
---------------------------

``eco/netlist_patch.py`` finds the changed inputs of registers, macros and
pads by sampling. It drives both netlists with 32,768 random leaf values and
calls an input changed when its samples differ or when it reaches a new
register or port. Before it reuses a net of the base
netlist for a new one, it compares the two nets' whole truth tables, which it
can do only where at most 15 leaves lie behind them. A change whose samples
happen to agree is therefore missed, and only sign-off's equivalence check
proves the whole patch. This served a change made of new cells in free sites.
A metal-only change, which rewires spare cells without new placements, will
need the changed cones found by structure, not by sampled values.

Spares in metal alone
---------------------

Release 3.0 carries 71 spare groups (``spare_*``). ``make metal-trial`` shows
that a spare can be taken into use without a change below the metal layers:
on a copy of the routed database it releases one group's NAND2, inverter and
flop from their tie and from the repair hold, passes a live net through the
NAND2 and the inverter, joins the flop to a ``clk_core`` leaf net and to the
core reset tree, and routes the touched nets again. ``make metal-trial-frozen``
then runs sign-off's frozen check of ``signoff/metal_trial.toml``, which keeps
the base layers, the placement and the clock tree of the final DEF. The trial
is a demonstration and changes the logic only by a double inversion, so it is
not released.

Release 3.1 sources
-------------------

Release 3.1 adds the lane-limit flag ``err_lanes`` (bit 22 of the status
record) to release 3.0. The change to the RTL, the reference model, the case
generator, the unit tests and the interface and specification documents is
``eco/lane_limit.patch``, applied to a copy, since the 3.0 sources are locked.
``make eco-source`` copies the 3.0 sources to ``build/eco/src``, applies the
patch, writes the bench cases again with the patched model, runs the model's
self-test and compares the cases, and writes ``build/eco/files.f``. The
targets are in ``eco/source.mk``:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``eco-source``
     - the patched copy, its cases, the model's self-test and the case
       comparison
   * - ``eco-cases``
     - names each 3.0 case whose expected records change; a change may only
       set bit 22 of a status record that follows a split cluster with more
       maxima than ``SEED_LANES`` (``eco-cases-fault`` shows it failing)
   * - ``eco-unit``
     - the unit tests of the patched copy, among them ``tests/unit/lanes``,
       which also builds a copy whose clear wins over a set and must fail
   * - ``eco-function``
     - bench, coverage and mutants of ``signoff/pamir_clu_eco.toml``
   * - ``eco-ci``
     - the patch on a scratch copy, its model's self-test and the ``lanes``
       case on its RTL, in about half a minute (``eco-ci-fault`` shows the
       case failing on the 3.0 RTL)
   * - ``eco-netlist-cases``
     - the ``cut``, ``workload_cut`` and ``lanes`` cases on the netlist that
       ``NETLIST`` names and on the patched RTL (``eco-netlist-cases-fault``
       shows a lost flag failing)

The ``lanes`` case runs as ``+test=config`` from
``build/eco/src/tests/cases/lanes``. It checks the flag with three maxima,
four, eight and sixteen, for minimum-ionizing and cut clusters with many
maxima, within and after an event, after a clear written with the chip idle,
across BIST and after reset. A clear written right behind an event whose
clusters still wait for the split engine may come before their sets, so the
bench cannot check that order with its exact record compare.
``tests/unit/lanes/free_order.py`` runs that case with each value of bit 22
and requires exactly one to pass. With the clear up to 32 lines behind the
event the flag is set again, and from 64 lines on it stays clear. The same
test checks a set and a clear in one cycle on the configuration unit.
