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

Used spares
~~~~~~~~~~~

A metal-only change lists the spares that it takes into use in
``eco/spares_used.txt``, one instance name at the start of each line, with
free text after it and ``#`` comments. No spare is renamed, since a renamed
cell counts as one removed and one added. The ECO's own checks read the list
(``ECO_SPARES_USED``), and the base checks take one with ``SPARES_USED``:

.. list-table::
   :header-rows: 1

   * - check
     - rule with the list
   * - ``scan_chains`` of the floorplan check
     - a used spare flop in exactly one chain, every other spare flop in none
   * - ``spare_groups`` of the floorplan check
     - every input of a used spare off its group's tie, every other spare
       input on it
   * - ``scripts/scan_shift.sh``
     - a used spare flop in the chain file, every other spare flop outside it,
       counted apart

``make spares-used-check`` runs the floorplan check and the flush on the
metal trial with its flop stitched into chain 1, and passes.
``floorplan-check-used-fault`` and ``scan-shift-used-fault`` drop the flop
from the list and pass only if the chain check, the spare check and the
flush's chain check each fail on it. The ``SPARES_CHECK_DEF``,
``SPARES_CHECK_NETLIST``, ``SPARES_CHECK_CHAINS`` and ``SPARES_CHECK_LIST``
variables point the three targets at the ECO's final layout and list.

Changed masks
~~~~~~~~~~~~~

``make masks`` compares the sealed, filled GDS of the base (``BASE_GDS``,
``build/flow/final/pamir_clu.gds``) with that of the change (``ECO_GDS``,
``build/eco/flow/final/pamir_clu.gds``) with ``scripts/mask_diff.py`` and
writes the differing layers to ``MASKS_RESULT``
(``build/masks/mask_diff.txt``). Each layer is named as in the kit's layer
properties (``Metal2.filler 10/22``). The check fails if any layer but Metal1
to Metal5 and Via1 to Via4, in any datatype, differs.

Every cell is reduced on each layer to a digest of its own shapes and of its
instances' transforms and digests, and the top cells' digests are compared,
so no layer is flattened. A flat XOR of the moved-cell copy took 168 s for
``Activ`` alone, against 26 s for all 58 layers here. For a differing layer the script counts the top
cell's shapes and instances that one file alone holds and gives their box.
A difference inside a child cell is therefore shown at its instances in the
top cell.

.. list-table::
   :header-rows: 1

   * - target
     - second file
     - result
   * - ``make masks ECO_GDS=build/flow/final/pamir_clu.gds``
     - the base itself
     - 0 of 58 layers differ, pass, 25 s
   * - ``make masks-metal2``
     - a copy with one Metal2 square added
     - ``Metal2.drawing 10/0`` alone differs, pass, 30 s
   * - ``make masks-fault``
     - a copy with one NAND2 moved by a site
     - 9 layers differ, fails on ``Activ``, ``GatPoly``, ``Cont``, ``pSD``,
       ``NWell`` and ``prBoundary``, 26 s

The times are those of the comparison alone, on one thread of a shared
machine. ``tests/cases/gen_mask_gds.py`` makes both copies.
