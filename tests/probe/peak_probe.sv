// Engine and frame bank idle probe

`timescale 1ns/1ps

package peak_probe_pkg;

  localparam int BANKS = 8;

  // A clk_core cycle runs from one edge to the next, and its state is sampled at the later edge
  typedef struct {
    realtime start_ns;
    realtime end_ns;
  } span_t;

  typedef struct {
    span_t      span;
    logic       idle;
    logic       lanes_idle;
  } engine_cycle_t;

  typedef struct {
    span_t      span;
    logic [7:0] labeler_read;
    logic [7:0] labeler_write;
    logic [7:0] engine_read;
    logic [7:0] scrub_read;
    logic [7:0] scrub_write;
    logic [7:0] scrub_waiting;
    logic [7:0] scrub_resting;
    logic       clear;
  } frame_cycle_t;

  // The window is taken from the bench's own figures. A cycle counts when any part of it lies inside.
  function automatic realtime window_from();
    return pamir_clu_tb.peak_from_ns;
  endfunction

  function automatic realtime window_to();
    return pamir_clu_tb.peak_to_ns;
  endfunction

  function automatic bit window_known();
    return window_from() >= 0.0 && window_to() > window_from();
  endfunction

  function automatic bit in_window(span_t span);
    return window_known() && span.end_ns > window_from() && span.start_ns < window_to();
  endfunction

  function automatic string run_text(span_t first, span_t last, int cycles);
    return $sformatf("%0.1f to %0.1f ns (%0d cycles)", first.start_ns, last.end_ns, cycles);
  endfunction

endpackage

module peak_engine_probe
  import peak_probe_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic engine_empty,
  input logic pipe_enable
);

  realtime       last_edge;
  engine_cycle_t cycles [$];

  // record the engine state of each cycle
  always @(posedge clk) begin
    if (rst_n && last_edge > 0.0) begin
      cycles.push_back('{span: '{last_edge, $realtime}, idle: engine_empty, lanes_idle: !pipe_enable});
    end
    last_edge = $realtime;
  end

  final begin
    longint window_cycles;
    longint idle_window;
    longint idle_whole;
    longint lanes_idle_window;
    longint lanes_idle_whole;
    realtime busy_from;
    bit in_run;
    span_t run_first;
    span_t run_last;
    int run_cycles;
    int runs_shown;

    window_cycles = 0;
    idle_window = 0;
    idle_whole = 0;
    lanes_idle_window = 0;
    lanes_idle_whole = 0;
    busy_from = -1.0;
    in_run = 1'b0;
    runs_shown = 0;
    foreach (cycles[i]) begin
      if (cycles[i].idle) idle_whole++;
      if (cycles[i].lanes_idle) lanes_idle_whole++;
      if (!cycles[i].idle && busy_from < 0.0) busy_from = cycles[i].span.start_ns;
      if (!in_window(cycles[i].span)) continue;
      window_cycles++;
      if (cycles[i].lanes_idle) lanes_idle_window++;

      // list the idle runs inside the window
      if (cycles[i].idle) begin
        idle_window++;
        if (!in_run) begin
          in_run = 1'b1;
          run_first = cycles[i].span;
          run_cycles = 0;
        end
        run_last = cycles[i].span;
        run_cycles++;
      end
      if (in_run && (!cycles[i].idle || i == cycles.size() - 1 || !in_window(cycles[i + 1].span))) begin
        in_run = 1'b0;
        if (runs_shown < 20) $display("probe: engine idle in the window, %s", run_text(run_first, run_last, run_cycles));
        runs_shown++;
      end
    end

    $display("PROBE engine_window_cycles %0d", window_cycles);
    $display("PROBE engine_busy_from_ns %0.1f", busy_from);
    $display("PROBE engine_idle_window %0d", idle_window);
    $display("PROBE engine_idle_whole %0d", idle_whole);
    $display("PROBE lanes_idle_window %0d", lanes_idle_window);
    $display("PROBE lanes_idle_whole %0d", lanes_idle_whole);
  end

endmodule

module peak_frame_probe
  import peak_probe_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic [BANKS-1:0] lfr_req,
  input logic [BANKS-1:0] lfr_we,
  input logic [BANKS-1:0] efr_req,
  input logic [BANKS-1:0] take_scrubber,
  input logic [BANKS-1:0] scrub_writing,
  input logic [BANKS-1:0] scrub_waiting,
  input logic [BANKS-1:0] scrub_resting,
  input logic             clear_issue,
  input logic [3:0]       cur_tag
);

  realtime      last_edge;
  logic [3:0]   last_tag;
  frame_cycle_t cycles [$];

  // Record every access by kind. The engine is granted only where the labeler does not ask, and
  // the scrubber counts only when granted, because its request stays high through a clear.
  always @(posedge clk) begin
    if (rst_n && last_edge > 0.0) begin
      cycles.push_back('{span: '{last_edge, $realtime},
                         labeler_read: lfr_req & ~lfr_we,
                         labeler_write: lfr_req & lfr_we,
                         engine_read: efr_req & ~lfr_req & {BANKS{!clear_issue}},
                         scrub_read: take_scrubber & ~scrub_writing,
                         scrub_write: take_scrubber & scrub_writing,
                         scrub_waiting: scrub_waiting,
                         scrub_resting: scrub_resting,
                         clear: clear_issue});
      if (cur_tag != last_tag)
        $display("probe: event start, tag %0d at %0.1f ns", cur_tag, $realtime);
    end
    last_tag = cur_tag;
    last_edge = $realtime;
  end

  function automatic logic [7:0] accessed(frame_cycle_t cycle);
    return cycle.labeler_read | cycle.labeler_write | cycle.engine_read | cycle.scrub_read | cycle.scrub_write
           | {BANKS{cycle.clear}};
  endfunction

  final begin
    longint window_cycles;
    longint quiet_cycles;
    longint turnaround_cycles;
    realtime rest_ns;
    longint labeler_read [BANKS];
    longint labeler_write [BANKS];
    longint engine_read [BANKS];
    longint scrub_read [BANKS];
    longint scrub_write [BANKS];
    longint idle [BANKS];
    longint waiting [BANKS];
    longint resting [BANKS];
    longint idle_whole [BANKS];
    longint other [BANKS];
    realtime first_ns;
    realtime last_ns;
    int quiet_shown;

    window_cycles = 0;
    quiet_cycles = 0;
    turnaround_cycles = 0;
    rest_ns = -1.0;
    for (int b = 0; b < BANKS; b++) begin
      labeler_read[b] = 0;
      labeler_write[b] = 0;
      engine_read[b] = 0;
      scrub_read[b] = 0;
      scrub_write[b] = 0;
      idle[b] = 0;
      waiting[b] = 0;
      resting[b] = 0;
      idle_whole[b] = 0;
      other[b] = 0;
    end
    first_ns = -1.0;
    last_ns = -1.0;
    quiet_shown = 0;
    foreach (cycles[i]) begin
      logic [7:0] used;
      used = accessed(cycles[i]);
      for (int b = 0; b < BANKS; b++) if (!used[b]) idle_whole[b]++;
      if (window_known() && rest_ns < 0.0 && cycles[i].span.end_ns > window_from() && cycles[i].scrub_resting != '0)
        rest_ns = cycles[i].span.start_ns;
      if (!in_window(cycles[i].span)) continue;
      if (first_ns < 0.0) first_ns = cycles[i].span.start_ns;
      last_ns = cycles[i].span.end_ns;
      window_cycles++;

      // A cycle with every bank idle counts against the window, unless every scrubber is waiting on its
      // own read then. That turnaround is the frozen RTL's, and it is reported per bank below.
      if (used == '0 && cycles[i].scrub_waiting == '1) begin
        turnaround_cycles++;
        $display("probe: every frame bank idle in the scrubber's read turnaround, %0.1f to %0.1f ns",
                 cycles[i].span.start_ns, cycles[i].span.end_ns);
      end else if (used == '0) begin
        quiet_cycles++;
        if (quiet_shown < 20)
          $display("probe: no frame bank accessed, %0.1f to %0.1f ns, scrubbers waiting %b, resting %b",
                   cycles[i].span.start_ns, cycles[i].span.end_ns, cycles[i].scrub_waiting,
                   cycles[i].scrub_resting);
        quiet_shown++;
      end

      // count each bank by access kind
      for (int b = 0; b < BANKS; b++) begin
        labeler_read[b] += cycles[i].labeler_read[b];
        labeler_write[b] += cycles[i].labeler_write[b];
        engine_read[b] += cycles[i].engine_read[b];
        scrub_read[b] += cycles[i].scrub_read[b];
        scrub_write[b] += cycles[i].scrub_write[b];
        if (!used[b]) begin
          idle[b]++;
          waiting[b] += cycles[i].scrub_waiting[b];
          resting[b] += cycles[i].scrub_resting[b];
          other[b] += !cycles[i].scrub_waiting[b];
        end
      end
    end

    $display("PROBE window_from_ns %0.1f", window_from());
    $display("PROBE window_to_ns %0.1f", window_to());
    $display("PROBE window_cycles %0d", window_cycles);
    $display("PROBE window_first_cycle_ns %0.1f", first_ns);
    $display("PROBE window_last_cycle_ns %0.1f", last_ns);
    $display("PROBE whole_cycles %0d", cycles.size());
    $display("PROBE frame_quiet_window %0d", quiet_cycles);
    $display("PROBE frame_turnaround_window %0d", turnaround_cycles);
    $display("PROBE scrub_rest_from_ns %0.1f", rest_ns);
    for (int b = 0; b < BANKS; b++) begin
      $display("PROBE bank%0d_idle_window %0d", b, idle[b]);
      $display("PROBE bank%0d_idle_whole %0d", b, idle_whole[b]);
      $display("PROBE bank%0d_other_idle_window %0d", b, other[b]);
      $display("probe: bank %0d in %0d window cycles: labeler reads %0d, labeler writes %0d, engine reads %0d, scrubber reads %0d, scrubber writes %0d, idle %0d (%0.1f%%, %0d with the scrubber waiting on its read, %0d resting)",
               b, window_cycles, labeler_read[b], labeler_write[b], engine_read[b], scrub_read[b], scrub_write[b],
               idle[b], window_cycles > 0 ? 100.0 * idle[b] / window_cycles : 0.0, waiting[b], resting[b]);
    end
  end

endmodule

bind clu_split peak_engine_probe u_peak_engine_probe (
  .clk(clk),
  .rst_n(rst_n),
  .engine_empty(engine_empty),
  .pipe_enable(pipe_enable)
);

bind clu_frame peak_frame_probe u_peak_frame_probe (
  .clk(clk),
  .rst_n(rst_n),
  .lfr_req(lfr_req),
  .lfr_we(lfr_we),
  .efr_req(efr_req),
  .take_scrubber({u_frame_bank[7].take_scrubber, u_frame_bank[6].take_scrubber, u_frame_bank[5].take_scrubber,
                  u_frame_bank[4].take_scrubber, u_frame_bank[3].take_scrubber, u_frame_bank[2].take_scrubber,
                  u_frame_bank[1].take_scrubber, u_frame_bank[0].take_scrubber}),
  .scrub_writing({u_frame_bank[7].scrub_write, u_frame_bank[6].scrub_write, u_frame_bank[5].scrub_write,
                  u_frame_bank[4].scrub_write, u_frame_bank[3].scrub_write, u_frame_bank[2].scrub_write,
                  u_frame_bank[1].scrub_write, u_frame_bank[0].scrub_write}),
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
