diff --git a/design.json b/design.json
index df38b27..483b231 100644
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
@@ -63,17 +64,17 @@
       "+test=frame",
       "+test=engine",
       "+test=daq",
-      "+test=overflow",
-      "+test=config",
+      "+test=overflow +cases=build/eco/src/tests/cases",
+      "+test=config +cases=build/eco/src/tests/cases",
       "+test=order",
-      "+test=bist +sram_stuck=u_out_fifo +sram_stuck_run=5",
-      "+test=reset",
+      "+test=bist +cases=build/eco/src/tests/cases +sram_stuck=u_out_fifo +sram_stuck_run=5",
+      "+test=reset +cases=build/eco/src/tests/cases",
       "+test=burst",
       "+test=engine +ready=hold"
     ]
   },
-  "spec": "doc/spec.rst",
-  "model": "model/pamir_clu_model.py",
+  "spec": "build/eco/src/doc/spec.rst",
+  "model": "build/eco/src/model/pamir_clu_model.py",
   "macros": [
     "RM_IHPSG13_1P_512x32_c2_bm_bist",
     "RM_IHPSG13_1P_256x64_c2_bm_bist",
diff --git a/doc/interface.rst b/doc/interface.rst
index 38bc759..5da9b6c 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -284,8 +284,11 @@ One word.
      - field
    * - 31:28
      - type, ``0010``
-   * - 27:22
+   * - 27:23
      - 0
+   * - 22
+     - ``err_lanes``, sticky: a split cluster had more maxima than
+       ``SEED_LANES``
    * - 21:16
      - the ``status`` bits when the record is formed, with ``idle`` read as 0;
        ``err_dropped`` is the value that the core has seen, which can lag the
@@ -304,6 +307,24 @@ A status record answers each ``STATUS_REQUEST`` and closes each BIST run. It
 follows the record of the last event that started before the request, and
 comes before the record of any later event.
 
+``err_lanes`` is set when the split engine takes a cluster that it splits
+(kind ``01``) with more maxima than ``SEED_LANES`` (3). Such a cluster gives
+only ``SEED_LANES`` photons, so the charge of its other maxima is shared
+among them. A minimum-ionizing or cut cluster never sets the flag, whatever
+its count of maxima, and neither does a cluster with one maximum. It is
+cleared by reset
+and by ``ERROR_CLEAR``, and a set in the same cycle as a clear wins. BIST
+leaves it as it is. It has no status pin.
+
+The engine takes a cluster some time after the cluster's last hit, up to its
+whole backlog later. Unless an ``ERROR_CLEAR`` comes between them, a status
+record carries every such cluster of the events whose records come before
+it, and it may carry clusters of later events.
+An ``ERROR_CLEAR`` written while ``idle`` is high clears the flag exactly.
+One written while clusters of earlier events still wait for the engine can
+be followed by their sets, so the order of the clear and those sets is free,
+and the next status record may show the flag for them.
+
 Status pins
 -----------
 
@@ -366,6 +387,9 @@ Where requests meet
      - applies from the next event; the event in progress keeps its values
    * - ``STATUS_REQUEST`` while an event is in flight
      - the status record follows that event's record
+   * - ``ERROR_CLEAR`` while clusters wait for the split engine
+     - those clusters can set ``err_lanes`` again after the clear; a clear
+       written while ``idle`` is high is exact
    * - ``BIST_START`` with traffic behind it
      - a ``BIST_START`` inside an event ends that event as ``fe_eoe`` would;
        every record before the word is sent, later words are dropped and
diff --git a/doc/spec.rst b/doc/spec.rst
index 3749441..00ba592 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -13,8 +13,9 @@ synthesis, clocked by ``clk_core`` (117.5 MHz) and ``clk_fe`` (50 MHz).
 What is seen at the pins is in the Pamir-CLU interface document. This document
 describes the function that you check against, the units that build it, and
 the clocking, reset, modes, floorplan, power grid and DFT. It describes
-release 3.0, which has the function of release 2.1, charge cut
-(``MIN_CHARGE``) included, and is built from its RTL. Where release 2.0
+release 3.1, which is release 3.0 with the lane-limit flag ``err_lanes``
+added to the status record. Release 3.0 has the function of release 2.1,
+charge cut (``MIN_CHARGE``) included, and is built from its RTL. Where release 2.0
 behaves differently, the text says so.
 
 Data flow
@@ -378,6 +379,17 @@ followed by the weight-to-accumulate latency and the divide).
 Tokens leave the engine in queue order, once every earlier cluster has given
 its records.
 
