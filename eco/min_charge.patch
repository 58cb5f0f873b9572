diff --git a/design.json b/design.json
index df38b27..93a1549 100644
--- a/design.json
+++ b/design.json
@@ -1,33 +1,33 @@
 {
   "top": "pamir_clu",
   "files": [
-    "rtl/clu_pkg.sv",
-    "rtl/clu_sync.sv",
-    "rtl/clu_reset_sync.sv",
-    "rtl/clu_clock_gate.sv",
-    "rtl/clu_sram_1p.sv",
-    "rtl/clu_sram_2p.sv",
-    "rtl/clu_fifo_peer.sv",
-    "rtl/clu_async_fifo.sv",
-    "rtl/clu_fe_port.sv",
-    "rtl/clu_small_fifo.sv",
-    "rtl/clu_merge_table.sv",
-    "rtl/clu_stats_sum.sv",
-    "rtl/clu_stats_engine.sv",
-    "rtl/clu_labeler.sv",
-    "rtl/clu_frame.sv",
-    "rtl/clu_filter.sv",
-    "rtl/clu_seed_lane.sv",
-    "rtl/clu_reciprocal.sv",
-    "rtl/clu_centroid_div.sv",
-    "rtl/clu_split.sv",
-    "rtl/clu_out_fmt.sv",
-    "rtl/clu_daq_port.sv",
-    "rtl/clu_config.sv",
-    "rtl/clu_status_sync.sv",
-    "rtl/clu_bist.sv",
-    "rtl/clu_bist_reader.sv",
-    "rtl/pamir_clu.sv"
+    "build/eco/src/rtl/clu_pkg.sv",
+    "build/eco/src/rtl/clu_sync.sv",
+    "build/eco/src/rtl/clu_reset_sync.sv",
+    "build/eco/src/rtl/clu_clock_gate.sv",
+    "build/eco/src/rtl/clu_sram_1p.sv",
+    "build/eco/src/rtl/clu_sram_2p.sv",
+    "build/eco/src/rtl/clu_fifo_peer.sv",
+    "build/eco/src/rtl/clu_async_fifo.sv",
+    "build/eco/src/rtl/clu_fe_port.sv",
+    "build/eco/src/rtl/clu_small_fifo.sv",
+    "build/eco/src/rtl/clu_merge_table.sv",
+    "build/eco/src/rtl/clu_stats_sum.sv",
+    "build/eco/src/rtl/clu_stats_engine.sv",
+    "build/eco/src/rtl/clu_labeler.sv",
+    "build/eco/src/rtl/clu_frame.sv",
+    "build/eco/src/rtl/clu_filter.sv",
+    "build/eco/src/rtl/clu_seed_lane.sv",
+    "build/eco/src/rtl/clu_reciprocal.sv",
+    "build/eco/src/rtl/clu_centroid_div.sv",
+    "build/eco/src/rtl/clu_split.sv",
+    "build/eco/src/rtl/clu_out_fmt.sv",
+    "build/eco/src/rtl/clu_daq_port.sv",
+    "build/eco/src/rtl/clu_config.sv",
+    "build/eco/src/rtl/clu_status_sync.sv",
+    "build/eco/src/rtl/clu_bist.sv",
+    "build/eco/src/rtl/clu_bist_reader.sv",
+    "build/eco/src/rtl/pamir_clu.sv"
   ],
   "inc": [],
   "clocks": [
@@ -54,7 +54,8 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -64,7 +65,7 @@
       "+test=engine",
       "+test=daq",
       "+test=overflow",
-      "+test=config",
+      "+test=config +cases=build/eco/src/tests/cases",
       "+test=order",
       "+test=bist +sram_stuck=u_out_fifo +sram_stuck_run=5",
       "+test=reset",
@@ -73,7 +74,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/pamir_clu_model.py",
+  "model": "build/eco/src/model/pamir_clu_model.py",
   "macros": [
     "RM_IHPSG13_1P_512x32_c2_bm_bist",
     "RM_IHPSG13_1P_256x64_c2_bm_bist",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 0915580..d497288 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -625,6 +625,9 @@ def case_config(rng, args):
     stim.event(fourth, cut=50)
     stim.write(m.REG_THRESHOLD, 1, eoe=True)
     stim.lines.extend(tail_of(fourth, 50))
+
+    # Cut a cluster just under MIN_CHARGE, keep one exactly at it
+    stim.event({(20, 40): 1000, (20, 41): 1040, (21, 40): 1020, (21, 41): 1020, (35, 60): 4095})
     stim.write(m.REG_STATUS_REQUEST)
     return stim
 
@@ -811,6 +814,109 @@ def case_burst(rng, args):
     return stim
 
 
+def spaced_pads(row, charges, first_col=0, step=3):
+    """Isolated pads along one row, one for each charge."""
+    return {(row, first_col + step * k): q for k, q in enumerate(charges)}
+
+
+def stripe(row, charge, width=17):
+    return {(row, c): charge for c in range(width)}
+
+
+def light_split(top, left, peaks=(200, 190)):
+    """Two maxima two columns apart with low pads round them, 640 in all with the default peaks."""
+    return {(top, left): peaks[0], (top, left + 1): 60, (top, left + 2): peaks[1],
+            (top + 1, left): 100, (top + 1, left + 1): 50, (top + 1, left + 2): 40}
+
+
+def isolated_overflow(charges, overflow_charges):
+    """Isolated pads that take all 255 labels and entries, then pads that find none."""
+    charges = list(charges) + list(overflow_charges)
+    return {(2 * (k // 40), 2 * (k % 40)): q for k, q in enumerate(charges)}
+
+
+def check_cut(stim, expected):
+    """Count the cut clusters of each event against the numbers the case was built for."""
+    chip = m.Chip()
+    chip.run(stim.lines)
+    got = [sum(c.cut for c in e.result.clusters) for e in chip.events]
+    if got != expected:
+        raise RuntimeError(f"cut clusters by event {got}, built for {expected}")
+
+
+def case_cut(rng, args):
+    stim = Stimulus()
+
+    # Keep every cluster at the reset value, down to one pad of charge 1
+    stim.event(merged(spaced_pads(2, (1, 2, 3, 599, 600)), light_split(10, 20),
+                      photon_event(rng, 60, 0.3, first_row=20)))
+
+    # Cut at 600: a split cluster of 640 whose photons carry less, a cut
+    # cluster between it and a heavier split cluster, a cluster at the cut,
+    # 17-pad stripes below and above it, and a cut cluster that closes last
+    stim.write(m.REG_MIN_CHARGE, 600)
+    stim.event(merged(light_split(0, 10), {(3, 12): 599}, light_split(5, 10, (500, 450)),
+                      {(8, 10): 350, (8, 11): 250}, stripe(10, 30), stripe(12, 50),
+                      {(m.ROWS - 1, 40): 100}))
+
+    # Cut every cluster of an event. The pad of 10 is below the threshold
+    # and must not lift its cluster to the cut.
+    stim.write(m.REG_THRESHOLD, 20)
+    stim.event(merged({(4, 4): 599, (4, 5): 10}, {(9, 30): 300}, stripe(20, 25)))
+    stim.write(m.REG_THRESHOLD, 1)
+    stim.write(m.REG_STATUS_REQUEST)
+
+    # Overflow the label and entry tables, then cut the overflow cluster.
+    # Pads at and below the cut follow two other register words, which must
+    # leave the cut as it was.
+    stim.event(isolated_overflow([600 if k % 2 else 599 for k in range(255)], (100, 150)))
+    stim.write(m.REG_STATUS_REQUEST)
+
+    # Raise the cut inside an event whose split clusters keep the engine
+    # busy, so that its last clusters are filtered after the write
+    stim.write(m.REG_MIN_CHARGE, 200)
+    for number in range(2):
+        light = (150, 199, 200, 250, 450, 599) * 4
+        pads = merged(spaced_pads(3, light, 1), split_rows(rng, m.ROWS - 5),
+                      spaced_pads(m.ROWS - 2, light, 1))
+        if number == 0:
+            written = sum(1 for a in pads if a < m.address(m.ROWS - 2, 0))
+            stim.event(pads, cut=written)
+            stim.write(m.REG_MIN_CHARGE, 600)
+            stim.lines.extend(tail_of(pads, written))
+        else:
+            stim.event(pads)
+
+    # Cut at 4095, against sums of 4096 and more whose low 12 bits are smaller,
+    # with ERROR_CLEAR written in between
+    stim.write(m.REG_MIN_CHARGE, 4095)
+    stim.write(m.REG_ERROR_CLEAR)
+    stim.event(merged({(1, 1): 4095, (1, 5): 4094, (3, 1): 2048, (3, 2): 2048},
+                      {(5, 1): 4095, (5, 2): 4000, (6, 1): 300}, stripe(8, 250),
+                      photon_event(rng, 60, 0.3, first_row=12)))
+    stim.idle(RESET_DRAIN_LINES)
+
+    # Reset in mid-event, then a register word at once and an event that
+    # shows the cut back at 0
+    stim.event(photon_event(rng, 40, 0.3), cut=20)
+    stim.reset(8)
+    stim.write(m.REG_STATUS_REQUEST)
+    stim.event(merged(spaced_pads(2, (1, 150, 599, 4094)), light_split(6, 20)))
+    stim.write(m.REG_STATUS_REQUEST)
+
+    check_cut(stim, [0, 3, 3, 129, 16, 48, 10, 0])
+    return stim
+
+
+def case_workload_cut(rng, args):
+    # Take the workload's own draw, so that only the cut differs
+    stim = Stimulus()
+    stim.write(m.REG_MIN_CHARGE, args.workload_cut)
+    workload = case_workload(random.Random(f"{args.seed}-workload"), args)
+    stim.lines.extend(workload.lines)
+    return stim
+
+
 CASE_MAKERS = {
     "workload": case_workload,
     "peak": case_peak,
@@ -823,8 +929,15 @@ CASE_MAKERS = {
     "bist": case_bist,
     "reset": case_reset,
     "burst": case_burst,
+    "cut": case_cut,
+    "workload_cut": case_workload_cut,
 }
 
+# The testbench takes the file name of a case from +test and knows only its own
+# tests, so these cases go into a folder of their own, named as the test whose
+# DAQ pacing they take.
+BENCH_TESTS = {"cut": "config", "workload_cut": "workload"}
+
 
 # Output
 
@@ -876,6 +989,7 @@ def main():
     parser.add_argument("--seed", type=int, default=2024)
     parser.add_argument("--workload-share", type=float, default=0.235)
     parser.add_argument("--daq-hits", type=int, default=400)
+    parser.add_argument("--workload-cut", type=int, default=400)
     args = parser.parse_args()
 
     seed_lanes = m.read_seed_lanes()
@@ -892,9 +1006,15 @@ def main():
         chip.run(stim.lines)
         fig = figures(stim, chip, seed_lanes) + stim.window
 
-        write_words(args.out / f"{name}.stim", stim.lines)
-        write_words(args.out / f"{name}.exp", chip.records)
-        write_words(args.out / f"{name}.fig", fig)
+        folder = args.out
+        stem = name
+        if name in BENCH_TESTS:
+            folder = args.out / name
+            stem = BENCH_TESTS[name]
+            folder.mkdir(exist_ok=True)
+        write_words(folder / f"{stem}.stim", stim.lines)
+        write_words(folder / f"{stem}.exp", chip.records)
+        write_words(folder / f"{stem}.fig", fig)
         report(name, stim, chip, fig)
     return 0
 
diff --git a/model/pamir_clu_model.py b/model/pamir_clu_model.py
index fd6215f..66c9089 100644
--- a/model/pamir_clu_model.py
+++ b/model/pamir_clu_model.py
@@ -16,10 +16,12 @@ REG_CHARGE_LIMIT = 2
 REG_STATUS_REQUEST = 3
 REG_BIST_START = 4
 REG_ERROR_CLEAR = 5
+REG_MIN_CHARGE = 6
 
 THRESHOLD_RESET = 1
 SIZE_LIMIT_RESET = 32
 CHARGE_LIMIT_RESET = 4095
+MIN_CHARGE_RESET = 0
 
 KIND_SINGLE = 0
 KIND_SPLIT = 1
@@ -186,6 +188,7 @@ class Cluster:
     overflow_cluster: bool = False
     kind: int = KIND_SINGLE
     maxima: int = 0
+    cut: bool = False
 
     def box(self):
         rows = [a // COLS for a in self.pads]
@@ -209,9 +212,13 @@ def build_clusters(charge, labeling):
     return clusters
 
 
+def charge_sum(cluster, charge):
+    return min(sum(charge[a] for a in cluster.pads), (1 << 20) - 1)
+
+
 def is_minimum_ionizing(cluster, charge, size_limit, charge_limit):
     count = min(len(cluster.pads), 255)
-    total = min(sum(charge[a] for a in cluster.pads), (1 << 20) - 1)
+    total = charge_sum(cluster, charge)
     rmin, rmax, cmin, cmax = cluster.box()
     return (cluster.overflowed
             or count > size_limit
@@ -268,12 +275,18 @@ def photon_word(x, y, kind, charge):
     return (centroid << 16) | (kind << 13) | min(charge, 8191)
 
 
-def cluster_words(cluster, charge, size_limit, charge_limit, seed_lanes):
+def cluster_words(cluster, charge, size_limit, charge_limit, seed_lanes,
+                  min_charge=MIN_CHARGE_RESET):
     rmin, rmax, cmin, cmax = cluster.box()
+    total = charge_sum(cluster, charge)
+
+    # Cut light clusters before every other rule, overflowed ones included
+    if total < min_charge:
+        cluster.cut = True
+        return []
 
     if is_minimum_ionizing(cluster, charge, size_limit, charge_limit):
         cluster.kind = KIND_MIP
-        total = min(sum(charge[a] for a in cluster.pads), (1 << 20) - 1)
         return [photon_word(2 * (cmin + cmax), 2 * (rmin + rmax), KIND_MIP, total)]
 
     maxima = beat_order(charge, local_maxima(charge, cluster.pads))
@@ -303,7 +316,7 @@ class EventResult:
 
 
 def process_event(hits, threshold=THRESHOLD_RESET, size_limit=SIZE_LIMIT_RESET,
-                  charge_limit=CHARGE_LIMIT_RESET, seed_lanes=None):
+                  charge_limit=CHARGE_LIMIT_RESET, seed_lanes=None, min_charge=MIN_CHARGE_RESET):
     """Cluster one event's hits, given as (address, charge) in stream order."""
     if seed_lanes is None:
         seed_lanes = read_seed_lanes()
@@ -313,7 +326,8 @@ def process_event(hits, threshold=THRESHOLD_RESET, size_limit=SIZE_LIMIT_RESET,
 
     words = []
     for cluster in clusters:
-        words.extend(cluster_words(cluster, charge, size_limit, charge_limit, seed_lanes))
+        words.extend(cluster_words(cluster, charge, size_limit, charge_limit, seed_lanes,
+                                   min_charge))
 
     split_hits = sum(len(c.pads) for c in clusters if c.kind == KIND_SPLIT)
     return EventResult(sorted(words), clusters, labeling, len(hits), split_hits)
@@ -323,7 +337,7 @@ def engine_cycles(result, overhead=4):
     """Rough split-engine load of an event: pads times passes plus overhead per pass."""
     cycles = 0
     for cluster in result.clusters:
-        if cluster.kind == KIND_MIP:
+        if cluster.kind == KIND_MIP or cluster.cut:
             continue
         passes = 1 if cluster.kind == KIND_SINGLE else SPLIT_PASSES
         cycles += passes * (len(cluster.pads) + overhead)
@@ -367,6 +381,7 @@ class Chip:
         self.threshold = THRESHOLD_RESET
         self.size_limit = SIZE_LIMIT_RESET
         self.charge_limit = CHARGE_LIMIT_RESET
+        self.min_charge = MIN_CHARGE_RESET
         self.trigger_count = 0
         self.event_number = 0
         self.err_labels = False
@@ -391,7 +406,7 @@ class Chip:
 
     def start_event(self):
         self.open_event = ChipEvent(self.event_number, self.trigger_count & 0x7F, [])
-        self.event_limits = (self.threshold, self.size_limit, self.charge_limit)
+        self.event_limits = (self.threshold, self.size_limit, self.charge_limit, self.min_charge)
         self.event_number += 1
         self.clears = []
 
@@ -400,10 +415,10 @@ class Chip:
         self.open_event = None
         addresses = [a for a, _ in event.hits]
         event.defined = all(x < y for x, y in zip(addresses, addresses[1:]))
-        threshold, size_limit, charge_limit = self.event_limits
+        threshold, size_limit, charge_limit, min_charge = self.event_limits
         hits = sorted(dict(event.hits).items())
         event.result = process_event(hits, threshold, size_limit, charge_limit,
-                                     self.seed_lanes)
+                                     self.seed_lanes, min_charge)
 
         # An overflow sets its flag at the pad that overflowed, so a clear
         # earlier in the same event does not hide it.
@@ -433,6 +448,8 @@ class Chip:
             self.size_limit = data & 0xFF
         elif register == REG_CHARGE_LIMIT:
             self.charge_limit = data & 0xFFF
+        elif register == REG_MIN_CHARGE:
+            self.min_charge = data & 0xFFF
         elif register == REG_STATUS_REQUEST:
             if self.open_event:
                 self.pending_status += 1
diff --git a/model/test_model.py b/model/test_model.py
index f7dbd64..146a533 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -110,6 +110,43 @@ def test_filter():
     check("threshold", len(event_words(block, threshold=51).words), 0)
 
 
+def test_cut():
+    print("charge cut")
+    # A single photon of 3 x 50 and its 9-pad block of 450
+    pad = {(4, 4): 100, (4, 5): 30, (5, 4): 20}
+    check("cut at 0 keeps one pad of 1", len(event_words({(4, 4): 1}).words), 1)
+    check("cluster at the cut kept", hex_words(event_words(pad, min_charge=150).words),
+          hex_words(event_words(pad).words))
+    check("cluster below the cut", event_words(pad, min_charge=151).words, [])
+    check("cut cluster flagged", [c.cut for c in event_words(pad, min_charge=151).clusters], [True])
+
+    # The sum is judged on the pads above the threshold
+    check("threshold before the cut", event_words(pad, threshold=21, min_charge=150).words, [])
+
+    # The cut comes before the size, charge and box limits
+    block = {(r, c): 50 for r in range(3) for c in range(3)}
+    wide = {(30, c): 50 for c in range(17)}
+    check("minimum-ionizing kept at its sum",
+          [(w >> 13) & 3 for w in event_words(block, size_limit=8, min_charge=450).words], [m.KIND_MIP])
+    check("minimum-ionizing below the cut", event_words(block, size_limit=8, min_charge=451).words, [])
+    check("wide cluster below the cut", event_words(wide, min_charge=851).words, [])
+    check("20-bit sum against 4095", len(event_words({(0, 0): 4095, (0, 1): 4095}, min_charge=4095).words), 1)
+
+    # A split cluster of 190 gives two photons of less than the cut
+    split = {(2, 10): 100, (2, 11): 10, (2, 12): 80}
+    result = event_words(split, min_charge=190)
+    check("split kept at its sum", [w & 0x1FFF for w in result.words], [101, 86])
+    check("split hits counted", result.split_hits, 3)
+    result = event_words(split, min_charge=191)
+    check("split cut whole", (result.words, result.split_hits, m.engine_cycles(result)), ([], 0, 0))
+
+    # The overflow cluster of 45 pads of 10 sums to 450, while every other pad is cut
+    pads = {(2 * (k // 40), 2 * (k % 40)): 10 for k in range(300)}
+    check("overflow cluster kept at its sum", hex_words(event_words(pads, min_charge=450).words), ["419c41c2"])
+    result = event_words(pads, min_charge=451)
+    check("overflow cluster below the cut", (len(result.words), len(result.labeling.label_overflow_at)), (0, 45))
+
+
 def test_label_overflow():
     print("label overflow")
     # 300 isolated pads on even rows and columns, 40 to a row.
@@ -282,6 +319,33 @@ def test_chip():
     check("out-of-order event skipped", hex_words(chip.records),
           ["ffff0000", "10000001", "00008009"])
 
+    print("charge cut timing")
+    # The cut of 40 is written inside event 0 and applies from event 1, whose
+    # header is then the last word. The status record still counts both events.
+    # After the reset the cut is back at 0.
+    # event 0: Q = 39, sx = 36 // 39 = 0, x = y = 4, centroid 1284
+    # event 2: x = y = 20, centroid 6420; after the reset x = y = 28, centroid 8988
+    lines = [
+        stim_hit(1, 1, 30, trigger=True),
+        stim_write(m.REG_MIN_CHARGE, 40),
+        stim_hit(1, 2, 9, eoe=True),
+        stim_hit(3, 3, 39, eoe=True),
+        stim_write(m.REG_STATUS_REQUEST),
+        stim_hit(5, 5, 40, eoe=True),
+        m.STIM_RESET | 4,
+        stim_hit(7, 7, 9, eoe=True),
+    ]
+    chip = m.run_stimulus(lines, seed_lanes=4)
+    expected = [
+        "10010000", "05048027",
+        "10018001",
+        "20008002",
+        "10010002", "19148028",
+        "ffffffff",
+        "10000000", "231c8009",
+    ]
+    check("cut from the next event", hex_words(chip.records), expected)
+
 
 # Cross-checks
 
@@ -377,14 +441,15 @@ def read_words(path):
 def test_cases():
     print("bench cases against the model")
     cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
-    stimuli = sorted(cases.glob("*.stim"))
+    stimuli = sorted(cases.rglob("*.stim"))
     check("cases present", bool(stimuli), True)
     for stim in stimuli:
+        name = stim.relative_to(cases).with_suffix("")
         chip = m.run_stimulus(read_words(stim))
         expected = read_words(stim.with_suffix(".exp"))
         figures = read_words(stim.with_suffix(".fig"))
-        check(f"{stim.stem} records", chip.records == expected, True)
-        check(f"{stim.stem} seed lanes", figures[6], chip.seed_lanes)
+        check(f"{name} records", chip.records == expected, True)
+        check(f"{name} seed lanes", figures[6], chip.seed_lanes)
 
 
 def main():
@@ -395,6 +460,7 @@ def main():
     test_two_maxima()
     test_lanes()
     test_filter()
+    test_cut()
     test_label_overflow()
     test_entry_overflow()
     test_entry_reuse()
diff --git a/rtl/clu_config.sv b/rtl/clu_config.sv
index 47104ee..4dc9d3a 100644
--- a/rtl/clu_config.sv
+++ b/rtl/clu_config.sv
@@ -12,6 +12,7 @@ module clu_config
   output logic [11:0] cfg_threshold,
   output logic [7:0]  cfg_size_limit,
   output logic [11:0] cfg_charge_limit,
+  output logic [11:0] cfg_min_charge,
 
   // flags
   input  logic        err_labels_set,
@@ -49,11 +50,13 @@ module clu_config
       cfg_threshold <= THRESHOLD_RESET;
       cfg_size_limit <= SIZE_LIMIT_RESET;
       cfg_charge_limit <= CHARGE_LIMIT_RESET;
+      cfg_min_charge <= MIN_CHARGE_RESET;
     end else if (cfg_we) begin
       case (cfg_reg)
         REG_THRESHOLD: cfg_threshold <= cfg_data;
         REG_SIZE_LIMIT: cfg_size_limit <= cfg_data[7:0];
         REG_CHARGE_LIMIT: cfg_charge_limit <= cfg_data;
+        REG_MIN_CHARGE: cfg_min_charge <= cfg_data;
         default: begin
         end
       endcase
diff --git a/rtl/clu_filter.sv b/rtl/clu_filter.sv
index a55992d..cdf8e5c 100644
--- a/rtl/clu_filter.sv
+++ b/rtl/clu_filter.sv
@@ -32,8 +32,10 @@ module clu_filter
 
   logic [7:0]  size_limit;
   logic [11:0] charge_limit;
+  logic [11:0] min_charge;
 
   logic        take;
+  logic        cut;
   logic [7:0]  count;
   logic [19:0] charge_sum;
   logic [5:0]  rmin;
@@ -75,6 +77,9 @@ module clu_filter
   assign too_large = (height > 6'd15) | (width > 7'd15);
   assign minimum_ionizing = overflowed | too_many | too_heavy | too_large;
 
+  // cut light clusters ahead of every other rule
+  assign cut = cq_type == CQ_CLUSTER && charge_sum < {8'd0, min_charge};
+
   // centre of the box in quarter pads
   assign mip_x = {({1'b0, cmin} + {1'b0, cmax}), 1'b0};
   assign mip_y = {({1'b0, rmin} + {1'b0, rmax}), 1'b0};
@@ -94,16 +99,18 @@ module clu_filter
     if (!rst_n) begin
       size_limit <= SIZE_LIMIT_RESET;
       charge_limit <= CHARGE_LIMIT_RESET;
+      min_charge <= MIN_CHARGE_RESET;
     end else if (take && cq_type == CQ_START) begin
       size_limit <= cq_data[14:7];
       charge_limit <= cq_data[26:15];
+      min_charge <= cq_data[38:27];
     end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ds_valid <= 1'b0;
-    end else if (take) begin
+    end else if (take && !cut) begin
       ds_valid <= 1'b1;
     end else if (ds_ready) begin
       ds_valid <= 1'b0;
diff --git a/rtl/clu_labeler.sv b/rtl/clu_labeler.sv
index 9a713b3..d82e37a 100644
--- a/rtl/clu_labeler.sv
+++ b/rtl/clu_labeler.sv
@@ -14,6 +14,7 @@ module clu_labeler
   input  logic [11:0]   cfg_threshold,
   input  logic [7:0]    cfg_size_limit,
   input  logic [11:0]   cfg_charge_limit,
+  input  logic [11:0]   cfg_min_charge,
   output logic          err_labels_set,
   output logic          err_maxima_set,
   output logic          lab_idle,
@@ -379,7 +380,7 @@ module clu_labeler
     if (start_event) begin
       ctrl_entry.kind = CQ_START;
       ctrl_entry.tag = cur_tag + 4'd1;
-      ctrl_entry.data = {37'd0, cfg_charge_limit, cfg_size_limit, in_trigger};
+      ctrl_entry.data = {25'd0, cfg_min_charge, cfg_charge_limit, cfg_size_limit, in_trigger};
     end else if (push_status) begin
       ctrl_entry.kind = CQ_STATUS;
     end else if (push_end) begin
diff --git a/rtl/clu_pkg.sv b/rtl/clu_pkg.sv
index 3c09446..ee16a2f 100644
--- a/rtl/clu_pkg.sv
+++ b/rtl/clu_pkg.sv
@@ -18,12 +18,14 @@ package clu_pkg;
   parameter logic [7:0] REG_STATUS_REQUEST = 8'd3;
   parameter logic [7:0] REG_BIST_START = 8'd4;
   parameter logic [7:0] REG_ERROR_CLEAR = 8'd5;
+  parameter logic [7:0] REG_MIN_CHARGE = 8'd6;
   parameter logic [11:0] BIST_START_ADDRESS = 12'd3844;
 
   // reset values of the configuration registers
   parameter logic [11:0] THRESHOLD_RESET = 12'd1;
   parameter logic [7:0] SIZE_LIMIT_RESET = 8'd32;
   parameter logic [11:0] CHARGE_LIMIT_RESET = 12'd4095;
+  parameter logic [11:0] MIN_CHARGE_RESET = 12'd0;
 
   // cluster queue entry types
   parameter logic [2:0] CQ_CLUSTER = 3'd0;
diff --git a/rtl/pamir_clu.sv b/rtl/pamir_clu.sv
index 4ee2d1d..1c025d7 100644
--- a/rtl/pamir_clu.sv
+++ b/rtl/pamir_clu.sv
@@ -241,6 +241,7 @@ module pamir_clu (
   logic [11:0]  cfg_threshold;
   logic [7:0]   cfg_size_limit;
   logic [11:0]  cfg_charge_limit;
+  logic [11:0]  cfg_min_charge;
   logic         err_labels_set;
   logic         err_maxima_set;
   logic         lab_idle;
@@ -293,6 +294,7 @@ module pamir_clu (
     .cfg_threshold(cfg_threshold),
     .cfg_size_limit(cfg_size_limit),
     .cfg_charge_limit(cfg_charge_limit),
+    .cfg_min_charge(cfg_min_charge),
     .err_labels_set(err_labels_set),
     .err_maxima_set(err_maxima_set),
     .lab_idle(lab_idle),
@@ -586,6 +588,7 @@ module pamir_clu (
     .cfg_threshold(cfg_threshold),
     .cfg_size_limit(cfg_size_limit),
     .cfg_charge_limit(cfg_charge_limit),
+    .cfg_min_charge(cfg_min_charge),
     .err_labels_set(err_labels_set),
     .err_maxima_set(err_maxima_set),
     .bist_result_we(bist_result_we),
diff --git a/tests/unit/filter/run.sh b/tests/unit/filter/run.sh
new file mode 100755
index 0000000..6ef8b42
--- /dev/null
+++ b/tests/unit/filter/run.sh
@@ -0,0 +1,59 @@
+#!/bin/sh
+# Filter cut unit test
+set -u
+
+here=$(cd "$(dirname "$0")" && pwd)
+root=$(cd "$here/../../.." && pwd)
+build=${FILTER_BUILD:-$root/build/h_filter}
+threads=2
+models=$root/tests/models/sg13g2_slgcp_1.sv
+mkdir -p "$build"
+
+echo "run.sh: lint of clu_filter"
+verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module clu_filter \
+  "$root/rtl/clu_pkg.sv" "$root/rtl/clu_clock_gate.sv" "$root/rtl/clu_filter.sv" "$models" || exit 1
+
+# build the bench on one copy of the filter
+build() {
+  name=$1
+  filter=$2
+  echo "run.sh: build ($name)"
+  if ! verilator --binary --timing -j $threads --top-module tb_filter -Wno-fatal -Wno-lint -Wno-style \
+       --Mdir "$build/$name" -o tb_filter "$root/rtl/clu_pkg.sv" "$root/rtl/clu_clock_gate.sv" "$filter" \
+       "$models" "$here/tb_filter.sv" > "$build/build_$name.log" 2>&1; then
+    tail -20 "$build/build_$name.log"
+    echo "run.sh: FAIL, build of $name"
+    exit 1
+  fi
+}
+
+# run one seed and tell whether the bench passed
+passes() {
+  log=$build/$1_seed$2.log
+  timeout 120 "$build/$1/tb_filter" "+verilator+seed+$2" > "$log" 2>&1
+  status=$?
+  grep '^tb_filter' "$log"
+  [ $status -eq 0 ] && [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ]
+}
+
+build good "$root/rtl/clu_filter.sv"
+for seed in 1 2 3; do
+  echo "run.sh: simulate (good, seed $seed)"
+  passes good $seed || { echo "run.sh: FAIL, seed $seed"; exit 1; }
+done
+
+# Compare with <= in a copy, which keeps no cluster at the cut; the bench must refuse it.
+sed 's/charge_sum < {8.d0, min_charge}/charge_sum <= {8'"'"'d0, min_charge}/' "$root/rtl/clu_filter.sv" \
+  > "$build/clu_filter_bad.sv"
+if cmp -s "$root/rtl/clu_filter.sv" "$build/clu_filter_bad.sv"; then
+  echo "run.sh: FAIL, the cut comparison was not found for the bad copy"
+  exit 1
+fi
+build bad "$build/clu_filter_bad.sv"
+echo "run.sh: simulate (bad copy, seed 1)"
+if passes bad 1; then
+  echo "run.sh: FAIL, the bad copy passed"
+  exit 1
+fi
+echo "run.sh: the bad copy failed as it must"
+echo "run.sh: PASS"
diff --git a/tests/unit/filter/tb_filter.sv b/tests/unit/filter/tb_filter.sv
new file mode 100644
index 0000000..981b412
--- /dev/null
+++ b/tests/unit/filter/tb_filter.sv
@@ -0,0 +1,260 @@
+// Filter charge cut testbench
+`timescale 1ns/1ps
+
+module tb_filter;
+
+  import clu_pkg::*;
+
+  localparam logic [2:0] OP_CLUSTER = 3'd0;
+  localparam logic [2:0] OP_MIP = 3'd5;
+  localparam int WATCHDOG_CYCLES = 1000;
+
+  typedef struct packed {
+    logic [2:0]  kind;
+    logic [3:0]  tag;
+    logic [7:0]  root;
+    logic [63:0] data;
+  } entry_t;
+
+  typedef struct packed {
+    logic [2:0]  op;
+    logic [3:0]  tag;
+    logic [7:0]  root;
+    logic [12:0] charge;
+  } record_t;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        cq_valid = 1'b0;
+  logic        cq_ready;
+  logic [2:0]  cq_type = '0;
+  logic [3:0]  cq_tag = '0;
+  logic [7:0]  cq_root = '0;
+  logic [63:0] cq_data = '0;
+  logic        ds_valid;
+  logic        ds_ready = 1'b0;
+  logic [2:0]  ds_op;
+  logic [7:0]  ds_root;
+  logic [3:0]  ds_tag;
+  logic [5:0]  ds_rmin;
+  logic [5:0]  ds_rmax;
+  logic [6:0]  ds_cmin;
+  logic [6:0]  ds_cmax;
+  logic [7:0]  ds_maxima;
+  logic [15:0] ds_centroid;
+  logic [12:0] ds_charge;
+  logic [6:0]  ds_trigger;
+  logic        flt_idle;
+
+  always #4.255 clk = !clk;
+
+  clu_filter u_filter (
+    .clk(clk),
+    .rst_n(rst_n),
+    .scan_en(1'b0),
+    .cq_valid(cq_valid),
+    .cq_ready(cq_ready),
+    .cq_type(cq_type),
+    .cq_tag(cq_tag),
+    .cq_root(cq_root),
+    .cq_data(cq_data),
+    .ds_valid(ds_valid),
+    .ds_ready(ds_ready),
+    .ds_op(ds_op),
+    .ds_root(ds_root),
+    .ds_tag(ds_tag),
+    .ds_rmin(ds_rmin),
+    .ds_rmax(ds_rmax),
+    .ds_cmin(ds_cmin),
+    .ds_cmax(ds_cmax),
+    .ds_maxima(ds_maxima),
+    .ds_centroid(ds_centroid),
+    .ds_charge(ds_charge),
+    .ds_trigger(ds_trigger),
+    .flt_idle(flt_idle)
+  );
+
+  entry_t  entries[$];
+  record_t expected[$];
+  int      errors = 0;
+  int      checked = 0;
+  int      clusters = 0;
+  int      cut = 0;
+  int      tag = 0;
+
+  // limits that the filter must hold for the entries being built
+  logic [11:0] min_charge = MIN_CHARGE_RESET;
+  logic [11:0] charge_limit = CHARGE_LIMIT_RESET;
+  logic [7:0]  size_limit = SIZE_LIMIT_RESET;
+
+  function automatic void token(logic [2:0] kind, logic [63:0] data);
+    entries.push_back('{kind, 4'(tag), 8'($urandom), data});
+    expected.push_back('{kind, 4'(tag), entries[$].root, 13'd0});
+  endfunction
+
+  function automatic void start_event(logic [11:0] cut_value, logic [11:0] charge_value, logic [7:0] size_value);
+    tag++;
+    min_charge = cut_value;
+    charge_limit = charge_value;
+    size_limit = size_value;
+    token(CQ_START, {25'd0, cut_value, charge_value, size_value, 7'($urandom)});
+  endfunction
+
+  // Fill every field that the cut must ignore with random bits, among them
+  // bits 38:27, which carry the cut in a start record.
+  function automatic void cluster(int sum);
+    logic [63:0] data;
+    logic [7:0]  count;
+    logic [5:0]  rmin;
+    logic [5:0]  rmax;
+    logic [6:0]  cmin;
+    logic [6:0]  cmax;
+    logic        overflowed;
+    logic        mip;
+
+    count = 8'($urandom_range(1, 40));
+    rmin = 6'($urandom_range(0, 30));
+    rmax = rmin + 6'($urandom_range(0, 17));
+    cmin = 7'($urandom_range(0, 60));
+    cmax = cmin + 7'($urandom_range(0, 17));
+    overflowed = $urandom_range(0, 3) == 0;
+    data = {$urandom, $urandom};
+    data[ST_COUNT_LSB +: 8] = count;
+    data[ST_CHARGE_LSB +: 20] = 20'(sum);
+    data[ST_RMIN_LSB +: 6] = rmin;
+    data[ST_RMAX_LSB +: 6] = rmax;
+    data[ST_CMIN_LSB +: 7] = cmin;
+    data[ST_CMAX_LSB +: 7] = cmax;
+    data[ST_OVERFLOW_BIT] = overflowed;
+    entries.push_back('{CQ_CLUSTER, 4'(tag), 8'($urandom), data});
+    clusters++;
+
+    if (sum < int'(min_charge)) begin
+      cut++;
+      return;
+    end
+    mip = overflowed || count > size_limit || sum > 16 * int'(charge_limit) || rmax - rmin > 6'd15 ||
+          cmax - cmin > 7'd15;
+    expected.push_back('{mip ? OP_MIP : OP_CLUSTER, 4'(tag), entries[$].root, sum > 8191 ? 13'd8191 : 13'(sum)});
+  endfunction
+
+  // Sums on both sides of the cut, and sums of 4096 and more whose low 12 bits lie below it
+  function automatic void cut_event(logic [11:0] cut_value);
+    int value;
+    int sums[$];
+
+    value = int'(cut_value);
+    start_event(cut_value, $urandom_range(0, 1) ? CHARGE_LIMIT_RESET : 12'($urandom_range(20, 300)),
+                $urandom_range(0, 1) ? SIZE_LIMIT_RESET : 8'($urandom_range(4, 40)));
+    sums = '{0, 1, value - 1, value, value + 1, 4095, 4096, 4096 + value - 1, 8191, 8192,
+             65535, (1 << 20) - 1, $urandom_range(0, 5000), $urandom_range(0, (1 << 20) - 1)};
+    sums.shuffle();
+    foreach (sums[i]) begin
+      if (sums[i] < 0 || sums[i] >= (1 << 20)) continue;
+      cluster(sums[i]);
+      if (i == 5) token(CQ_STATUS, 64'd0);
+    end
+    token(CQ_END, 64'd0);
+  endfunction
+
+  // Offer every entry, with gaps and back pressure, until each record is out
+  task automatic run_entries(string name);
+    int index;
+    int idle;
+    int gap;
+
+    index = 0;
+    idle = 0;
+    gap = 0;
+    while (index < entries.size() || expected.size() > 0 || ds_valid) begin
+      @(negedge clk);
+      if (!cq_valid && gap > 0) begin
+        gap--;
+      end else if (!cq_valid && index < entries.size()) begin
+        cq_valid = 1'b1;
+        {cq_type, cq_tag, cq_root, cq_data} = entries[index];
+      end
+      ds_ready = $urandom_range(0, 3) != 0;
+      #1;
+
+      if (ds_valid && ds_ready) begin
+        if (expected.size() == 0) begin
+          $display("tb_filter: %s: record op %0d root %0d with none expected", name, ds_op, ds_root);
+          errors++;
+        end else begin
+          if (ds_op != expected[0].op || ds_tag != expected[0].tag || ds_root != expected[0].root ||
+              (ds_op inside {OP_CLUSTER, OP_MIP} && ds_charge != expected[0].charge)) begin
+            if (errors < 5)
+              $display("tb_filter: %s: record op %0d tag %0d root %0d charge %0d, expected op %0d tag %0d root %0d charge %0d",
+                       name, ds_op, ds_tag, ds_root, ds_charge, expected[0].op, expected[0].tag, expected[0].root,
+                       expected[0].charge);
+            errors++;
+          end
+          void'(expected.pop_front());
+          checked++;
+        end
+        idle = 0;
+      end
+
+      if (cq_valid && cq_ready) begin
+        index++;
+        idle = 0;
+        @(posedge clk);
+        #1;
+        cq_valid = 1'b0;
+        gap = $urandom_range(0, 2) == 0 ? $urandom_range(1, 3) : 0;
+      end
+
+      idle++;
+      if (idle > WATCHDOG_CYCLES) begin
+        $display("tb_filter: %s: no progress for %0d cycles, entry %0d of %0d, %0d records owed", name, idle,
+                 index, entries.size(), expected.size());
+        errors++;
+        break;
+      end
+    end
+    $display("tb_filter: %s: %0d entries, %0d records checked, %0d errors so far", name, entries.size(), checked,
+             errors);
+    entries.delete();
+    expected.delete();
+  endtask
+
+  initial begin
+    // check the cut values one after the other
+    repeat (3) @(posedge clk);
+    rst_n = 1'b1;
+    cut_event(12'd4095);
+    cut_event(12'd0);
+    cut_event(12'd1);
+    cut_event(12'd600);
+    cut_event(12'd2048);
+    cut_event(12'($urandom));
+    cut_event(12'd4095);
+    run_entries("limits");
+
+    // reset with a cut in force, then clusters ahead of any start record
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    min_charge = MIN_CHARGE_RESET;
+    charge_limit = CHARGE_LIMIT_RESET;
+    size_limit = SIZE_LIMIT_RESET;
+    cluster(0);
+    cluster(1);
+    cluster(4094);
+    token(CQ_BIST, 64'd0);
+    cut_event(12'd1);
+    run_entries("reset");
+
+    if (cut == 0 || cut == clusters) begin
+      $display("tb_filter: %0d of %0d clusters cut, which tests nothing", cut, clusters);
+      errors++;
+    end
+    $display("tb_filter: %0d clusters, %0d cut, %0d records checked", clusters, cut, checked);
+    if (errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
diff --git a/tests/unit/labeler/labeler_golden.py b/tests/unit/labeler/labeler_golden.py
index c92f45a..a192549 100644
--- a/tests/unit/labeler/labeler_golden.py
+++ b/tests/unit/labeler/labeler_golden.py
@@ -15,6 +15,7 @@ REG_SIZE_LIMIT = 1
 REG_CHARGE_LIMIT = 2
 REG_STATUS_REQUEST = 3
 REG_BIST_START = 4
+REG_MIN_CHARGE = 6
 
 CQ_CLUSTER = 0
 CQ_START = 1
@@ -124,7 +125,7 @@ def check_with_model(pads, live, overflow_pads):
 
 def expected_queue(words, overflows=None):
     """Cluster queue entries for a word stream, as (kind, tag, root, data)."""
-    registers = {REG_THRESHOLD: 1, REG_SIZE_LIMIT: 32, REG_CHARGE_LIMIT: 4095}
+    registers = {REG_THRESHOLD: 1, REG_SIZE_LIMIT: 32, REG_CHARGE_LIMIT: 4095, REG_MIN_CHARGE: 0}
     tag = 15
     in_event = False
     threshold = 0
@@ -159,7 +160,8 @@ def expected_queue(words, overflows=None):
             tag = (tag + 1) % 16
             threshold = registers[REG_THRESHOLD]
             pads = []
-            start = (registers[REG_CHARGE_LIMIT] << 15) | (registers[REG_SIZE_LIMIT] << 7) | ((word >> 24) & 0x7F)
+            start = ((registers[REG_MIN_CHARGE] << 27) | (registers[REG_CHARGE_LIMIT] << 15)
+                     | (registers[REG_SIZE_LIMIT] << 7) | ((word >> 24) & 0x7F))
             out.append((CQ_START, tag, 0, start))
         if data >= threshold:
             pads.append((address // COLS, address % COLS, data))
@@ -303,6 +305,7 @@ def case_back_to_back():
     s.event([(1, 1, 5), (1, 2, 6)])
     s.config(REG_SIZE_LIMIT, 7)
     s.config(REG_CHARGE_LIMIT, 300)
+    s.config(REG_MIN_CHARGE, 0xA5A)
     s.event([(7, 7, 31)])
     words = [hit(9, 9, 50, False, s.trigger), config(REG_STATUS_REQUEST), config(REG_THRESHOLD, 1),
              hit(9, 10, 60, False, s.trigger), hit(10, 10, 20, True, s.trigger)]
diff --git a/tests/unit/labeler/tb_labeler.sv b/tests/unit/labeler/tb_labeler.sv
index f9937e8..7cc01f0 100644
--- a/tests/unit/labeler/tb_labeler.sv
+++ b/tests/unit/labeler/tb_labeler.sv
@@ -16,6 +16,7 @@ module tb_labeler;
   logic [11:0]   cfg_threshold;
   logic [7:0]    cfg_size_limit;
   logic [11:0]   cfg_charge_limit;
+  logic [11:0]   cfg_min_charge;
   logic          err_labels_set;
   logic          err_maxima_set;
   logic          lab_idle;
@@ -77,6 +78,7 @@ module tb_labeler;
     .cfg_threshold(cfg_threshold),
     .cfg_size_limit(cfg_size_limit),
     .cfg_charge_limit(cfg_charge_limit),
+    .cfg_min_charge(cfg_min_charge),
     .err_labels_set(err_labels_set),
     .err_maxima_set(err_maxima_set),
     .lab_idle(lab_idle),
@@ -193,11 +195,13 @@ module tb_labeler;
       cfg_threshold <= 12'd1;
       cfg_size_limit <= 8'd32;
       cfg_charge_limit <= 12'd4095;
+      cfg_min_charge <= 12'd0;
     end else if (cfg_we) begin
       case (cfg_reg)
         8'd0: cfg_threshold <= cfg_data;
         8'd1: cfg_size_limit <= cfg_data[7:0];
         8'd2: cfg_charge_limit <= cfg_data;
+        8'd6: cfg_min_charge <= cfg_data;
         default: ;
       endcase
     end
