R30 and R31: release 2.1 ECO, development runs and the first clean run
======================================================================

R30 gathers the runs that built the 2.1 ECO on the 2.0 database in the
project's work tree, at ``9d88c31`` to ``ab61d4f``, with ``THREADS=8`` for the
layout and 4 for the function runs. R31 is the first ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` of the ECO from a clean checkout, at
``ab61d4f``, which failed and was stopped. Its cause was fixed in
``85bad55``; R32 (``r32_signoff.rst``) is the run after the fix.

Base database
-------------

``make eco-back-end`` rebuilt release 2.0 from the locked files, and the start
check passed on it:

.. code-block:: text

   base_check: def 21b344ec6d4b892af354230ffbe0077c8da1d25790d437cfe420368240669b2c build/flow/final/pamir_clu.def
   base_check: gds-untimed 90506d51a7f1805c935757b7cdef4091d4f05feabb09ba2a641171e9df2438ea build/flow/final/pamir_clu.gds
   base_check: the start database equals its record

Both are the checksums of ``runs/base_2_0.sha256``, taken from R27's build:
the DEF is byte-equal, and the GDS is equal once its two time stamps
(``BGNLIB`` and ``BGNSTR``, which the GDS writer sets to the time of writing)
are zeroed. ``make eco-base-check-fault`` moves one standard cell of a copy of
the DEF by one site, and the check stops on it, naming the file:

.. code-block:: text

   base_check: FAIL build/eco/fault_base/pamir_clu.def differs from the start database of runs/base_2_0.sha256
   eco-base-check-fault: the changed start database stops the ECO as it must

Bench cases of the patched model
--------------------------------

``make eco-source`` applies ``eco/min_charge.patch`` to a copy of the frozen
sources, writes the bench cases with the patched model, runs the model's own
tests (``MODEL PASS``) and compares every case with the locked one
(``eco/compare_cases.py``):

.. code-block:: text

   compare_cases: config changed as expected (stim 6 of 2312 words, exp 45 of 687 words, fig 5 of 7 words)
   compare_cases: every frozen case but the listed ones is unchanged

So every bench run of 2.0 but ``config`` keeps its stimulus, records and
FIGURE lines with ``MIN_CHARGE`` at 0. ``config`` changes for two reasons:

- The locked stimulus writes 0xFFF to register 6 before its last event. 2.0
  ignores the write, and 2.1 cuts every cluster of that event: its 44 words
  (the header ``100b000a`` and 43 photons) become the header alone with its
  last bit set (``100b800a``).
- The patch adds one event (five stimulus words, before the closing status
  request) with a cluster of
  charge sum 4,080 and a one-pad cluster of 4,095, with ``MIN_CHARGE`` still
  at 4,095: the first is cut and the second kept, exactly at the cut
  (``100c000b``, ``aff08fff``). This lets the design's own runs catch a
  compare of ``<=`` for ``<``.

The status record after them counts 12 events in place of 11, and the FIGURE
words that count photons and records change with them.

Function of the patched RTL
---------------------------

``make eco-function THREADS=4`` (``--only lock,design,bench,coverage,mutants``
of ``signoff/pamir_clu_eco.toml``, 10 min):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 104 s
   PASS  mutants      2 of 2 items passed, 432 s

Coverage is 99.03% of lines (2,039 of 2,059) and 98.37% of branches (723 of
735). The bench catches 26 of 30 mutants (bar 26) and 20 of 20 in control
logic, by the design's own runs alone. The four survivors are those of 2.0
(``r25_rtl_2_0.rst``, Mutants): ``write_row`` bit 3 in the labeler, bit 22
of a seed lane's ``next_y``, the BIST reader's start condition and the hit
FIFO read peer's ``zeroed`` value.

Equivalence with 2.0
--------------------

``make equivalence-min-charge`` applies the patch to a copy of the RTL,
deletes the two loads of ``MIN_CHARGE`` (the register-6 write in
``clu_config`` and the load of start-record bits 38:27 in ``clu_filter``) in a
second copy, and proves that copy equal to the 2.0 RTL (``f02faae``) with the
clock gates read as enables. Both registers then keep their reset value of 0,
so the proof starts from a reset on ``rst_n``: it holds from a reset, not
from any power-up state. All three proofs passed (proved equal, 591 s in all).
``make equivalence-min-charge-fault`` holds ``MIN_CHARGE`` at 4,095 instead,
and the proof fails as it must (not equivalent, 127 s).

ECO stages at ``ab61d4f``
-------------------------

The netlist patch found 24 new registers and 49 changed register inputs
(``u_filter.ds_valid`` and bits 27 to 38 of the four cluster-queue entries)
and copied 124 cells. The stages took 3, 8, 4 and 7 s, the GDS 762 s. The
own checks on that layout passed but for the proof of its netlist:
``reset_xcheck`` PASS, floorplan 52.3% of the 2,220 um core, the 1,840 um
outline failing as it must, ``clock_check`` PASS, ``tm2_spacing`` PASS, scan
shift through chains of 2,906, 2,906, 2,906 and 2,905 flops PASS, and the peak
window without idle cycles. ``make equivalence-final-eco`` ended with no
proof (INCONCLUSIVE, exit 2: "no relation between the registers was found"),
which R31 explained.

R31: first clean run
--------------------

The clean run built 2.0, passed the start check and applied the ECO as
above. The sign-off run failed on two checks, and it was stopped once both
were known, before drc, lvs, rtl and the goals had reported:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 797 s
           fail final/test=config,cases=cases: ... record 16 differs from .exp words 642..642
   FAIL  equiv        5 of 6 items passed, 1171 s
           fail registers: 48 of 11627 registers' next states differ from the synthesised netlist:
             u_labeler.u_cluster_queue.g_gated.g_entry[0].entry[27], ... and 43 more

On the ECO's final netlist no cluster was cut (the event of ``config`` that
must send its header alone sent all 43 photons), while the synthesized
netlist of the patched RTL passed every run. Checks that passed in R31 include
frozen (7 of 7), slack (63 of 63), bench, coverage and mutants as above,
power, IR, antenna, routing and the clock checks.

Cause. ``eco/netlist_patch.py`` reused a net of the 2.0 netlist wherever its
value over 32,768 random leaf patterns equalled the new net's. The select of
the start token in front of the cluster queue is a wide AND over several dozen
register bits, which those patterns almost never set, so a 2.0 net with other
terms matched it on every pattern and stood in for it. The ECO's cone of bits
27 to 38 therefore loaded ``MIN_CHARGE`` under the wrong condition. A
comparison of every register input of the two netlists over biased random
patterns also found no difference, which is why sampling cannot decide it.

Fix (``85bad55``). A 2.0 net is reused only after a check of the whole truth
table of both nets over every combination of the leaves behind them, at most
15 leaves; otherwise the new cell is copied and its own inputs are tried. On
the same inputs the patch now copies 212 cells, reuses 227 nets that the check
proved equal, and none that it refuted; 35 candidates had more than 15
leaves and were copied. Which register inputs changed is still found by
sampling and by reaching a new register; sign-off's equiv check, which
compares every register's next state by SAT, is the check of the whole patch.