+The lane-limit flag is set where the engine takes a cluster into a free
+context. In that cycle ``clu_split`` raises ``err_lanes_set`` when the
+cluster's count of maxima is greater than ``SEED_LANES``. Only clusters
+with one or more maxima that are neither cut nor minimum-ionizing reach a
+context, so the count alone tells a split cluster that loses maxima.
+``clu_config`` keeps the sticky ``err_lanes`` beside ``err_labels`` and
+``err_maxima``, and ``clu_out_fmt`` writes it as bit 22 of each status word.
+It does not cross to ``clk_fe``. Because a status token passes the engine
+only once the engine is empty, every cluster before the token has set the
+flag when its record is formed.
+
 Output
 ~~~~~~
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index d497288..08bc996 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -908,6 +908,100 @@ def case_cut(rng, args):
     return stim
 
 
+def peak_row(row, left, peaks, low=5):
+    """Maxima two columns apart along one row, a low pad between each pair."""
+    pads = {}
+    for k, q in enumerate(peaks):
+        pads[(row, left + 2 * k)] = q
+        if k:
+            pads[(row, left + 2 * k - 1)] = low
+    return pads
+
+
+def maxima_square(top, left, side=4, peak=200, low=10):
+    """A square of (2 side - 1) pads a side with a maximum on every even row and column."""
+    return {(top + r, left + c): (peak + r + c if r % 2 == 0 and c % 2 == 0 else low)
+            for r in range(2 * side - 1) for c in range(2 * side - 1)}
+
+
+def check_lanes(stim, expected_clusters, expected_flags):
+    """Count each event's clusters over the lanes and each status record's bit 22."""
+    chip = m.Chip()
+    chip.run(stim.lines)
+    clusters = [sum(c.kind == m.KIND_SPLIT and c.maxima > chip.seed_lanes for c in e.result.clusters)
+                for e in chip.events]
+    flags = []
+    first = True
+    for word in chip.records:
+        if first and word >> 28 == m.WORD_STATUS and word != m.EXP_RESET:
+            flags.append((word >> 22) & 1)
+        first = word in (m.EXP_RESET, m.EXP_SKIP) or bool(word & m.LAST_BIT)
+    if clusters != expected_clusters or flags != expected_flags:
+        raise RuntimeError(f"clusters over the lanes by event {clusters}, built for {expected_clusters}; "
+                           f"status flags {flags}, built for {expected_flags}")
+
+
+def case_lanes(rng, args):
+    stim = Stimulus()
+    stim.write(m.REG_STATUS_REQUEST)
+
+    # Leave the flag clear for three maxima, for minimum-ionizing clusters
+    # with 9 and 16 maxima and for a cut cluster with six
+    stim.event(merged(peak_row(2, 10, (300, 280, 260)), peak_row(6, 10, (90, 85, 80, 75, 70, 65, 60, 55, 50)),
+                      maxima_square(12, 40), {(30, 30): 400}))
+    stim.write(m.REG_STATUS_REQUEST)
+    stim.write(m.REG_MIN_CHARGE, 600)
+    stim.event(merged(peak_row(4, 20, (60, 55, 50, 45, 40, 35)), single(rng, 5)))
+    stim.write(m.REG_MIN_CHARGE, 0)
+    stim.write(m.REG_STATUS_REQUEST)
+
+    # Set it with four maxima, ask within the event, and clear it with the chip idle
+    first = merged(peak_row(40, 10, (300, 280, 260, 240)), singles(rng, 60, last_row=30))
+    written = sum(1 for a in as_addresses(first) if a < m.address(35, 0))
+    stim.event(first, cut=written)
+    stim.write(m.REG_STATUS_REQUEST)
+    stim.lines.extend(tail_of(first, written))
+    stim.idle(RESET_DRAIN_LINES)
+    stim.write(m.REG_ERROR_CLEAR)
+    stim.write(m.REG_STATUS_REQUEST)
+
+    # Set it with eight four-maximum clusters in the last rows, then with eight
+    # and sixteen maxima at a raised size limit, each asked right after its event
+    fours = [peak_row(0, 0, (300, 290, 280, 270)) for _ in range(8)]
+    stim.event(merged(singles(rng, 80, last_row=35), pack(rng, fours, 3, 40)))
+    stim.write(m.REG_STATUS_REQUEST)
+    stim.idle(RESET_DRAIN_LINES)
+    stim.write(m.REG_ERROR_CLEAR)
+    stim.write(m.REG_SIZE_LIMIT, 64)
+    stim.event(merged(peak_row(20, 5, (300, 290, 280, 270, 260, 250, 240, 230)), maxima_square(30, 50)))
+    stim.write(m.REG_SIZE_LIMIT, 32)
+    stim.write(m.REG_STATUS_REQUEST)
+    stim.idle(RESET_DRAIN_LINES)
+    stim.write(m.REG_ERROR_CLEAR)
+    stim.write(m.REG_STATUS_REQUEST)
+
+    # BIST leaves the flag as it is, in its own record and after it
+    stim.event(merged(peak_row(10, 30, (400, 380, 360, 340, 320)), single(rng, 4)))
+    stim.idle(RESET_DRAIN_LINES)
+    stim.bist()
+    stim.write(m.REG_STATUS_REQUEST)
+    stim.idle(RESET_DRAIN_LINES)
+    stim.write(m.REG_ERROR_CLEAR)
+    stim.write(m.REG_STATUS_REQUEST)
+
+    # Reset clears it
+    stim.event(merged(peak_row(44, 50, (200, 190, 180, 170)), single(rng, 3)))
+    stim.write(m.REG_STATUS_REQUEST)
+    stim.idle(RESET_DRAIN_LINES)
+    stim.reset(8)
+    stim.write(m.REG_STATUS_REQUEST)
+    stim.event(peak_row(44, 50, (200, 190, 180)))
+    stim.write(m.REG_STATUS_REQUEST)
+
+    check_lanes(stim, [0, 0, 1, 8, 2, 1, 1, 0], [0, 0, 0, 1, 0, 1, 1, 0, 1, 1, 0, 1, 0, 0])
+    return stim
+
+
 def case_workload_cut(rng, args):
     # Take the workload's own draw, so that only the cut differs
     stim = Stimulus()
