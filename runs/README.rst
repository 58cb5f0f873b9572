Pamir-CLU runs
==============

Each row is one run that decided something. The commit is the one whose
files the run used; a record beside this file gives the report lines, the
cause and the fix. Timing is at the slow corner (slow_1p08V_125C) in
``func`` unless a row says otherwise. Cell counts include buffers and pads
and exclude the 12 macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - record
   * - R01
     - ``dc56c07``
     - synthesis, four seed lanes
     - +0.05 (estimate)
     - 
     - 
     - 
     - 
     - 76,030
     - ``r01_first_synthesis.rst``
   * - R02
     - ``dc56c07`` RTL, ``66b6026`` flow
     - placement, 1.84 mm core
     - +0.452
     - 0
     - -0.68 (before the tree)
     - 
     - 
     - 
     - ``r01_first_synthesis.rst``
   * - R03
     - ``dc56c07``
     - bench, 8 of 14 items
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r03_bench_entries.rst``
   * - R04
     - ``ae3d893``
     - bench, peak share trials
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r04_peak_share.rst``
   * - R05
     - ``fff6a71`` and ``53b3417``
     - synthesis, three seed lanes
     - -8.86, then +0.16 (estimate)
     - 
     - 
     - 
     - 
     - 72,579
     - ``r05_free_search.rst``
   * - R06
     - ``606443c``
     - routed, sealed and filled GDS, 2.2 mm core
     - +0.567 (sign-off slack)
     - 0
     - +0.090 fast
     - 0 over tracks
     - 0 (router)
     - 90,840
     - ``r06_back_end.rst``
   * - R07
     - ``d877706``
     - frozen layout, 2.23 mm core
     - +0.421 (flow)
     - 0
     - +0.093 fast
     - 0 over tracks
     - 0 (router)
     - 91,961
     - ``r07_freeze.rst``
   * - R08
     - ``d877706``
     - whole sign-off run
     - +0.494
     - 0
     - +0.085 fast
     - 
     - see record
     - 91,961
     - ``r08_signoff.rst``
   * - R09
     - ``1418495``
     - mutant check after new cases
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r09_mutants.rst``
   * - R10
     - ``d877706`` layout, ``b7bedaa`` list
     - sign-off rtl check alone, twice
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r10_rtl_check.rst``
   * - R11
     - ``bcb2c5d`` to ``369886e``
     - current density, peak idle cycles, hand-off views
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r11_own_checks.rst``
   * - R12
     - ``b7bedaa``
     - whole sign-off run, GDS with the project's fill
     - +0.494
     - 0
     - +0.085 fast
     - 
     - see record
     - 91,961
     - ``r12_signoff.rst``
   * - R13
     - ``2be6cf7``
     - whole sign-off run, pending rows brought up to date
     - +0.494
     - 0
     - +0.085 fast
     - 
     - 0 markers
     - 91,961
     - ``r12_signoff.rst``
   * - R14
     - ``1aa7a0c``
     - mutant check after the BIST fault marches
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r14_mutants.rst``
   * - R15
     - ``d877706`` layout, ``7ff16e3`` list
     - sign-off rtl check, array names in synthesis and a narrowed list
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r15_rtl_names.rst``
   * - R16
     - ``f436b18``
     - layout with the rails off the core ring, scratch power and IR
     - +0.327 (flow)
     - 0
     - +0.102 fast (flow)
     - 
     - 0 (router)
     - 
     - ``r16_grid.rst``
   * - R17
     - ``db9809b``
     - peak run and its window, peak-idle probe
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r17_peak.rst``
   * - R18
     - ``874fb8a``
     - ``make signoff`` from a clean checkout, whole sign-off run
     - +0.562
     - 0
     - +0.093 fast
     - 
     - 1 (M2Fil.h)
     - 91,577
     - ``r18_signoff.rst``
   * - R19
     - ``0c9072a``
     - ``make signoff`` with release bars from a clean checkout, sign-off run stopped (memory)
     - 
     - 
     - 
     - 
     - 
     - 91,577
     - ``r19_release.rst``
   * - R20
     - ``0c9072a``
     - DRC with the extra rules on the R19 GDS
     - 
     - 
     - 
     - 
     - 13 (M2Fil.b)
     - 
     - ``r19_release.rst``
   * - R21
     - ``0c9072a``
     - release run on the R19 build, SIGNOFF PASS
     - +0.562
     - 0
     - +0.093 fast
     - 
     - 0 (main rules and density)
     - 91,577
     - ``r19_release.rst``
   * - R22
     - ``0c9072a`` layout, ``3fc1de6`` and ``c2fb7a1`` views
     - hand-off views timed with sign-off's cell Liberty, views-check
     - +0.601 (views)
     - 0
     - +0.104 fast (views)
     - 
     - 
     - 
     - ``r22_views.rst``
   * - R23
     - ``c2fb7a1``
     - ``make signoff`` from a clean checkout, whole sign-off run with the extra DRC rules, SIGNOFF PASS
     - +0.562
     - 0
     - +0.093 fast
     - 
     - 0
     - 91,577
     - ``r23_signoff.rst``
   * - R24
     - ``c2fb7a1``
     - release run on the R23 build, SIGNOFF PASS; views-check
     - +0.562
     - 0
     - +0.093 fast
     - 
     - 0 (main rules and density)
     - 91,577
     - ``r23_signoff.rst``
   * - R25
     - ``0796e25``
     - release 2.0 RTL: 481 clock gates, bench, unit tests, lint
     - 
     - 
     - 
     - 
     - 
     - 59,294 (synthesis)
     - ``r25_rtl_2_0.rst``
   * - R26
     - ``0796e25`` RTL, ``c21e313`` flow
     - six outline trials to the final database, 2,185 to 2,220 um cores
     - +0.768 to +0.517 (sign-off slack)
     - 0
     - +0.092 to +0.109 fast
     - 16 edges before detailed routing
     - 0 (router)
     - 80,504 to 85,159
     - ``r26_outline.rst``
   * - R27
     - ``45e6b5e``
     - ``make signoff`` from a clean checkout, whole sign-off run with the extra DRC rules, SIGNOFF PASS; own checks pass
     - +0.778
     - 0
     - +0.106 fast
     - 
     - 0
     - 83,778
     - ``r27_signoff.rst``
   * - R28
     - ``45e6b5e``
     - release run on the R27 build, SIGNOFF PASS
     - +0.778
     - 0
     - +0.106 fast
     - 
     - 0 (main rules and density)
     - 83,778
     - ``r27_signoff.rst``
   * - R29
     - ``45e6b5e``
     - hand-off views of the R27 layout, views-check against R28
     - +0.806 (views)
     - 0
     - +0.109 fast (views)
     - 
     - 
     - 
     - ``r27_signoff.rst``
   * - R30
     - ``9d88c31`` to ``ab61d4f``
     - 2.1 ECO in the work tree: 2.0 rebuilt equal to R27, patched cases,
       bench, coverage and mutants, MIN_CHARGE-at-0 proof, ECO stages and own
       checks; the final netlist's proof had no answer
     - +0.513 (flow)
     - 0
     - +0.105 fast (flow)
     - 
     - 0 (router)
     - 83,953
     - ``r30_eco.rst``
   * - R31
     - ``ab61d4f``
     - ``make signoff`` of the ECO from a clean checkout, stopped: gatesim
       (``config``) and equiv (48 cluster-queue bits) FAIL, a sampled net
       reuse in the netlist patch
     - 
     - 
     - 
     - 
     - 
     - 83,953
     - ``r30_eco.rst``
   * - R32
     - ``85bad55``
     - ``make signoff`` of release 2.1 from a clean checkout: 2.0 rebuilt equal
       to R27, the ECO, the whole sign-off run with the extra DRC rules,
       SIGNOFF PASS; own checks on the ECO's chip pass
     - +0.776
     - 0
     - +0.106 fast
     - 
     - 0
     - 84,042
     - ``r32_signoff.rst``
   * - R33
     - ``0a1a73e``
     - release run on the R32 build, SIGNOFF PASS
     - +0.776
     - 0
     - +0.106 fast
     - 
     - 0 (main rules and density)
     - 84,042
     - ``r32_signoff.rst``
   * - R34
     - ``85bad55`` views, ``0a1a73e`` read-back
     - hand-off views of the R32 layout, views-check against R32: 12 sessions
       pass
     - +0.803 (views)
     - 0
     - +0.109 fast (views)
     - 
     - 
     - 
     - ``r32_signoff.rst``
   * - R35
     - ``0a1a73e``
     - bench and gatesim with ``cut`` and ``workload_cut`` as bench runs, on
       the RTL and both ECO netlists of R32: bench 18 of 18, gatesim 28 of
       28 pass
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r32_signoff.rst``
   * - R36
     - ``142ff5f`` to ``4e36344``
     - release 3.0 brought up: spare groups, scan order by clock insertion,
       grid joined at the supply pads, synchronizers clocked late; four
       integration builds, build c judged by every sign-off check but DRC and
       LVS and every own check (crossings failed once on a latch after a
       synchronizer's first stage)
     - +0.861 (build d)
     - 0
     - +0.104 fast (build d)
     - 
     - 0 (router)
     - 80,510
     - ``r36_release_3_0.rst``, ``grid_3_0.rst``
   * - R37
     - ``e39b267``
     - metal-only trial on the R38 database: one spare NAND2 and inverter
       into a live net, one spare flop onto a ``clk_core`` leaf and the reset
       tree; frozen check with base layers 8 of 8 pass, 6 nets rerouted
     - 
     - 
     - 
     - 
     - 0 (router)
     - 80,510
     - ``r38_signoff.rst``
   * - R38
     - ``e39b267``
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
       checkout, SIGNOFF PASS, 29 checks passed with the kit's extra DRC rules, own checks all passed
     - +0.861
     - 0
     - +0.104 fast
     - 
     - 0 (984 Pad.fR inside the kit's pad cells not counted)
     - 80,510
     - ``r38_signoff.rst``
   * - R39
     - ``1a9f0f4``
     - release run on the R38 build, SIGNOFF PASS, 30 passed (record 22 of 22)
     - +0.861
     - 0
     - +0.104 fast
     - 
     - 
     - 80,510
     - ``r38_signoff.rst``
   * - R40
     - ``e39b267`` views, ``c433d35`` read-back
     - hand-off views of the R38 layout and their read-back against R38
     - +0.812 (views)
     - 
     - +0.136 fast (views); read-back 8 of 12 sessions pass, 4 fail on hold tolerance
     - 
     - 
     - 
     - ``r38_signoff.rst``
   * - R41
     - ``e1c2832``
     - hand-off views of the R38 layout on sign-off's wires, read back against R38
     - +0.862 (views)
     - 
     - +0.104 fast (views); read-back 12 of 12 sessions pass
     - 
     - 
     - 
     - ``r41_views.rst``
   * - R42
     - ``8a9bbed`` base, ``5820517`` ECO layout, ``2078f76`` checks
     - 3.1 bring-up: the 3.0 base rebuilt equal to its record, the metal-only change, sign-off without DRC (bench failed on a concurrent copy of the sources, 16 of 16 alone), own checks all passed but the clock check (``clk_fe`` 3.543 ns at the synchronizer)
     - +0.861
     - 0
     - +0.104 fast
     - 
     - 0 (router)
     - 80,510
     - ``r42_eco_3_1.rst``
   * - R43
     - ``2078f76``
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout: 3.0 rebuilt equal to its record, the 3.1 change, SIGNOFF PASS with 30 checks passed and the kit's extra DRC rules; own checks all passed but the clock check (``clk_fe`` 3.543 ns), make exit 2 after 9,606 s
     - +0.861
     - 0
     - +0.104 fast
     - 
     - 0 (984 Pad.fR inside the kit's pad cells not counted)
     - 80,510
     - ``r43_signoff_3_1.rst``
   * - R44
     - ``2078f76``
     - release run on the R43 build, SIGNOFF PASS, 31 passed (record 22 of 22), 2,771 s
     - +0.861
     - 0
     - +0.104 fast
     - 
     - 
     - 80,510
     - ``r43_signoff_3_1.rst``
   * - R45
     - ``2078f76``
     - hand-off views of the 3.1 layout on R43's wires, read back against R43: 12 of 12 sessions pass
     - +0.862 (views)
     - 
     - +0.104 fast (views)
     - 
     - 
     - 
     - ``r43_signoff_3_1.rst``
   * - R46
     - ``2078f76``
     - ``.ci/run`` from a clean checkout, exit 0 in 457 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r43_signoff_3_1.rst``
   * - R47
     - ``0df2023`` to ``7d22793``
     - 3.2 bring-up: the six mends with their cases, the throughput probes, and four layout builds to the sealed, filled GDS; build 4 passed the floorplan, clock, reset, scan, BIST and netlist checks, coverage and mutants
     - +0.086, +0.734, +0.211, +0.821 (flow)
     - 0
     - +0.110 fast (build 4)
     - 
     - 0 (router)
     - 81,325 (build 4)
     - ``r47_repairs_3_2.rst``
   * - R48
     - ``edf9ba9``
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout: every stage, SIGNOFF PASS with 29 checks passed and the kit's extra DRC rules, every own check passed (``clk_fe`` insertion at most 2.796 ns), make exit 0 after 6,692 s
     - +0.990
     - 0
     - +0.113 fast
     - 16 gcell edges over the adjusted capacity, none short of tracks
     - 0 (984 Pad.fR inside the kit's pad cells not counted)
     - 81,325
     - ``r48_signoff_3_2.rst``
   * - R49
     - ``edf9ba9``
     - hand-off views of the R48 layout on sign-off's wires, read back against R48: 12 of 12 sessions pass
     - +0.989 (views)
     - 
     - +0.114 fast (views)
     - 
     - 
     - 
     - ``r48_signoff_3_2.rst``
   * - R50
     - ``edf9ba9``
     - release run on the R48 build, SIGNOFF PASS, 30 passed (record 22 of 22), 2,719 s
     - +0.990
     - 0
     - +0.113 fast
     - 
     - 
     - 81,325
     - ``r48_signoff_3_2.rst``
   * - R51
     - ``f88f6b9``
     - ``.ci/run`` from a clean checkout, exit 0 in 413 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r48_signoff_3_2.rst``
   * - R52
     - ``8c078fe`` to ``cb58540``
     - 3.3 bring-up: the split engine's mend with its cases, RTL variants at stretched ``clk_core`` periods, and eight layout builds to the routed final stage, the last at 51.8% with both queues on the free clock
     - +0.782 (flow, last build)
     - 0
     - +0.099 fast (flow, last build)
     -
     - 0 (router)
     - 81,682 (last build)
     - ``r52_throughput_3_3.rst``
   * - R53
     - ``cb58540``
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout: every stage, SIGNOFF PASS with 29 checks passed and the kit's extra DRC rules; every own check passed but the final netlist's proof, which ended with no answer (make exit 2 after 7,588 s)
     - +0.946
     - 0
     - +0.101 fast
     -
     - 0 (984 Pad.fR inside the kit's pad cells not counted)
     - 81,682
     - ``r53_signoff_3_3.rst``
   * - R53b
     - ``f716fe3``
     - ``make -k own-checks THREADS=8`` on R53's build, the proof's job taking the RTL's x as a don't-care: every own check passed, make exit 0 after 204 s
     -
     -
     -
     -
     -
     -
     - ``r53_signoff_3_3.rst``
   * - R54
     - ``8631471``
     - ``make function THREADS=6`` (lock, design, bench, coverage, mutants) with the ``clear_wait`` extra bench: all pass, mutants 28 of 30 and control 20 of 20
     -
     -
     -
     -
     -
     -
     - ``r53_signoff_3_3.rst``
   * - R55
     - ``128867f``
     - release run (``--release --out build/signoff_release``) on the R53 build at the release commit: SIGNOFF PASS, 30 passed (record 22 of 22), 2,538 s
     - +0.946
     - 0
     - +0.101 fast
     -
     -
     - 81,682
     - ``r53_signoff_3_3.rst``
   * - R56
     - ``128867f``
     - ``.ci/run`` from a clean checkout with an empty home, exit 0 in 376 s
     -
     -
     -
     -
     -
     -
     - ``r53_signoff_3_3.rst``
   * - R57
     - ``9ced132``
     - 3.4 bring-up, first mend (unread mark per entry with decoders): ``make final THREADS=8`` in a clean clone, stopped after global route at 53.5% of the core
     -
     -
     -
     -
     -
     - 64,947 (synthesis)
     - ``r57_lastpeak_3_4.rst``
   * - R58
     - ``9fcc42e``
     - ``make final THREADS=8``, flips beside the held bits: routed, 53.11%, ``clk_core`` tree of 13 levels
     - +0.601 (flow, ECO)
     - 0
     - +0.102 fast (flow)
     -
     - 0 (router)
     - 85,382
     - ``r57_lastpeak_3_4.rst``
   * - R59
     - ``9fcc42e`` and flips on the free clock (not committed)
     - ``make final THREADS=7``: routed, 53.57%
     - +0.546 (flow, ECO)
     - 0
     - +0.107 fast (flow)
     -
     - 0 (router)
     - 87,221
     - ``r57_lastpeak_3_4.rst``
   * - R60
     - files of ``d83ec37``
     - ``make final THREADS=8``, passes registered: routed, 53.4%, tree of 12 levels
     - +0.724 (flow, ECO)
     - 0
     - +0.100 fast (flow)
     -
     - 0 (router)
     - 85,968
     - ``r57_lastpeak_3_4.rst``
   * - R61
     - ``7f2cd51``
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of the first mend: a first attempt stopped when the disk filled in the layout; the second passed 25 checks (lock to ir) and was stopped for the second mend
     -
     -
     -
     -
     -
     - 85,968
     - ``r57_lastpeak_3_4.rst``
   * - R62
     - R60's files, tree cluster diameter 90 and 120 um (not committed)
     - ``make final THREADS=4`` and ``THREADS=3``: routed, 53.50% and 53.18%; fewer clock buffers, more hold buffers
     - +0.759, +0.640 (flow, ECO)
     - 0
     - +0.102 fast (flow)
     -
     - 0 (router)
     - 86,039, 84,877
     - ``r57_lastpeak_3_4.rst``
   * - R63
     - files of ``64cafd5``
     - ``make final THREADS=7``, second mend (no hold of maxima entries, address check in the seed pass): routed, 52.1%
     - +0.670 (flow, ECO)
     - 0
     - +0.104 fast (flow)
     -
     - 0 (router)
     - 82,182
     - ``r57_lastpeak_3_4.rst``
   * - R64
     - ``64cafd5``
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout: every stage, SIGNOFF PASS with 29 checks passed and the kit's extra DRC rules; every own check passed, the four throughput cases among them (make exit 0 after 6,638 s); 52.08% of the core
     - +0.924
     - 0
     - +0.105 fast
     -
     - 0 (984 Pad.fR inside the kit's pad cells not counted)
     - 82,182
     - ``r64_signoff_3_4.rst``
   * - R65
     - ``64cafd5``
     - hand-off views of the R64 layout on sign-off's wires, read back against R64: 12 of 12 sessions pass
     - +0.924 (views)
     -
     - +0.105 fast (views)
     -
     -
     -
     - ``r64_signoff_3_4.rst``
   * - R66
     - ``8d5d696``
     - release run (``--release --out build/signoff_release``) on the R64 build at the release commit: SIGNOFF PASS, 30 passed (record 22 of 22), 2,553 s
     - +0.924
     - 0
     - +0.105 fast
     -
     -
     - 82,182
     - ``r64_signoff_3_4.rst``
   * - R67
     - ``8d5d696``
     - ``.ci/run`` from a clean checkout with an empty home, exit 0 in 380 s
     -
     -
     -
     -
     -
     -
     - ``r64_signoff_3_4.rst``
