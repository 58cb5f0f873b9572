Metal-only ECO
==============

The files in this folder, with ``signoff/pamir_clu_eco.toml`` and
``signoff/metal_trial.toml``, made release 3.1 and run at commit ``2078f76``
(tag ``v3.1``): check that commit out and run ``make signoff THREADS=8`` there.
Release 3.2 takes the change into the sources and lays the chip out anew, so
the Makefile no longer reads the make includes here, and neither the build
nor CI runs them. The text below describes them as they run at ``2078f76``.

Release 3.1 adds the lane-limit flag ``err_lanes`` to the status record, made
in the metal layers of the routed 3.0 database with the spare cells that 3.0
carries. Every cell of 3.0, fill included, keeps its master, place and
orientation; only Metal1 to Metal5 and their vias change. The sources of the
repository stay those of 3.0, and the change lives in this folder:

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``lane_limit.patch``
     - the change of the RTL, model, cases, unit tests, interface and
       specification, applied to a copy of the 3.0 sources in
       ``build/eco/src``; the patched RTL is the reference of the change
   * - ``lanes.v``
     - the change as a gate-level netlist of spare cell types, whose ports are
       the nets that it taps in the 3.0 netlist
   * - ``spare_map.tcl``
     - finds the taps, takes a spare for each cell, joins the flop to its
       trees and its chain, and routes the changed nets
   * - ``spares_used.txt``
     - the spares taken into use, which the own checks read
   * - ``settings.tcl``
     - the mapping's settings

Patched sources
---------------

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

Making the change
-----------------

``make eco THREADS=8`` checks the 3.0 database in ``build/flow`` against
``runs/base_3_0.sha256`` (``eco/base_check.py``) and then runs two stages in
``build/eco/flow``:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - spares
     - ``eco/spare_map.tcl``
     - maps the change onto spares, joins the trees and the chain, routes the
       touched nets again, and writes the used spares and the chains
   * - final
     - ``eco/final.tcl``
     - checks the layout, writes the database, DEF, netlist and chains, and
       extracts the wires with the technology LEF's cut resistances

The stage stops if its spares differ from ``eco/spares_used.txt``. ``make
eco-report`` then reports, in each mode and at both corners, the worst setup
and hold paths through the used spares, each joined net's loads, wire and
capacitance, the hold of the new scan links, and any limit violation on the
joined nets. ``make eco-gds`` seals and fills the GDS, ``make eco-picture``
draws the chip with the used spares marked, and ``make eco-masks`` compares
the 3.0 and 3.1 masks layer by layer.

How the spares are chosen
-------------------------

The taps are found from names that synthesis keeps. The engine's take of a
cluster is the OR of the four clock-gate enables of its context boxes, the
count of maxima is the filter's ``ds_maxima`` register, the clear is the hold
term of the ``err_labels`` flag's next state, and the status select is the
term that puts ``bist_done`` on the output FIFO's word bit 16. The new word
bit 22 is the old one (0 in every status word) ORed with the flag under that
select. A script that cannot find a tap by this structure stops.

Each cell of ``lanes.v`` is placed at the mean of what it connects to, and
takes the free spare of its type nearest that place. The flop is stitched
between two neighbouring ``clk_core`` flops of one chain, the pair with the
shortest detour whose flops hang on free clock leaves, and it joins the leaf
of one of them that has room under the fanout limit of 8. A leaf of another
insertion would take from the hold of one new link what it gives the other.
The leaf's own sinks must keep 0.15 ns of hold, since the added load makes
the leaf later. Reset and ``SCE`` join the nearest leaf of the core reset tree
and of the ``scan_en`` tree with room. Tree nets are held from repair and are
released for the join alone.

The router routes only the nets that the change touched. Neighbouring wires
may be moved to make way, which sign-off counts under ``nets_rerouted``.
Antenna faults are cured by metal bridges alone, since a diode would change
the base layers. The stage fails if the cell count changes.

Sign-off and checks
-------------------

``make signoff THREADS=8`` builds 3.0, makes the change, signs off the chip
with ``signoff/pamir_clu_eco.toml`` and runs ``make eco-own-checks``, the own
checks on the ECO's netlists, DEF, chains, currents and masks, and on the
patched RTL. ``make signoff-base`` signs off 3.0 alone, with
``signoff/pamir_clu.toml`` and ``make own-checks``. ``make eco-views`` and
``make eco-views-check`` build and read back the 3.1 hand-off views on the
wires of the ECO's own sign-off run, so run them after ``make signoff``.

The metal-only trial of 3.0 (``make metal-trial``, ``make
metal-trial-frozen``) is kept as the demonstration that came before the
change.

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
so no layer is flattened. For a differing layer the script counts the top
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