@@ -931,12 +1025,13 @@ CASE_MAKERS = {
     "burst": case_burst,
     "cut": case_cut,
     "workload_cut": case_workload_cut,
+    "lanes": case_lanes,
 }
 
 # The testbench takes the file name of a case from +test and knows only its own
 # tests, so these cases go into a folder of their own, named as the test whose
 # DAQ pacing they take.
-BENCH_TESTS = {"cut": "config", "workload_cut": "workload"}
+BENCH_TESTS = {"cut": "config", "workload_cut": "workload", "lanes": "config"}
 
 
 # Output
diff --git a/model/pamir_clu_model.py b/model/pamir_clu_model.py
index 66c9089..ce92701 100644
--- a/model/pamir_clu_model.py
+++ b/model/pamir_clu_model.py
@@ -354,7 +354,7 @@ def event_record(trigger, number, photons):
 
 
 def status_record(bits, count):
-    return [(WORD_STATUS << 28) | ((bits & 0x3F) << 16) | LAST_BIT | (count & 0xFFF)]
+    return [(WORD_STATUS << 28) | ((bits & 0x7F) << 16) | LAST_BIT | (count & 0xFFF)]
 
 
 # Chip
@@ -387,6 +387,7 @@ class Chip:
         self.err_labels = False
         self.err_maxima = False
         self.err_dropped = False
+        self.err_lanes = False
         self.bist_done = False
         self.bist_fail = False
         self.open_event = None
@@ -399,7 +400,7 @@ class Chip:
     def status_bits(self):
         return (int(self.bist_done) | int(self.bist_fail) << 1
                 | int(self.err_labels) << 2 | int(self.err_maxima) << 3
-                | int(self.err_dropped) << 4)
+                | int(self.err_dropped) << 4 | int(self.err_lanes) << 6)
 
     def emit_status(self):
         self.records.extend(status_record(self.status_bits(), self.event_number))
@@ -430,6 +431,12 @@ class Chip:
         if any(position[a] >= last_clear for a in labeling.entry_overflow_at):
             self.err_maxima = True
 
+        # Set err_lanes at the end of the event. The chip sets it where the
+        # engine takes the cluster, so a clear written before the engine has
+        # taken the event's clusters may come before their sets there.
+        if any(c.kind == KIND_SPLIT and c.maxima > self.seed_lanes for c in event.result.clusters):
+            self.err_lanes = True
+
         if event.defined:
             self.records.extend(event_record(event.trigger, event.number,
                                              event.result.words))
@@ -469,6 +476,7 @@ class Chip:
             self.err_labels = False
             self.err_maxima = False
             self.err_dropped = False
+            self.err_lanes = False
 
     def close_bist_run(self):
         # The status record that closes a BIST run is formed after the march,
diff --git a/model/test_model.py b/model/test_model.py
index 146a533..99e0e47 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -347,6 +347,46 @@ def test_chip():
     check("cut from the next event", hex_words(chip.records), expected)
 
 
