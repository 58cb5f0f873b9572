// Engine and frame bank idle probe

`timescale 1ns/1ps

package peak_probe_pkg;

  // Write the two window flags with nonblocking assignments only. Both probes sample them on the same
  // clk_core edge, and either probe may run first at that edge.
  bit          engine_started;
  int unsigned label_requests;

  longint unsigned first_cluster_cycle;
  longint unsigned last_label_cycle;

  typedef struct {
    longint unsigned first;
    longint unsigned last;
    realtime         start_ns;
  } idle_run_t;

  // clip a run to the window end
  function automatic idle_run_t clipped(idle_run_t run);
    clipped = run;
    if (clipped.last > last_label_cycle) clipped.last = last_label_cycle;
  endfunction

  function automatic string run_text(idle_run_t run);
    return $sformatf("cycles %0d..%0d (%0d cycles, from %0.1f ns)", run.first, run.last,
                     run.last - run.first + 1, run.start_ns);
  endfunction

endpackage

module peak_engine_probe
  import peak_probe_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic allocate,
  input logic engine_empty,
  input logic pipe_enable
);

  longint unsigned cycle;
  longint unsigned whole_cycles;
  longint unsigned idle_whole;
  longint unsigned lanes_whole;
  longint unsigned idle_window;
  longint unsigned lanes_window;
  longint unsigned idle_closed;
  longint unsigned lanes_closed;
  int unsigned     marks_seen;
  bit              in_run;
  idle_run_t       run;
  idle_run_t       runs [$];

  // The engine is idle while engine_empty is high, with no cluster in a context, the finish queue or the photon queue.
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;

      // close the window up to the last labeler request
      if (label_requests != marks_seen) begin
        marks_seen = label_requests;
        idle_closed = idle_window;
        lanes_closed = lanes_window;
      end

      // count the whole run
      whole_cycles++;
      if (engine_empty) idle_whole++;
      if (!pipe_enable) lanes_whole++;

      // count from the first cluster on
      if (engine_started) begin
        if (engine_empty) idle_window++;
        if (!pipe_enable) lanes_window++;
        if (engine_empty && !in_run) begin
          in_run = 1'b1;
          run.first = cycle;
          run.start_ns = $realtime;
        end
        if (!engine_empty && in_run) begin
          in_run = 1'b0;
          run.last = cycle - 1;
          runs.push_back(run);
        end
      end

      // open the window at the first cluster
      if (allocate && !engine_started) begin
        engine_started <= 1'b1;
        first_cluster_cycle = cycle;
      end
    end
  end

  final begin
    if (in_run) begin
      run.last = cycle;
      runs.push_back(run);
    end
    $display("PROBE engine_idle_window %0d", idle_closed);
    $display("PROBE engine_idle_whole %0d", idle_whole);
    $display("PROBE lanes_idle_window %0d", lanes_closed);
    $display("PROBE lanes_idle_whole %0d", lanes_whole);
    foreach (runs[i]) begin
      if (runs[i].first <= last_label_cycle)
        $display("probe: engine idle in the window, %s", run_text(clipped(runs[i])));
    end
  end

endmodule

module peak_frame_probe
  import peak_probe_pkg::*;
#(
  parameter int BANKS = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic [BANKS-1:0] lfr_req,
  input logic [BANKS-1:0] efr_req,
  input logic [BANKS-1:0] take_scrubber,
  input logic [BANKS-1:0] scrub_waiting,
  input logic [BANKS-1:0] scrub_resting,
  input logic             clear_issue,
  input logic [3:0]       cur_tag
);

  localparam int RUN_BINS = 5;
  localparam int BIN_LOW [RUN_BINS] = '{1, 2, 3, 4, 8};
  localparam string BIN_NAME [RUN_BINS] = '{"1", "2", "3", "4-7", "8+"};

  longint unsigned cycle;
  longint unsigned whole_cycles;
  longint unsigned window_cycles;
  longint unsigned closed_cycles;
  longint unsigned clear_whole;
  longint unsigned idle_whole [BANKS];
  longint unsigned scrub_whole [BANKS];
  longint unsigned idle_window [BANKS];
  longint unsigned scrub_window [BANKS];
  longint unsigned idle_closed [BANKS];
  longint unsigned scrub_closed [BANKS];
  longint unsigned waiting_window [BANKS];
  longint unsigned resting_window [BANKS];
  longint unsigned waiting_closed [BANKS];
  longint unsigned resting_closed [BANKS];
  logic [3:0]      last_tag;
  int unsigned     marks_seen;
  bit              in_run [BANKS];
  idle_run_t       run [BANKS];
  idle_run_t       runs [BANKS][$];
  logic            bank_idle [BANKS];

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;

      // close the window up to the last labeler request
      if (label_requests != marks_seen) begin
        marks_seen = label_requests;
        closed_cycles = window_cycles;
        idle_closed = idle_window;
        scrub_closed = scrub_window;
        waiting_closed = waiting_window;
        resting_closed = resting_window;
      end

      // log every event start
      if (cycle > 1 && cur_tag != last_tag)
        $display("probe: event start, tag %0d at cycle %0d (%0.1f ns)", cur_tag, cycle, $realtime);
      last_tag = cur_tag;

      // A bank is idle with no client request and no clear write. The scrubber counts only when it
      // is granted, because its request stays high through a clear and a BIST hold.
      for (int b = 0; b < BANKS; b++) begin
        bank_idle[b] = !(lfr_req[b] || efr_req[b] || take_scrubber[b] || clear_issue);
      end

      // count the whole run
      whole_cycles++;
      if (clear_issue) clear_whole++;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_idle[b]) idle_whole[b]++;
        if (take_scrubber[b]) scrub_whole[b]++;
      end

      // count from the first cluster on
      if (engine_started) begin
        window_cycles++;
        for (int b = 0; b < BANKS; b++) begin
          if (bank_idle[b]) idle_window[b]++;
          if (take_scrubber[b]) scrub_window[b]++;
          if (bank_idle[b] && scrub_waiting[b]) waiting_window[b]++;
          if (bank_idle[b] && scrub_resting[b]) resting_window[b]++;
          if (bank_idle[b] && !in_run[b]) begin
            in_run[b] = 1'b1;
            run[b].first = cycle;
            run[b].start_ns = $realtime;
          end
          if (!bank_idle[b] && in_run[b]) begin
            in_run[b] = 1'b0;
            run[b].last = cycle - 1;
            runs[b].push_back(run[b]);
          end
        end
      end

      // mark every labeler request, the last one ends the window
      if (lfr_req != '0) begin
        label_requests <= label_requests + 1;
        last_label_cycle = cycle;
      end
    end
  end

  final begin
    int unsigned     count [RUN_BINS];
    idle_run_t       piece;
    idle_run_t       longest;
    bit              found;
    longint unsigned length;
    string           text;

    for (int b = 0; b < BANKS; b++) begin
      if (in_run[b]) begin
        run[b].last = cycle;
        runs[b].push_back(run[b]);
      end
    end

    $display("PROBE window_first_cycle %0d", first_cluster_cycle + 1);
    $display("PROBE window_last_cycle %0d", last_label_cycle);
    $display("PROBE window_cycles %0d", closed_cycles);
    $display("PROBE whole_cycles %0d", whole_cycles);
    $display("PROBE frame_clear_whole %0d", clear_whole);
    for (int b = 0; b < BANKS; b++) begin
      $display("PROBE bank%0d_idle_window %0d", b, idle_closed[b]);
      $display("PROBE bank%0d_idle_whole %0d", b, idle_whole[b]);
      $display("PROBE bank%0d_scrub_window %0d", b, scrub_closed[b]);
      $display("PROBE bank%0d_scrub_whole %0d", b, scrub_whole[b]);
    end

    // summarize each bank's idle runs inside the window
    for (int b = 0; b < BANKS; b++) begin
      count = '{default: 0};
      found = 1'b0;
      foreach (runs[b][i]) begin
        if (runs[b][i].first > last_label_cycle) continue;
        piece = clipped(runs[b][i]);
        length = piece.last - piece.first + 1;
        for (int k = RUN_BINS - 1; k >= 0; k--) begin
          if (length >= longint'(BIN_LOW[k])) begin
            count[k]++;
            break;
          end
        end
        if (!found || length > longest.last - longest.first + 1) longest = piece;
        found = 1'b1;
      end
      text = "";
      for (int k = 0; k < RUN_BINS; k++) begin
        text = {text, $sformatf(" %s:%0d", BIN_NAME[k], count[k])};
      end
      $display("probe: bank %0d idle runs in the window by length%s, longest %s", b, text,
               found ? run_text(longest) : "none");
      $display("probe: bank %0d idle cycles in the window, %0d with the scrubber waiting on its read, %0d resting",
               b, waiting_closed[b], resting_closed[b]);
    end
  end

endmodule

bind clu_split peak_engine_probe u_peak_engine_probe (
  .clk(clk),
  .rst_n(rst_n),
  .allocate(allocate),
  .engine_empty(engine_empty),
  .pipe_enable(pipe_enable)
);

bind clu_frame peak_frame_probe u_peak_frame_probe (
  .clk(clk),
  .rst_n(rst_n),
  .lfr_req(lfr_req),
  .efr_req(efr_req),
  .take_scrubber({u_frame_bank[7].take_scrubber, u_frame_bank[6].take_scrubber, u_frame_bank[5].take_scrubber,
                  u_frame_bank[4].take_scrubber, u_frame_bank[3].take_scrubber, u_frame_bank[2].take_scrubber,
                  u_frame_bank[1].take_scrubber, u_frame_bank[0].take_scrubber}),
  .scrub_waiting({u_frame_bank[7].scrub_state == SCRUB_WAIT, u_frame_bank[6].scrub_state == SCRUB_WAIT,
                  u_frame_bank[5].scrub_state == SCRUB_WAIT, u_frame_bank[4].scrub_state == SCRUB_WAIT,
                  u_frame_bank[3].scrub_state == SCRUB_WAIT, u_frame_bank[2].scrub_state == SCRUB_WAIT,
                  u_frame_bank[1].scrub_state == SCRUB_WAIT, u_frame_bank[0].scrub_state == SCRUB_WAIT}),
  .scrub_resting({u_frame_bank[7].scrub_rest, u_frame_bank[6].scrub_rest, u_frame_bank[5].scrub_rest,
                  u_frame_bank[4].scrub_rest, u_frame_bank[3].scrub_rest, u_frame_bank[2].scrub_rest,
                  u_frame_bank[1].scrub_rest, u_frame_bank[0].scrub_rest}),
  .clear_issue(clear_issue),
  .cur_tag(cur_tag)
);