+def test_lanes_flag():
+    print("lane-limit flag")
+    # Bit 22 of the status record, with SEED_LANES 3: four maxima along row 10
+    # set it, three do not, nor do the same four in a minimum-ionizing or a cut
+    # cluster. ERROR_CLEAR and reset clear it, and BIST leaves it.
+    def row(peaks, eoe=True):
+        hits = []
+        for k, q in enumerate(peaks):
+            if k:
+                hits.append(stim_hit(10, 2 * k - 1, 5))
+            hits.append(stim_hit(10, 2 * k, q))
+        hits[-1] |= m.STIM_EOE if eoe else 0
+        return hits
+
+    def flags(lines, seed_lanes=3):
+        chip = m.run_stimulus(lines, seed_lanes=seed_lanes)
+        found = []
+        first = True
+        for word in chip.records:
+            if first and word != m.EXP_RESET and word >> 28 == m.WORD_STATUS:
+                found.append((word >> 22) & 1)
+            first = word in (m.EXP_RESET, m.EXP_SKIP) or bool(word & m.LAST_BIT)
+        return found
+
+    status = stim_write(m.REG_STATUS_REQUEST)
+    check("four maxima set it", flags(row((90, 80, 70, 60)) + [status]), [1])
+    check("three maxima leave it", flags(row((90, 80, 70)) + [status]), [0])
+    check("minimum-ionizing leaves it",
+          flags([stim_write(m.REG_SIZE_LIMIT, 6)] + row((90, 80, 70, 60)) + [status]), [0])
+    check("cut leaves it", flags([stim_write(m.REG_MIN_CHARGE, 400)] + row((90, 80, 70, 60)) + [status]), [0])
+    check("status asked within the event carries it",
+          flags(row((90, 80, 70, 60))[:3] + [status] + row((90, 80, 70, 60))[3:]), [1])
+    check("ERROR_CLEAR clears it",
+          flags(row((90, 80, 70, 60)) + [status, stim_write(m.REG_ERROR_CLEAR), status]), [1, 0])
+    check("BIST leaves it",
+          flags(row((90, 80, 70, 60)) + [stim_write(m.REG_BIST_START)] + [0] * 8 + [status]), [1, 1])
+    check("reset clears it", flags(row((90, 80, 70, 60)) + [m.STIM_RESET | 4, status]), [0])
+    check("four lanes take four maxima", flags(row((90, 80, 70, 60)) + [status], seed_lanes=4), [0])
+
+
 # Cross-checks
 
 def flood_clusters(pads):
@@ -466,6 +506,7 @@ def main():
     test_entry_reuse()
     test_merge_order()
     test_chip()
+    test_lanes_flag()
     test_cross()
     test_cases()
     if failures:
diff --git a/rtl/clu_config.sv b/rtl/clu_config.sv
index 4dc9d3a..e73639d 100644
--- a/rtl/clu_config.sv
+++ b/rtl/clu_config.sv
@@ -17,6 +17,7 @@ module clu_config
   // flags
   input  logic        err_labels_set,
   input  logic        err_maxima_set,
+  input  logic        err_lanes_set,
   input  logic        bist_result_we,
   input  logic        bist_result_fail,
   input  logic        err_dropped_fe,
@@ -29,6 +30,7 @@ module clu_config
 
   // err_dropped, err_maxima, err_labels, bist_fail, bist_done
   output logic [4:0]  status_bits,
+  output logic        err_lanes,
 
   // crossing to clk_fe: idle, err_maxima, err_labels, bist_fail, bist_done
   output logic        status_toggle,
@@ -76,6 +78,7 @@ module clu_config
       bist_fail <= 1'b0;
       err_labels <= 1'b0;
       err_maxima <= 1'b0;
+      err_lanes <= 1'b0;
       core_idle <= 1'b0;
     end else begin
       if (bist_result_we) begin
@@ -95,6 +98,11 @@ module clu_config
       end else if (error_clear) begin
         err_maxima <= 1'b0;
       end
+      if (err_lanes_set) begin
+        err_lanes <= 1'b1;
+      end else if (error_clear) begin
+        err_lanes <= 1'b0;
+      end
       core_idle <= lab_idle && eng_idle && fmt_idle && hit_empty;
     end
   end
diff --git a/rtl/clu_out_fmt.sv b/rtl/clu_out_fmt.sv
index 615187a..b88c476 100644
--- a/rtl/clu_out_fmt.sv
+++ b/rtl/clu_out_fmt.sv
@@ -17,6 +17,7 @@ module clu_out_fmt
 
   // err_dropped, err_maxima, err_labels, bist_fail, bist_done
   input  logic [4:0]  status_bits,
+  input  logic        err_lanes,
 
   // output FIFO write side
   output logic        of_wr_en,
@@ -55,7 +56,7 @@ module clu_out_fmt
 
   assign header_word = {WORD_HEADER, 5'b0, header_trigger, 1'b0, 3'b0, header_number};
   assign photon_word = {ph_centroid, 1'b0, ph_kind, ph_charge};
-  assign status_word = {WORD_STATUS, 6'b0, 1'b0, status_bits, 1'b1, 3'b0, events_sent};
+  assign status_word = {WORD_STATUS, 5'b0, err_lanes, 1'b0, status_bits, 1'b1, 3'b0, events_sent};
 
   // choose this cycle's action
   logic owed_now;
diff --git a/rtl/clu_split.sv b/rtl/clu_split.sv
index d2b74c3..b95c87f 100644
--- a/rtl/clu_split.sv
+++ b/rtl/clu_split.sv
@@ -20,6 +20,7 @@ module clu_split
   input  logic [6:0]    ds_trigger,
   input  logic          flt_idle,
   output logic          eng_idle,
+  output logic          err_lanes_set,
   output logic [7:0]    efr_req,
   output logic [71:0]   efr_addr,
   input  logic [7:0]    efr_gnt,
@@ -101,6 +102,9 @@ module clu_split
 
   assign allocate = ds_valid && ds_op == OP_CLUSTER && any_free;
 
+  // flag a split cluster with more maxima than lanes
+  assign err_lanes_set = allocate && ds_maxima > 8'(SEED_LANES);
+
   // store the box of each context
   for (genvar c = 0; c < CONTEXTS; c++) begin : box
     logic       box_write;
diff --git a/rtl/pamir_clu.sv b/rtl/pamir_clu.sv
index 1c025d7..c12399f 100644
--- a/rtl/pamir_clu.sv
+++ b/rtl/pamir_clu.sv
@@ -426,6 +426,7 @@ module pamir_clu (
   logic [15:0] ph_centroid;
   logic [12:0] ph_charge;
   logic [6:0]  ph_trigger;
+  logic        err_lanes_set;
 
   clu_split u_split (
     .clk(clk_core_p2c),
@@ -446,6 +447,7 @@ module pamir_clu (
     .ds_trigger(ds_trigger),
     .flt_idle(flt_idle),
     .eng_idle(eng_idle),
+    .err_lanes_set(err_lanes_set),
     .efr_req(efr_req),
     .efr_addr(efr_addr),
     .efr_gnt(efr_gnt),
@@ -468,6 +470,7 @@ module pamir_clu (
 
   // formatter
   logic [4:0]  status_bits;
+  logic        err_lanes;
   logic        of_wr_en;
   logic [31:0] of_wr_data;
   logic        of_wr_ready;
@@ -490,6 +493,7 @@ module pamir_clu (
     .ph_charge(ph_charge),
     .ph_trigger(ph_trigger),
     .status_bits(status_bits),
+    .err_lanes(err_lanes),
     .of_wr_en(of_wr_en),
     .of_wr_data(of_wr_data),
     .of_wr_ready(of_wr_ready),
@@ -591,6 +595,7 @@ module pamir_clu (
     .cfg_min_charge(cfg_min_charge),
     .err_labels_set(err_labels_set),
     .err_maxima_set(err_maxima_set),
+    .err_lanes_set(err_lanes_set),
     .bist_result_we(bist_result_we),
     .bist_result_fail(bist_result_fail),
     .err_dropped_fe(err_dropped),
@@ -599,6 +604,7 @@ module pamir_clu (
     .fmt_idle(fmt_idle),
     .hit_empty(hit_empty),
     .status_bits(status_bits),
+    .err_lanes(err_lanes),
     .status_toggle(status_toggle),
     .status_data(status_data),
     .status_ack(status_ack)
diff --git a/tests/unit/lanes/free_order.py b/tests/unit/lanes/free_order.py
new file mode 100644
index 0000000..a59df27
--- /dev/null
+++ b/tests/unit/lanes/free_order.py
@@ -0,0 +1,121 @@
+#!/usr/bin/env python3
+"""Lane-limit flag after a clear written right behind an event"""
+
+import argparse
+import os
+import random
+import subprocess
+import sys
+from pathlib import Path
+
+ROOT = Path(__file__).resolve().parents[3]
+sys.path.insert(0, str(ROOT / "model"))
+
+import gen_cases as g  # noqa: E402
+import pamir_clu_model as m  # noqa: E402
+
+SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
+MACROS = ["1P_512x32_c2_bm_bist", "1P_256x64_c2_bm_bist", "1P_256x32_c2_bm_bist", "1P_core_behavioral_bm_bist"]
+BENCH = ROOT / "tb" / "pamir_clu_tb.sv"
+TEST = "reset"
+FLAG = 1 << 22
+
+# Idle lines between the event's last hit and ERROR_CLEAR. With none the
+# engine still holds clusters of the event; with 300 the chip is idle.
+GAPS = (0, 1, 2, 4, 8, 16, 32, 64, 128, 300)
+IDLE_GAP = 300
+
+
+def build(work):
+    sources = [str(ROOT / f) for f in (ROOT / "rtl" / "files.f").read_text().split()]
+    sources += [str(SRAM / f"RM_IHPSG13_{macro}.v") for macro in MACROS]
+    sources += [str(ROOT / "tb" / "sram_2p_512x32_model.sv")]
+    sources += sorted(str(path) for path in (ROOT / "tests" / "models").glob("*.sv"))
+    sources += [str(BENCH)]
+    missing = [s for s in sources if not Path(s).exists()]
+    if missing:
+        sys.exit(f"free_order: missing {' '.join(missing)}")
+    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "-Wno-fatal", "-Wno-lint",
+               "-Wno-style", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--top-module", "pamir_clu_tb",
+               "-Mdir", str(work / "obj"), "-o", "Vpamir_clu_tb"] + sources
+    print("free_order: building the chip bench", flush=True)
+    result = subprocess.run(command, capture_output=True, text=True)
+    if result.returncode != 0:
+        print(result.stdout[-3000:], result.stderr[-3000:])
+        sys.exit("free_order: build failed")
+    return work / "obj" / "Vpamir_clu_tb"
+
+
+def make_case(gap):
+    """Eight four-maximum clusters in the last rows, then the clear and a status request."""
+    rng = random.Random(f"free-order-{gap}")
+    stim = g.Stimulus()
+    fours = [g.peak_row(0, 0, (300, 290, 280, 270)) for _ in range(8)]
+    stim.event(g.merged(g.singles(rng, 80, last_row=35), g.pack(rng, fours, 3, 40)))
+    stim.idle(gap)
+    stim.write(m.REG_ERROR_CLEAR)
+    stim.write(m.REG_STATUS_REQUEST)
+    chip = m.Chip()
+    chip.run(stim.lines)
+    last = chip.records[-1]
+    if last >> 28 != m.WORD_STATUS or last & FLAG:
+        sys.exit(f"free_order: the model's last record {last:08x} is not a status record with the flag clear")
+    return stim, chip
+
+
+def write_case(folder, stim, chip, flag):
+    folder.mkdir(parents=True, exist_ok=True)
+    records = list(chip.records)
+    records[-1] |= FLAG if flag else 0
+    fig = g.figures(stim, chip, chip.seed_lanes)
+    g.write_words(folder / f"{TEST}.stim", stim.lines)
+    g.write_words(folder / f"{TEST}.exp", records)
+    g.write_words(folder / f"{TEST}.fig", fig)
+
+
+def passes(bench, folder):
+    log = folder / "run.log"
+    with open(log, "w") as out:
+        status = subprocess.run([str(bench), f"+test={TEST}", f"+cases={folder}", "+period_ns=8.51"],
+                                stdout=out, stderr=subprocess.STDOUT, timeout=300).returncode
+    lines = [line for line in log.read_text().splitlines() if line.startswith("BENCH")]
+    return status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not any("ERROR" in l for l in lines)
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Run the free-order clear with each value of the flag.")
+    parser.add_argument("--work", type=Path, required=True)
+    args = parser.parse_args()
+    args.work.mkdir(parents=True, exist_ok=True)
+    bench = build(args.work)
+
+    seen = {}
+    failed = False
+    for gap in GAPS:
+        stim, chip = make_case(gap)
+        verdicts = []
+        for flag in (0, 1):
+            folder = args.work / f"gap{gap}_flag{flag}"
+            write_case(folder, stim, chip, flag)
+            verdicts.append(passes(bench, folder))
+        if verdicts.count(True) != 1:
+            print(f"free_order: gap {gap}: FAIL, the records match with flag 0 {verdicts[0]}, flag 1 {verdicts[1]}")
+            failed = True
+            continue
+        flag = verdicts.index(True)
+        seen.setdefault(flag, []).append(gap)
+        print(f"free_order: gap {gap:3d} lines: bit 22 is {flag}, every other bit as the model gives")
+    if IDLE_GAP in seen.get(1, []):
+        print("free_order: FAIL, the flag was set after a clear written with the chip idle")
+        failed = True
+    if not seen.get(1) or not seen.get(0):
+        print(f"free_order: FAIL, only bit 22 = {list(seen)} was seen, not both orders")
+        failed = True
+    if failed:
+        return 1
+    print(f"free_order: the flag follows the clear at gaps {seen[1]} and not at {seen[0]}")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff --git a/tests/unit/lanes/run.sh b/tests/unit/lanes/run.sh
new file mode 100755
index 0000000..63f70d6
--- /dev/null
+++ b/tests/unit/lanes/run.sh
@@ -0,0 +1,72 @@
+#!/bin/sh
+# Lane-limit flag unit test
+set -u
+
+here=$(cd "$(dirname "$0")" && pwd)
+root=$(cd "$here/../../.." && pwd)
+build=${LANES_BUILD:-$root/build/h_lanes}
+threads=2
+mkdir -p "$build"
+
+echo "run.sh: lint of clu_config and clu_split"
+rtl=$root/rtl
+lint() {
+  top=$1
+  shift
+  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $top "$rtl/clu_pkg.sv" "$@" \
+    "$root/tests/models/sg13g2_slgcp_1.sv" > "$build/lint_$top.log" 2>&1 || {
+    cat "$build/lint_$top.log"
+    echo "run.sh: FAIL, lint of $top"
+    exit 1
+  }
+}
+lint clu_config "$rtl/clu_sync.sv" "$rtl/clu_config.sv"
+lint clu_split "$rtl/clu_clock_gate.sv" "$rtl/clu_seed_lane.sv" "$rtl/clu_reciprocal.sv" "$rtl/clu_centroid_div.sv" \
+  "$rtl/clu_split.sv"
+
+# build the flag bench on one copy of the configuration unit
+build() {
+  name=$1
+  config=$2
+  echo "run.sh: build ($name)"
+  if ! verilator --binary --timing -j $threads --top-module tb_flag -Wno-fatal -Wno-lint -Wno-style \
+       --Mdir "$build/$name" -o tb_flag "$root/rtl/clu_pkg.sv" "$root/rtl/clu_sync.sv" "$config" \
+       "$here/tb_flag.sv" > "$build/build_$name.log" 2>&1; then
+    tail -20 "$build/build_$name.log"
+    echo "run.sh: FAIL, build of $name"
+    exit 1
+  fi
+}
+
+# run the flag bench and tell whether it passed
+passes() {
+  log=$build/$1.log
+  timeout 60 "$build/$1/tb_flag" > "$log" 2>&1
+  status=$?
+  grep '^tb_flag' "$log"
+  [ $status -eq 0 ] && [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ]
+}
+
+build good "$root/rtl/clu_config.sv"
+echo "run.sh: simulate (good)"
+passes good || { echo "run.sh: FAIL, flag bench"; exit 1; }
+
+# Let the clear win over a set in a copy; the bench must refuse it.
+sed 's/if (err_lanes_set) begin/if (err_lanes_set \&\& !error_clear) begin/' "$root/rtl/clu_config.sv" \
+  > "$build/clu_config_bad.sv"
+if cmp -s "$root/rtl/clu_config.sv" "$build/clu_config_bad.sv"; then
+  echo "run.sh: FAIL, the flag's set was not found for the bad copy"
+  exit 1
+fi
+build bad "$build/clu_config_bad.sv"
+echo "run.sh: simulate (bad copy)"
+if passes bad; then
+  echo "run.sh: FAIL, the bad copy passed"
+  exit 1
+fi
+echo "run.sh: the bad copy failed as it must"
+
+# Clear at once after an event of eight four-maximum clusters, in the chip
+echo "run.sh: free order of a clear behind an event"
+python3 -B "$here/free_order.py" --work "$build/free_order" || { echo "run.sh: FAIL, free order"; exit 1; }
+echo "run.sh: PASS"
diff --git a/tests/unit/lanes/tb_flag.sv b/tests/unit/lanes/tb_flag.sv
new file mode 100644
index 0000000..1872913
--- /dev/null
+++ b/tests/unit/lanes/tb_flag.sv
@@ -0,0 +1,143 @@
+// Lane-limit flag bench
+`timescale 1ns/1ps
+
+module tb_flag;
+
+  import clu_pkg::*;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+
+  always #4.255 clk = !clk;
+
+  logic        cfg_we = 1'b0;
+  logic [7:0]  cfg_reg = '0;
+  logic [11:0] cfg_data = '0;
+  logic [11:0] cfg_threshold;
+  logic [7:0]  cfg_size_limit;
+  logic [11:0] cfg_charge_limit;
+  logic [11:0] cfg_min_charge;
+  logic        err_labels_set = 1'b0;
+  logic        err_maxima_set = 1'b0;
+  logic        err_lanes_set = 1'b0;
+  logic        bist_result_we = 1'b0;
+  logic        bist_result_fail = 1'b0;
+  logic [4:0]  status_bits;
+  logic        err_lanes;
+  logic        status_toggle;
+  logic [4:0]  status_data;
+
+  clu_config dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .cfg_we(cfg_we),
+    .cfg_reg(cfg_reg),
+    .cfg_data(cfg_data),
+    .cfg_threshold(cfg_threshold),
+    .cfg_size_limit(cfg_size_limit),
+    .cfg_charge_limit(cfg_charge_limit),
+    .cfg_min_charge(cfg_min_charge),
+    .err_labels_set(err_labels_set),
+    .err_maxima_set(err_maxima_set),
+    .err_lanes_set(err_lanes_set),
+    .bist_result_we(bist_result_we),
+    .bist_result_fail(bist_result_fail),
+    .err_dropped_fe(1'b0),
+    .lab_idle(1'b1),
+    .eng_idle(1'b1),
+    .fmt_idle(1'b1),
+    .hit_empty(1'b1),
+    .status_bits(status_bits),
+    .err_lanes(err_lanes),
+    .status_toggle(status_toggle),
+    .status_data(status_data),
+    .status_ack(status_toggle)
+  );
+
+  int errors = 0;
+
+  // drive one cycle of set, clear and BIST result
+  task automatic step(bit set, bit clear, bit bist = 1'b0);
+    @(negedge clk);
+    err_lanes_set = set;
+    cfg_we = clear;
+    cfg_reg = REG_ERROR_CLEAR;
+    bist_result_we = bist;
+    @(negedge clk);
+    err_lanes_set = 1'b0;
+    cfg_we = 1'b0;
+    bist_result_we = 1'b0;
+  endtask
+
+  task automatic expect_flag(bit value, string what);
+    if (err_lanes !== value) begin
+      $display("tb_flag: FAIL %s: err_lanes %b, expected %b", what, err_lanes, value);
+      errors++;
+    end else begin
+      $display("tb_flag: ok %s", what);
+    end
+    if (status_bits[4:1] !== 4'b0 || status_data[3:1] !== 3'b0) begin
+      $display("tb_flag: FAIL %s: status bits %b or crossing %b changed with the flag", what, status_bits,
+               status_data);
+      errors++;
+    end
+  endtask
+
+  initial begin
+    repeat (3) @(posedge clk);
+    #1 rst_n = 1'b1;
+    expect_flag(1'b0, "reset value");
+
+    // set, hold and clear
+    step(1'b1, 1'b0);
+    expect_flag(1'b1, "set");
+    repeat (5) step(1'b0, 1'b0);
+    expect_flag(1'b1, "held");
+    step(1'b0, 1'b1);
+    expect_flag(1'b0, "clear");
+
+    // a set in the same cycle as a clear wins
+    step(1'b1, 1'b1);
+    expect_flag(1'b1, "set with clear in one cycle");
+    step(1'b0, 1'b1);
+    expect_flag(1'b0, "clear after it");
+
+    // BIST leaves it as it is
+    step(1'b1, 1'b0);
+    step(1'b0, 1'b0, 1'b1);
+    expect_flag(1'b1, "BIST result with the flag set");
+    @(negedge clk);
+    cfg_we = 1'b1;
+    cfg_reg = REG_BIST_START;
+    @(negedge clk);
+    cfg_we = 1'b0;
+    expect_flag(1'b1, "BIST_START with the flag set");
+    step(1'b0, 1'b1);
+    step(1'b0, 1'b0, 1'b1);
+    expect_flag(1'b0, "BIST result with the flag clear");
+
+    // a status request leaves it
+    step(1'b1, 1'b0);
+    @(negedge clk);
+    cfg_we = 1'b1;
+    cfg_reg = REG_STATUS_REQUEST;
+    @(negedge clk);
+    cfg_we = 1'b0;
+    expect_flag(1'b1, "STATUS_REQUEST with the flag set");
+
+    // reset clears it
+    @(negedge clk);
+    rst_n = 1'b0;
+    #1;
+    expect_flag(1'b0, "reset");
+    @(negedge clk);
+    rst_n = 1'b1;
+    step(1'b0, 1'b0);
+    expect_flag(1'b0, "after reset");
+
+    if (errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL %0d errors", errors);
+    $finish;
+  end
+
+endmodule
