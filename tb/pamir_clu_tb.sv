// Pamir-CLU top-level testbench

`timescale 1ns/1ps

module pamir_clu_tb;

  localparam int STIM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int FIGURE_WORDS = 10;
  localparam int PADS = 3840;
  localparam int COLUMNS = 80;
  localparam int MAX_ERRORS = 10;
  localparam int MAX_RECORD_WORDS = 4096;

  localparam logic [31:0] RESET_MARK = 32'hFFFF_FFFF;
  localparam logic [31:0] SKIP_MARK = 32'hFFFF_0000;

  localparam int REG_THRESHOLD = 0;
  localparam int REG_STATUS_REQUEST = 3;
  localparam int REG_BIST_START = 4;
  localparam int REG_ERROR_CLEAR = 5;

  localparam logic [3:0] TYPE_EVENT = 4'b0001;
  localparam logic [3:0] TYPE_STATUS = 4'b0010;

  localparam real FE_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 3.0;
  localparam real RELEASE_DELAY = 8.5;
  localparam int INITIAL_RESET_CYCLES = 8;
  localparam int DRAIN_CYCLES = 200;
  localparam int BIST_DONE_CYCLES = 16;
  localparam int BIST_BUSY_CYCLES = 4;
  localparam int BIST_STALL_CYCLES = 500;
  localparam int BACKLOG_HITS = 128;
  localparam int IDLE_LAG_CYCLES = 32;
  localparam int IDLE_PIN_LAG_CYCLES = 20;
  localparam real STALL_LIMIT_NS = 1.5e6;
  localparam real BIST_ALLOWANCE_NS = 2.0e6;
  localparam int HOLD_BUSY_CYCLES = 100;
  localparam int HOLD_OPEN_CYCLES = 600;
  localparam int HOLD_LIMIT_CYCLES = 20000;

  // A BIST_START line with bit 29 set expects the run to fail on a macro
  // fault that the run's plusargs switch on. Bit 30 pulses scan_en across
  // one clk_core edge of that run, SCAN_PULSE_EDGE edges after the last one
  // before the clk_fe edge that takes the word. On that edge the hit FIFO's
  // port B takes the first read of the second march group, so with its
  // enable held low it keeps the BIST_START word where 0 is expected.
  // The count was read from an RTL simulation of the bist case. One edge
  // earlier or later the pulse hits a write, which fails the run whether or
  // not the enables are held low, so check it again after changing the case.
  localparam int STIM_FAULT_BIT = 29;
  localparam int STIM_SCAN_BIT = 30;
  localparam int SCAN_PULSE_EDGE = 5660;

  // Triggers that the bench adds after each release of rst_n, by clk_fe edge.
  // Only the one on the fourth edge is counted, so every expected trigger
  // number moves up by one.
  localparam logic [4:1] RELEASE_TRIGGERS = 4'b1011;
  localparam logic [6:0] RELEASE_TRIGGERS_COUNTED = 7'd1;

  // A reset line or BIST_START with bit 28 set floods the front end while
  // busy holds it: one one-hit event on every clk_fe edge, from the third
  // edge after rst_n rises or FLOOD_BIST_CYCLES edges after the BIST_START.
  // The next word line goes out at the first edge that samples busy low, so
  // it must be the first word taken. Each flood word carries its own number
  // as its charge, so a flood word that gets through names its edge.
  localparam int STIM_FLOOD_BIT = 28;
  localparam int FLOOD_RESET_EDGE = 3;
  localparam int FLOOD_BIST_CYCLES = 5700;
  localparam logic [11:0] FLOOD_PAD = 12'(PADS - 1);
  localparam int FLOOD_BUS = -2;

  typedef enum int {ITEM_RECORD, ITEM_SKIP, ITEM_RESET} item_kind_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BACKLOG, READY_BIST, READY_HOLD} ready_mode_t;

  // Pins
  logic [23:0] fe_data;
  logic fe_valid;
  logic fe_eoe;
  logic clk_fe;
  logic trigger;
  logic rst_n;
  wire busy;
  wire [15:0] daq_data;
  wire daq_valid;
  wire daq_last;
  logic daq_ready;
  logic clk_core;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  wire [5:0] status;

  pamir_clu dut (
    .fe_data(fe_data),
    .fe_valid(fe_valid),
    .fe_eoe(fe_eoe),
    .clk_fe(clk_fe),
    .trigger(trigger),
    .rst_n(rst_n),
    .busy(busy),
    .daq_data(daq_data),
    .daq_valid(daq_valid),
    .daq_last(daq_last),
    .daq_ready(daq_ready),
    .clk_core(clk_core),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .status(status)
  );

  wire bist_done = status[0];
  wire bist_fail = status[1];
  wire err_labels = status[2];
  wire err_maxima = status[3];
  wire err_dropped = status[4];
  wire idle = status[5];

  // Clocks
  real core_period;
  logic sample_clk;

  initial begin
    clk_fe = 1'b0;
    forever #(FE_PERIOD / 2.0) clk_fe = ~clk_fe;
  end

  // Sample the pins 1 ns ahead of each clk_fe edge. Every pin is settled
  // then, and no bench or netlist update can race the sampling.
  initial begin
    sample_clk = 1'b0;
    #(FE_PERIOD / 2.0 - 1.0);
    forever begin
      sample_clk = 1'b1;
      #(FE_PERIOD / 2.0);
      sample_clk = 1'b0;
      #(FE_PERIOD / 2.0);
    end
  end

  initial begin
    core_period = 8.51;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    #1.37;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // Case data
  string test_name;
  string case_dir;
  logic [31:0] stim [STIM_DEPTH];
  logic [31:0] expect_words [EXPECT_DEPTH];
  logic [31:0] figures [FIGURE_WORDS];
  int stim_lines;
  int expect_count;

  item_kind_t item_kind [EXPECT_DEPTH];
  int item_start [EXPECT_DEPTH];
  int item_length [EXPECT_DEPTH];
  int item_count;
  int record_items;
  int reset_items;

  // Stimulus analysis
  logic [1:0] line_overflow [STIM_DEPTH];
  int first_hit_line;
  int last_hit_line;
  int event_count;
  int smallest_event;
  int backlog_line;
  int bist_lines [$];
  int reset_lines;
  bit expect_labels;
  bit expect_maxima;
  int pad_event [PADS];
  logic [11:0] pad_charge [PADS];
  bit pad_entry [PADS];

  // Run control
  ready_mode_t ready_mode;
  int seed;
  logic [31:0] random_state;
  real time_limit_ns;
  real last_progress_ns;
  bit checks_on;
  bit finishing;
  int drain_left;
  int error_count;
  string first_error;
  bit run_ended;
  longint cycle;

  // Front end
  int line_index;
  int bus_line;
  bit holding;
  int reset_left;
  bit stim_done;
  int resets_done;
  int words_taken;
  bit in_window;
  int window_cycles;
  int busy_cycles;
  int busy_rises;
  int valid_cycles;
  int hits_taken;
  real backlog_release_ns;
  longint bist_stall_until;
  int bist_windows_opened;
  int release_edge;
  int hold_open_left;
  int hold_low_cycles;
  int hold_busy_run;
  int holds_ended_by_busy;

  // Flood
  bit flood_armed;
  bit flood_bist;
  longint flood_from;
  int flood_words;
  int flood_line;

  // Scan pulse
  longint core_edges;
  longint scan_edge;
  bit scan_scrambled;

  // DAQ sink
  bit have_upper;
  logic [15:0] upper_beat;
  logic [31:0] record_words [$];
  int expect_position;
  int records_received;
  int records_checked;
  int records_cut;
  int segment_checked [$];
  int beats_taken;

  // Status monitor
  logic [5:0] last_status;
  bit last_status_busy;
  bit last_rst_n;
  bit reset_check_pending;
  int bists_since_reset;
  int bists_at_done_rise;
  int bist_state;
  int bist_wait;
  bit bist_cleared_seen;
  bit bist_expect_fail;
  int bist_runs_checked;
  int clears_taken;
  int clears_at_fall [5];
  bit labels_overflow_taken;
  bit maxima_overflow_taken;
  bit drop_taken;
  bit expect_dropped;
  bit idle_low_seen;
  bit event_open;
  int event_open_cycles;
  int records_owed;
  int owed_cycles;
  bit owed_idle_reported;

  // Peak window
  // SAMPLE_LEAD must match the lead of sample_clk on clk_fe.
  localparam real SAMPLE_LEAD = 1.0;
  int peak_start_line;
  int peak_lag_cycles;
  int peak_end_line;
  real peak_from_ns;
  real peak_to_ns;
  int peak_window_cycles;
  int peak_busy_cycles;
  int peak_slow_cycles;
  int peak_rise_cycles;

  // Reporting
  function automatic void report_error(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    $display("BENCH ERROR %t test=%s: %s", $realtime, test_name, message);
    if (run_ended) $display("BENCH FAIL: %s", message);
  endfunction

  function automatic string words_text(int start, int length, bit from_expect);
    string text;
    text = "";
    for (int i = 0; i < length; i++) begin
      if (i == 8) begin
        text = {text, " ..."};
        break;
      end
      if (from_expect) text = {text, $sformatf(" %08h", expect_words[start + i])};
      else text = {text, $sformatf(" %08h", record_words[start + i])};
    end
    return text;
  endfunction

  task automatic end_run();
    string segments_text;
    if (run_ended) return;
    run_ended = 1'b1;
    $display("bench: test=%s lines %0d/%0d (%0d words taken), %0d beats, records %0d received, %0d checked, %0d cut by reset",
             test_name, line_index, stim_lines, words_taken, beats_taken, records_received, records_checked,
             records_cut);
    $display("bench: resets %0d, BIST runs %0d", resets_done, bist_runs_checked);
    $display("bench: busy_cycles %0d in %0d rises, window %0d cycles, fe_valid in %0d", busy_cycles, busy_rises,
             window_cycles, valid_cycles);
    if (segment_checked.size() > 1) begin
      segments_text = "";
      foreach (segment_checked[i]) segments_text = {segments_text, $sformatf(" %0d", segment_checked[i])};
      $display("bench: records checked between resets:%s", segments_text);
    end
    if (test_name == "workload" && ready_mode != READY_HOLD) begin
      $display("FIGURE busy_cycles %0d", busy_cycles);
      $display("FIGURE event_hits %0d", figures[3]);
      $display("FIGURE split_pct %0d", figures[4]);
      $display("FIGURE port_load_pct %0d", window_cycles > 0 ? (100 * valid_cycles) / window_cycles : 0);
      $display("FIGURE photons_per_event %0d.%02d", figures[5] / 100, figures[5] % 100);
    end
    if (test_name == "peak" && ready_mode != READY_HOLD) begin
      $display("bench: peak window %0.0f to %0.0f ns (%0.0f clk_fe cycles), busy in %0d of its %0d edges",
               peak_from_ns, peak_to_ns, (peak_to_ns - peak_from_ns) / FE_PERIOD, peak_busy_cycles,
               peak_window_cycles);
      if (peak_rise_cycles >= 0) $display("bench: busy rose %0d cycles after the peak window", peak_rise_cycles);
      $display("FIGURE busy_cycles %0d", peak_busy_cycles);
      if (peak_to_ns > peak_from_ns && peak_from_ns >= 0.0) begin
        $display("FIGURE peak_from_ns %0.0f", peak_from_ns);
        $display("FIGURE peak_to_ns %0.0f", peak_to_ns);
      end
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  task automatic abort_run(string message);
    report_error(message);
    end_run();
  endtask

  // Case loading
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void parse_expect();
    int position;
    int start;
    item_count = 0;
    record_items = 0;
    reset_items = 0;
    position = 0;
    while (position < expect_count) begin
      if (expect_words[position] == RESET_MARK) begin
        item_kind[item_count] = ITEM_RESET;
        item_start[item_count] = position;
        item_length[item_count] = 1;
        item_count++;
        reset_items++;
        position++;
      end else if (expect_words[position] == SKIP_MARK) begin
        item_kind[item_count] = ITEM_SKIP;
        item_start[item_count] = position;
        item_length[item_count] = 1;
        item_count++;
        position++;
      end else begin
        start = position;
        while (position < expect_count && !expect_words[position][15]) position++;
        if (position == expect_count) begin
          report_error($sformatf("expected record at word %0d has no last word", start));
          return;
        end
        position++;
        item_kind[item_count] = ITEM_RECORD;
        item_start[item_count] = start;
        item_length[item_count] = position - start;
        item_count++;
        record_items++;
      end
    end
  endfunction

  // Add the triggers that the bench pulses after each reset to the event
  // headers. Every segment of a case starts with a reset.
  function automatic void shift_triggers();
    for (int i = 0; i < item_count; i++) begin
      if (item_kind[i] == ITEM_RECORD && expect_words[item_start[i]][31:28] == TYPE_EVENT)
        expect_words[item_start[i]][22:16] += RELEASE_TRIGGERS_COUNTED;
    end
  endfunction

  // Walk the stimulus once in stream order. Labels and maxima entries are
  // counted by the labeler's rules, so the sticky flags can be predicted for
  // the end of the run without the reference model. A pad frees the entries
  // of the candidates that it beats before it asks for its own.
  function automatic void analyze_stim();
    logic [31:0] word;
    int address;
    int charge;
    int threshold;
    int event_threshold;
    int register_index;
    bit in_event;
    int event_id;
    int event_hits;
    int labels;
    int entries;
    bit beats;
    int row;
    int column;
    int neighbour;
    bit touched;
    bit beats_all;
    int neighbours [4];
    int neighbour_count;

    first_hit_line = -1;
    last_hit_line = -1;
    event_count = 0;
    smallest_event = 0;
    backlog_line = -1;
    reset_lines = 0;
    expect_labels = 1'b0;
    expect_maxima = 1'b0;
    threshold = 1;
    event_threshold = 1;
    in_event = 1'b0;
    event_id = 0;
    event_hits = 0;
    labels = 0;
    entries = 0;
    for (int i = 0; i < PADS; i++) pad_event[i] = -1;

    for (int line = 0; line < stim_lines; line++) begin
      word = stim[line];
      line_overflow[line] = 2'b00;

      if (word[31]) begin
        reset_lines++;
        threshold = 1;
        in_event = 1'b0;
        expect_labels = 1'b0;
        expect_maxima = 1'b0;
        continue;
      end
      if (!word[26]) continue;

      address = int'(word[23:12]);
      charge = int'(word[11:0]);
      if (address >= PADS) begin
        register_index = address - PADS;
        if (register_index == REG_THRESHOLD) threshold = charge;
        if (register_index == REG_ERROR_CLEAR) begin
          expect_labels = 1'b0;
          expect_maxima = 1'b0;
        end
        if (register_index == REG_BIST_START) begin
          bist_lines.push_back(line);
          if (in_event) begin
            in_event = 1'b0;
            if (event_count == 1 || event_hits < smallest_event) smallest_event = event_hits;
          end
        end
        continue;
      end

      if (!in_event) begin
        in_event = 1'b1;
        event_id++;
        event_count++;
        event_hits = 0;
        event_threshold = threshold;
        labels = 0;
        entries = 0;
      end
      event_hits++;
      if (first_hit_line < 0) first_hit_line = line;
      last_hit_line = line;

      if (charge >= event_threshold) begin
        row = address / COLUMNS;
        column = address % COLUMNS;
        neighbour_count = 0;
        if (column > 0) begin
          neighbours[neighbour_count] = address - 1;
          neighbour_count++;
        end
        if (row > 0 && column > 0) begin
          neighbours[neighbour_count] = address - COLUMNS - 1;
          neighbour_count++;
        end
        if (row > 0) begin
          neighbours[neighbour_count] = address - COLUMNS;
          neighbour_count++;
        end
        if (row > 0 && column < COLUMNS - 1) begin
          neighbours[neighbour_count] = address - COLUMNS + 1;
          neighbour_count++;
        end
        touched = 1'b0;
        beats_all = 1'b1;
        for (int k = 0; k < neighbour_count; k++) begin
          neighbour = neighbours[k];
          if (pad_event[neighbour] != event_id) continue;
          touched = 1'b1;
          beats = charge > int'(pad_charge[neighbour]) ||
                  (charge == int'(pad_charge[neighbour]) && address < neighbour);
          if (!beats) beats_all = 1'b0;
          if (beats && pad_entry[neighbour]) begin
            pad_entry[neighbour] = 1'b0;
            entries--;
          end
        end
        if (!touched) begin
          labels++;
          if (labels == 256) begin
            line_overflow[line][0] = 1'b1;
            expect_labels = 1'b1;
          end
        end
        pad_entry[address] = 1'b0;
        if (beats_all) begin
          if (entries < 255) begin
            entries++;
            pad_entry[address] = 1'b1;
          end else begin
            line_overflow[line][1] = 1'b1;
            expect_maxima = 1'b1;
          end
        end
        pad_event[address] = event_id;
        pad_charge[address] = word[11:0];
      end

      if (word[24]) begin
        in_event = 1'b0;
        if (event_count == 1 || event_hits < smallest_event) smallest_event = event_hits;
        if (backlog_line < 0 && event_hits >= BACKLOG_HITS) backlog_line = line;
      end
    end
  endfunction

  task automatic load_case();
    string base;
    string ready_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      abort_run("no +test given");
      return;
    end
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) random_state = 1;

    case (test_name)
      "workload", "peak", "engine", "daq", "reset", "burst": ready_mode = READY_ALWAYS;
      "frame": ready_mode = READY_BACKLOG;
      "overflow", "config", "order": ready_mode = READY_RANDOM;
      "bist": ready_mode = READY_BIST;
      default: begin
        abort_run($sformatf("unknown test %s", test_name));
        return;
      end
    endcase
    if ($value$plusargs("ready=%s", ready_name)) begin
      if (ready_name == "hold") begin
        ready_mode = READY_HOLD;
      end else begin
        abort_run($sformatf("unknown ready pattern %s", ready_name));
        return;
      end
    end

    base = {case_dir, "/", test_name};
    if (!file_exists({base, ".fig"}) || !file_exists({base, ".stim"}) || !file_exists({base, ".exp"})) begin
      abort_run($sformatf("case files %s.{stim,exp,fig} are missing", base));
      return;
    end
    for (int i = 0; i < FIGURE_WORDS; i++) figures[i] = 32'h0;
    $readmemh({base, ".fig"}, figures);
    stim_lines = int'(figures[0]);
    expect_count = int'(figures[1]);
    if (stim_lines <= 0 || stim_lines > STIM_DEPTH || expect_count < 0 || expect_count > EXPECT_DEPTH) begin
      abort_run($sformatf("%s.fig gives %0d lines and %0d words, outside the bench's limits", base,
                          stim_lines, expect_count));
      return;
    end
    for (int i = 0; i < stim_lines; i++) stim[i] = 32'h0;
    for (int i = 0; i < expect_count; i++) expect_words[i] = 32'h0;
    $readmemh({base, ".stim"}, stim, 0, stim_lines - 1);
    if (expect_count > 0) $readmemh({base, ".exp"}, expect_words, 0, expect_count - 1);

    parse_expect();
    shift_triggers();
    analyze_stim();
    if (test_name == "peak") load_peak_window(base);
    if (reset_items != reset_lines) begin
      abort_run($sformatf("%0d reset lines in %s.stim but %0d reset points in %s.exp", reset_lines, base,
                          reset_items, base));
      return;
    end
    if (error_count > 0) begin
      abort_run("case files cannot be used");
      return;
    end
    check_fault_plusargs();
    if (error_count > 0) begin
      abort_run("the case's macro fault is not switched on");
      return;
    end

    time_limit_ns = 20.0e3 + 3.0 * FE_PERIOD * stim_lines + BIST_ALLOWANCE_NS * bist_lines.size()
                    + 1.0e5 * (reset_lines + 1);
    $display("bench: test=%s case %s, %0d lines, %0d events (smallest %0d hits), %0d records, %0d BIST starts, %0d resets",
             test_name, base, stim_lines, event_count, smallest_event, record_items, bist_lines.size(),
             reset_lines);
    if (expect_labels) $display("bench: the stimulus leaves err_labels set");
    if (expect_maxima) $display("bench: the stimulus leaves err_maxima set");
  endtask

  // A faulty run needs +sram_stuck and +sram_stuck_run naming that run, so
  // that the macro model fails it and no other.
  task automatic check_fault_plusargs();
    string stuck_name;
    int stuck_run;
    for (int i = 0; i < bist_lines.size(); i++) begin
      if (!stim[bist_lines[i]][STIM_FAULT_BIT]) continue;
      if (!$value$plusargs("sram_stuck=%s", stuck_name) || !$value$plusargs("sram_stuck_run=%d", stuck_run))
        report_error($sformatf("BIST run %0d expects a macro fault, but +sram_stuck or +sram_stuck_run is missing",
                               i + 1));
      else if (stuck_run != i + 1)
        report_error($sformatf("BIST run %0d expects a macro fault, but +sram_stuck_run is %0d", i + 1, stuck_run));
      else
        $display("bench: BIST run %0d must fail on the stuck bit of %s", i + 1, stuck_name);
    end
  endtask

  // The peak window opens a fixed number of clk_fe cycles after the hit that closes the first band of clusters,
  // and ends as its end line is taken. Both lines and the lag come from peak.fig, so the RTL and the netlists
  // print the same window without a look inside the chip.
  function automatic void load_peak_window(string base);
    peak_start_line = int'(figures[7]);
    peak_lag_cycles = int'(figures[8]);
    peak_end_line = int'(figures[9]);
    if (peak_start_line < first_hit_line || peak_end_line <= peak_start_line || peak_end_line > last_hit_line
        || peak_lag_cycles < 1 || peak_start_line + peak_lag_cycles >= peak_end_line) begin
      report_error($sformatf("%s.fig words 7 to 9 give no peak window (lines %0d and %0d, lag %0d)", base,
                             peak_start_line, peak_end_line, peak_lag_cycles));
      return;
    end
    $display("bench: peak window from %0d cycles after line %0d to line %0d", peak_lag_cycles, peak_start_line,
             peak_end_line);
  endfunction

  // DAQ ready patterns
  function automatic bit next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7:0] < 8'd180;
  endfunction

  function automatic bit ready_value();
    case (ready_mode)
      READY_RANDOM: return next_random();
      READY_BACKLOG: begin
        if (backlog_release_ns < 0.0 && (line_index > backlog_line || $realtime > 100.0e3))
          backlog_release_ns = $realtime + 1.0e3;
        return backlog_release_ns >= 0.0 && $realtime >= backlog_release_ns;
      end
      // Stall windows are counted in cycles and never wait on a line, because
      // the chip drains its records before the march and busy holds the lines.
      READY_BIST: begin
        while (bist_windows_opened < bist_lines.size() &&
               line_index >= bist_lines[bist_windows_opened] - BIST_STALL_CYCLES) begin
          if (bist_stall_until < cycle + 2 * BIST_STALL_CYCLES) bist_stall_until = cycle + 2 * BIST_STALL_CYCLES;
          bist_windows_opened++;
        end
        return cycle >= bist_stall_until;
      end
      // Hold daq_ready low until the chip has backed up to busy, then let a
      // few hundred beats out. The split engine then waits on the formatter
      // with finished passes in its lanes.
      READY_HOLD: begin
        if (line_index >= stim_lines) return 1'b1;
        if (hold_open_left > 0) begin
          hold_open_left--;
          return 1'b1;
        end
        hold_low_cycles++;
        hold_busy_run = (last_status_busy && hits_taken > 0) ? hold_busy_run + 1 : 0;
        if (hold_busy_run >= HOLD_BUSY_CYCLES || hold_low_cycles >= HOLD_LIMIT_CYCLES) begin
          if (hold_busy_run >= HOLD_BUSY_CYCLES) holds_ended_by_busy++;
          hold_open_left = HOLD_OPEN_CYCLES;
          hold_low_cycles = 0;
          hold_busy_run = 0;
        end
        return 1'b0;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Front end
  // Offer words while rst_n is low. The chip must ignore them and set no
  // flag, so a hit, a BIST_START or a STATUS_REQUEST taken here shows up as
  // an extra record, a long busy or err_dropped. Triggers pulsed here must
  // not be counted either.
  task automatic offer_in_reset();
    case (reset_left % 3)
      0: fe_data = {12'd0, 12'hFFF};
      1: fe_data = {12'(PADS + REG_BIST_START), 12'h0};
      default: fe_data = {12'(PADS + REG_STATUS_REQUEST), 12'h0};
    endcase
    fe_valid = 1'b1;
    fe_eoe = 1'b1;
    trigger = reset_left[0];
    bus_line = -1;
  endtask

  task automatic start_reset(int length);
    rst_n = 1'b0;
    reset_left = length < 1 ? 1 : length;
    offer_in_reset();
  endtask

  // A reset point in the .exp closes the records of the segment before it.
  // Records still missing from that segment were lost in flight.
  task automatic sink_reset();
    int position;
    record_words.delete();
    have_upper = 1'b0;
    position = expect_position;
    while (position < item_count && item_kind[position] != ITEM_RESET) begin
      records_cut++;
      position++;
    end
    if (position >= item_count) begin
      report_error("reset line has no reset point left in the .exp");
      expect_position = item_count;
    end else begin
      if (position > expect_position)
        $display("bench: reset %0d at %t cuts %0d expected records", resets_done + 1, $realtime,
                 position - expect_position);
      expect_position = position + 1;
    end
    segment_checked.push_back(0);
  endtask

  task automatic present_next();
    logic [31:0] word;
    if (line_index >= stim_lines) begin
      fe_valid = 1'b0;
      fe_eoe = 1'b0;
      trigger = 1'b0;
      bus_line = -1;
      return;
    end
    word = stim[line_index];
    if (word[31]) begin
      sink_reset();
      start_reset(int'(word[15:0]));
      arm_flood(word[STIM_FLOOD_BIT], 1'b0, -1);
      line_index++;
      return;
    end
    fe_data = word[23:0];
    fe_eoe = word[24];
    trigger = word[25];
    fe_valid = word[26];
    bus_line = line_index;
    line_index++;
  endtask

  // Resets are not words and ignore busy. They are applied on time even
  // while the front end holds, so reset offsets stay where the case put them.
  task automatic drive();
    daq_ready = ready_value();
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left > 0) begin
        offer_in_reset();
      end else begin
        rst_n = 1'b1;
        fe_valid = 1'b0;
        fe_eoe = 1'b0;
        if (flood_armed) flood_from = cycle + FLOOD_RESET_EDGE - 1;
        resets_done++;
        reset_check_pending = 1'b1;
        holding = 1'b1;
        release_edge = 1;
        trigger_after_release();
      end
      return;
    end
    if (last_status_busy) holding = 1'b1;
    if (holding) begin
      fe_valid = 1'b0;
      fe_eoe = 1'b0;
      trigger = 1'b0;
      bus_line = -1;
      if (line_index < stim_lines && stim[line_index][31]) present_next();
      else if (scan_scrambled) skip_to_reset();
      else begin
        trigger_after_release();
        offer_flood();
      end
      return;
    end
    present_next();
  endtask

  // After a scan pulse into stitched chains the chip need not end its run,
  // so go straight to the reset that closes the segment.
  task automatic skip_to_reset();
    while (line_index < stim_lines && !stim[line_index][31]) begin
      if (stim[line_index][26]) report_error($sformatf("line %0d offers a word between a scan pulse and its reset",
                                                       line_index));
      line_index++;
    end
    if (line_index < stim_lines) present_next();
  endtask

  // Pulse the release triggers while busy still holds the front end. Busy
  // stays high for far longer than these four edges after a reset.
  task automatic trigger_after_release();
    if (release_edge < 1 || release_edge > 4) return;
    trigger = RELEASE_TRIGGERS[release_edge];
    release_edge++;
  endtask

  // Leave the hold in the first cycle that busy is low, so the first word
  // after a reset or a BIST is taken on the first edge the chip allows.
  task automatic try_release();
    if (holding && reset_left == 0 && rst_n && !busy) begin
      if (release_edge >= 1 && release_edge <= 4)
        report_error($sformatf("busy fell %0d cycles after rst_n rose, before the frame can be cleared",
                               release_edge - 1));
      holding = 1'b0;
      if (flood_armed) end_flood();
      present_next();
    end
  endtask

  // Flood
  task automatic arm_flood(bit armed, bit after_bist, longint from);
    flood_armed = armed;
    flood_bist = after_bist;
    flood_from = from;
    flood_words = 0;
    flood_line = -1;
  endtask

  // Offer the flood word on every edge that busy holds the lines
  task automatic offer_flood();
    if (!flood_armed || flood_from < 0 || cycle < flood_from) return;
    fe_data = {FLOOD_PAD, 12'(flood_words % 4095 + 1)};
    fe_valid = 1'b1;
    fe_eoe = 1'b1;
    bus_line = FLOOD_BUS;
  endtask

  // Skip the idle lines left, so that the next word goes out at the edge that samples busy low
  task automatic end_flood();
    if (flood_words == 0)
      report_error($sformatf("busy fell %0d cycles before the flood was due", flood_from - cycle));
    while (line_index < stim_lines && stim[line_index] == 32'h0) line_index++;
    flood_armed = 1'b0;
    flood_line = line_index;
  endtask

  // A flood word is refused: dropped with err_dropped in a BIST run, ignored after reset
  task automatic note_flood();
    flood_words++;
    last_progress_ns = $realtime;
    if (flood_bist) begin
      drop_taken = 1'b1;
      expect_dropped = 1'b1;
    end
  endtask

  task automatic check_flood_end();
    if (busy || !fe_valid || bus_line != flood_line)
      report_error($sformatf("the word of line %0d is not on the bus at the first edge that samples busy low (busy %b, fe_valid %b, line %0d)",
                             flood_line, busy, fe_valid, bus_line));
    else
      $display("bench: busy sampled low at %t after %0d flood words, line %0d offered there", $realtime,
               flood_words, flood_line);
    flood_line = -1;
  endtask

  // Word accounting
  task automatic note_word(int line);
    logic [31:0] word;
    int register_index;
    word = stim[line];
    words_taken++;
    last_progress_ns = $realtime;
    if (bist_state == 1 || bist_state == 2) begin
      drop_taken = 1'b1;
      expect_dropped = 1'b1;
      return;
    end
    owe_records(word);
    if (word[23:12] >= 12'(PADS)) begin
      register_index = int'(word[23:12]) - PADS;
      if (register_index == REG_BIST_START) begin
        event_open = 1'b0;
        bists_since_reset++;
        bist_state = 1;
        bist_wait = 0;
        bist_cleared_seen = 1'b0;
        bist_expect_fail = word[STIM_FAULT_BIT] || word[STIM_SCAN_BIT];
        if (word[STIM_SCAN_BIT]) scan_edge = core_edges + SCAN_PULSE_EDGE;
        if (word[STIM_FLOOD_BIT]) arm_flood(1'b1, 1'b1, cycle + FLOOD_BIST_CYCLES - 1);
        if (ready_mode == READY_BIST && bist_stall_until < cycle + BIST_STALL_CYCLES)
          bist_stall_until = cycle + BIST_STALL_CYCLES;
      end
      if (register_index == REG_ERROR_CLEAR) begin
        clears_taken++;
        expect_dropped = 1'b0;
      end
      return;
    end
    hits_taken++;
    if (!event_open) begin
      event_open = 1'b1;
      event_open_cycles = 0;
    end
    if (word[24]) event_open = 1'b0;
    if (line_overflow[line][0]) labels_overflow_taken = 1'b1;
    if (line_overflow[line][1]) maxima_overflow_taken = 1'b1;
  endtask

  // Count the records that a taken word makes the chip owe. A BIST_START
  // inside an event also ends that event.
  function automatic void owe_records(logic [31:0] word);
    int register_index;
    if (word[23:12] < 12'(PADS)) begin
      if (word[24]) records_owed++;
      return;
    end
    register_index = int'(word[23:12]) - PADS;
    if (register_index == REG_STATUS_REQUEST) records_owed++;
    if (register_index == REG_BIST_START) records_owed += event_open ? 2 : 1;
  endfunction

  // Record checking
  // Start the queue empty on each call, because Verilator 5.032 keeps an inlined automatic queue from the
  // call before.
  function automatic void canonical_form();
    logic [31:0] photons [$] = {};
    if (record_words.size() < 2 || record_words[0][31:28] != TYPE_EVENT) return;
    for (int i = 1; i < record_words.size(); i++) photons.push_back(record_words[i] & ~32'h8000);
    photons.sort();
    for (int i = 1; i < record_words.size(); i++) record_words[i] = photons[i - 1];
    record_words[record_words.size() - 1][15] = 1'b1;
  endfunction

  function automatic string photon_text(logic [31:0] word);
    return $sformatf("%08h (x %0d, y %0d, kind %b, charge %0d)", word & ~32'h8000, word[31:16] % 320,
                     word[31:16] / 320, word[14:13], word[12:0]);
  endfunction

  // List the photons that only one side has. Both records are sorted with
  // bit 15 masked, so one merge pass finds them.
  function automatic void show_difference(int start, int length);
    int e;
    int g;
    int shown;
    logic [31:0] expected_word;
    logic [31:0] got_word;
    if (record_words[0] != expect_words[start])
      $display("    header: expected %08h got %08h", expect_words[start], record_words[0]);
    e = 1;
    g = 1;
    shown = 0;
    while ((e < length || g < record_words.size()) && shown < 12) begin
      expected_word = e < length ? expect_words[start + e] & ~32'h8000 : 32'hFFFF_FFFF;
      got_word = g < record_words.size() ? record_words[g] & ~32'h8000 : 32'hFFFF_FFFF;
      if (e < length && g < record_words.size() && expected_word == got_word) begin
        e++;
        g++;
      end else if (g >= record_words.size() || (e < length && expected_word < got_word)) begin
        $display("    missing %s", photon_text(expected_word));
        e++;
        shown++;
      end else begin
        $display("    extra   %s", photon_text(got_word));
        g++;
        shown++;
      end
    end
  endfunction

  task automatic complete_record();
    int start;
    int length;
    bit same;
    logic [3:0] kind;

    records_received++;
    if (records_owed > 0) records_owed--;
    last_progress_ns = $realtime;
    if (scan_scrambled) begin
      record_words.delete();
      return;
    end
    kind = record_words[0][31:28];
    if (kind != TYPE_EVENT && kind != TYPE_STATUS)
      report_error($sformatf("record %0d has type %b:%s", records_received, kind,
                             words_text(0, record_words.size(), 1'b0)));
    canonical_form();

    if (expect_position >= item_count) begin
      report_error($sformatf("record %0d arrived after every expected record:%s", records_received,
                             words_text(0, record_words.size(), 1'b0)));
    end else if (item_kind[expect_position] == ITEM_RESET) begin
      report_error($sformatf("record %0d arrived where the case expects reset %0d:%s", records_received,
                             resets_done + 1, words_text(0, record_words.size(), 1'b0)));
    end else if (item_kind[expect_position] == ITEM_SKIP) begin
      if (kind != TYPE_EVENT)
        report_error($sformatf("record %0d should be an event record (not compared), got%s",
                               records_received, words_text(0, record_words.size(), 1'b0)));
      expect_position++;
    end else begin
      start = item_start[expect_position];
      length = item_length[expect_position];
      same = record_words.size() == length;
      for (int i = 0; same && i < length; i++) same = record_words[i] == expect_words[start + i];
      if (!same) begin
        report_error($sformatf("record %0d differs from .exp words %0d..%0d", records_received, start,
                               start + length - 1));
        $display("    expected %0d words:%s", length, words_text(start, length, 1'b1));
        $display("    got      %0d words:%s", record_words.size(), words_text(0, record_words.size(), 1'b0));
        show_difference(start, length);
      end
      records_checked++;
      segment_checked[segment_checked.size() - 1]++;
      expect_position++;
    end
    record_words.delete();
  endtask

  task automatic take_beat();
    beats_taken++;
    last_progress_ns = $realtime;
    if (!have_upper) begin
      if (daq_last && !scan_scrambled) report_error($sformatf("daq_last high on a first beat (%04h)", daq_data));
      upper_beat = daq_data;
      have_upper = 1'b1;
      return;
    end
    have_upper = 1'b0;
    if (daq_last != daq_data[15] && !scan_scrambled)
      report_error($sformatf("daq_last %b but bit 15 of the second beat is %b", daq_last, daq_data[15]));
    record_words.push_back({upper_beat, daq_data});
    if (daq_last) complete_record();
    else if (record_words.size() > MAX_RECORD_WORDS)
      abort_run($sformatf("record %0d runs past %0d words without daq_last", records_received + 1,
                          MAX_RECORD_WORDS));
  endtask

  // Status pins
  task automatic check_status();
    bit [5:0] now;
    bit [5:0] rise;
    bit [5:0] fall;
    if (scan_scrambled) return;
    now = status;
    rise = now & ~last_status;
    fall = last_status & ~now;

    if (rise[2] && !labels_overflow_taken) report_error("err_labels set with no label overflow in the stimulus");
    if (rise[3] && !maxima_overflow_taken) report_error("err_maxima set with no maxima overflow in the stimulus");
    if (rise[4] && !drop_taken) report_error("err_dropped set although no word was offered while it could be dropped");
    for (int b = 2; b <= 4; b++) begin
      if (fall[b]) begin
        if (clears_taken == clears_at_fall[b])
          report_error($sformatf("sticky status bit %0d fell with no ERROR_CLEAR", b));
        clears_at_fall[b] = clears_taken;
      end
    end

    if (rise[0]) begin
      if (bists_since_reset == 0) report_error("bist_done set with no BIST_START since reset");
      bists_at_done_rise = bists_since_reset;
    end
    if (fall[0] && bists_since_reset == bists_at_done_rise)
      report_error("bist_done fell with no BIST_START");
    if (now[0] && now[1]) begin
      if ((!last_status[1] || rise[0]) && !bist_expect_fail) report_error("bist_fail: the memory BIST found a fault");
    end
    if (!now[5]) idle_low_seen = 1'b1;
    if (event_open) begin
      event_open_cycles++;
      if (event_open_cycles == IDLE_LAG_CYCLES && now[5])
        report_error($sformatf("idle high with an event open for %0d cycles", IDLE_LAG_CYCLES));
    end

    // Check idle against the records owed
    // The core can be idle while the last word of a record waits at the DAQ
    // port, so one owed record with daq_valid high allows idle. The pin may
    // lag the core by IDLE_PIN_LAG_CYCLES.
    if (now[5] && (event_open || records_owed > 1 || (records_owed == 1 && !daq_valid))) begin
      owed_cycles++;
    end else begin
      owed_cycles = 0;
      owed_idle_reported = 1'b0;
    end
    if (now[5] && owed_cycles > IDLE_PIN_LAG_CYCLES && !owed_idle_reported) begin
      report_error($sformatf("idle high with %0d records owed and event_open %b for %0d cycles", records_owed,
                             event_open, owed_cycles));
      owed_idle_reported = 1'b1;
    end

    // BIST sequence at the pins
    case (bist_state)
      1: begin
        bist_wait++;
        if (!now[0]) bist_cleared_seen = 1'b1;
        if (busy) bist_state = 2;
        else if (bist_wait > BIST_BUSY_CYCLES) begin
          report_error("busy did not rise after BIST_START");
          bist_state = 0;
        end
      end
      2: begin
        if (!now[0]) bist_cleared_seen = 1'b1;
        if (!busy) begin
          bist_state = 3;
          bist_wait = 0;
          $display("bench: BIST %0d ended at %t", bist_runs_checked + 1, $realtime);
        end
      end
      3: begin
        bist_wait++;
        if (now[0]) begin
          if (!bist_cleared_seen) report_error("bist_done was not cleared by BIST_START");
          if (now[1] && !bist_expect_fail) report_error("BIST run ended with bist_fail");
          if (!now[1] && bist_expect_fail) report_error("BIST run ended without the bist_fail that its fault must give");
          bist_runs_checked++;
          bist_state = 0;
        end else if (bist_wait > BIST_DONE_CYCLES) begin
          report_error($sformatf("bist_done not set within %0d cycles of busy falling after BIST", BIST_DONE_CYCLES));
          bist_runs_checked++;
          bist_state = 0;
        end
      end
      default: ;
    endcase
  endtask

  task automatic clear_on_reset();
    bists_since_reset = 0;
    bists_at_done_rise = 0;
    bist_state = 0;
    bist_expect_fail = 1'b0;
    scan_edge = 0;
    scan_scrambled = 1'b0;
    labels_overflow_taken = 1'b0;
    maxima_overflow_taken = 1'b0;
    drop_taken = 1'b0;
    expect_dropped = 1'b0;
    event_open = 1'b0;
    for (int b = 0; b < 5; b++) clears_at_fall[b] = clears_taken;
    records_owed = 0;
    owed_cycles = 0;
    owed_idle_reported = 1'b0;
  endtask

  // Final checks
  task automatic final_checks();
    if (busy) report_error("busy high after the run has drained");
    if (daq_valid) report_error("daq_valid high after the last record");
    if (!idle) report_error("idle low after the run has drained");
    if (hits_taken > 0 && !idle_low_seen) report_error("idle never fell while events were in flight");
    if (err_labels != expect_labels)
      report_error($sformatf("err_labels is %b at the end, expected %b", err_labels, expect_labels));
    if (err_maxima != expect_maxima)
      report_error($sformatf("err_maxima is %b at the end, expected %b", err_maxima, expect_maxima));
    if (err_dropped != expect_dropped)
      report_error($sformatf("err_dropped is %b at the end, expected %b", err_dropped, expect_dropped));
    if (bist_done != (bists_since_reset > 0))
      report_error($sformatf("bist_done is %b at the end after %0d BIST runs", bist_done, bists_since_reset));
    if (bist_fail && !bist_expect_fail) report_error("bist_fail set at the end");
    if (bist_state != 0) report_error("the last BIST run did not finish at the pins");
    if (records_owed != 0) report_error($sformatf("%0d records owed at the end", records_owed));
    if (flood_armed || flood_line >= 0) report_error("a flood did not end where busy fell");
    if (ready_mode == READY_HOLD && holds_ended_by_busy == 0)
      report_error("busy never rose while daq_ready was held low");
    if (ready_mode != READY_HOLD) begin
      case (test_name)
        "peak": begin
          if (peak_to_ns < 0.0) report_error("the peak window never closed");
          if (peak_busy_cycles != 0)
            report_error($sformatf("busy high in %0d cycles of the peak window", peak_busy_cycles));
          if (peak_slow_cycles != 0)
            report_error($sformatf("no word offered in %0d cycles of the peak window", peak_slow_cycles));
        end
        "workload", "engine", "burst":
          if (busy_cycles != 0)
            report_error($sformatf("busy high in %0d cycles between the first and last hit", busy_cycles));
        "daq":
          if (busy_cycles == 0) report_error("busy never rose although the DAQ port limits this case");
        default: ;
      endcase
    end
  endtask

  // Every clk_fe cycle of the window must take a word with busy low
  task automatic watch_peak_window();
    real edge_ns;
    edge_ns = $realtime + SAMPLE_LEAD;
    if (fe_valid && bus_line == peak_start_line) peak_from_ns = edge_ns + peak_lag_cycles * FE_PERIOD;
    if (peak_from_ns >= 0.0 && edge_ns >= peak_from_ns && peak_to_ns < 0.0) begin
      peak_window_cycles++;
      if (busy) peak_busy_cycles++;
      if (!fe_valid) peak_slow_cycles++;
    end else if (peak_to_ns >= 0.0 && peak_rise_cycles < 0 && busy) begin
      peak_rise_cycles = int'((edge_ns - peak_to_ns) / FE_PERIOD);
    end
    if (fe_valid && bus_line == peak_end_line) peak_to_ns = edge_ns;
  endtask

  // Per-edge observation
  task automatic observe();
    cycle++;

    if (!checks_on) begin
      checks_on = 1'b1;
      last_status = status;
      last_rst_n = rst_n;
      last_status_busy = busy;
      return;
    end

    if (!rst_n) begin
      clear_on_reset();
      last_status = status;
      last_rst_n = rst_n;
      last_status_busy = busy;
      return;
    end

    if (test_name == "peak") watch_peak_window();

    // Front-end word at this edge
    if (fe_valid && bus_line >= 0) begin
      if (bus_line == first_hit_line) in_window = 1'b1;
    end
    if (in_window) begin
      window_cycles++;
      if (busy) busy_cycles++;
      if (busy && !last_status_busy) begin
        busy_rises++;
        if (busy_rises <= 5) $display("bench: busy rose at %t, line %0d", $realtime, line_index);
      end
      if (fe_valid) valid_cycles++;
    end
    if (fe_valid && bus_line >= 0) begin
      note_word(bus_line);
      if (bus_line == last_hit_line) in_window = 1'b0;
    end
    if (fe_valid && bus_line == FLOOD_BUS) note_flood();
    if (flood_line >= 0) check_flood_end();

    if (reset_check_pending && !busy) begin
      reset_check_pending = 1'b0;
      if (status[4:0] != 5'b0)
        report_error($sformatf("status %06b is not clear when busy falls after reset", status));
    end

    if (last_rst_n) check_status();
    if (daq_valid && daq_ready) take_beat();

    last_status = status;
    last_rst_n = rst_n;
    last_status_busy = busy;

    // Progress and watchdogs
    if (cycle % 2500 == 0)
      $display("bench: %t line %0d/%0d, records %0d/%0d", $realtime, line_index, stim_lines,
               records_checked, record_items);
    if (error_count >= MAX_ERRORS) begin
      abort_run("too many errors");
      return;
    end
    if ($realtime > time_limit_ns) begin
      abort_run($sformatf("watchdog: run exceeds %0.0f ns (line %0d, record %0d)", time_limit_ns, line_index,
                          records_received));
      return;
    end
    if ($realtime - last_progress_ns > STALL_LIMIT_NS) begin
      abort_run($sformatf("watchdog: no word taken and no beat for %0.0f ns (line %0d, record %0d)",
                          STALL_LIMIT_NS, line_index, records_received));
      return;
    end

    // End of run
    stim_done = line_index >= stim_lines && reset_left == 0;
    if (!finishing && stim_done && expect_position >= item_count) begin
      finishing = 1'b1;
      drain_left = DRAIN_CYCLES;
    end
    if (finishing) begin
      drain_left--;
      if (drain_left == 0) begin
        final_checks();
        end_run();
      end
    end
  endtask

  // Interface rules
  daq_hold: assert property (@(posedge sample_clk) disable iff (!checks_on || !rst_n || scan_scrambled)
      daq_valid && !daq_ready |=> daq_valid && $stable(daq_data) && $stable(daq_last))
    else report_error("daq_data or daq_last changed, or daq_valid fell, while daq_ready was low");

  reset_quiet: assert property (@(posedge sample_clk) disable iff (!checks_on)
      !rst_n && $past(!rst_n) |-> busy && !daq_valid)
    else report_error("busy low or daq_valid high while rst_n is low");

  reset_busy: assert property (@(posedge sample_clk) disable iff (!checks_on)
      rst_n && $past(!rst_n) |-> busy)
    else report_error("busy low in the first cycle after reset");

  bist_fail_order: assert property (@(posedge sample_clk) disable iff (!checks_on || !rst_n || scan_scrambled)
      $rose(bist_fail) |-> bist_done)
    else report_error("bist_fail rose before its bist_done");

  bist_fail_stable: assert property (@(posedge sample_clk) disable iff (!checks_on || !rst_n || scan_scrambled)
      bist_done && $past(bist_done) |-> $stable(bist_fail))
    else report_error("bist_fail changed while bist_done was 1");

  scan_quiet: assert property (@(posedge sample_clk) disable iff (!checks_on || test_mode) scan_out == 4'b0)
    else report_error($sformatf("scan_out is %b with test_mode low", scan_out));

  status_known: assert property (@(posedge sample_clk) disable iff (!checks_on || !rst_n || scan_scrambled) !$isunknown({busy, daq_valid, status}))
    else report_error("busy, daq_valid or status is unknown");

  // Scan pulse
  // With test_mode high, scan_out must follow scan_in where no chain is
  // stitched (RTL and the synthesized netlist). Stitched chains shift every
  // flop on the pulse's edge, so the run's records and pins are then not
  // compared until the next reset.
  task automatic scan_pulse();
    logic [3:0] seen_high;
    logic [3:0] seen_low;
    test_mode = 1'b1;
    scan_in = 4'hF;
    #0.2;
    seen_high = scan_out;
    scan_in = 4'h0;
    #0.2;
    seen_low = scan_out;
    scan_en = 1'b1;
    if (seen_high == 4'hF && seen_low == 4'h0) begin
      $display("bench: scan_en pulse at %t, scan_out follows scan_in, so the run must fail", $realtime);
    end else begin
      scan_scrambled = 1'b1;
      $display("bench: scan_en pulse at %t, scan_out %b/%b does not follow scan_in, so the chains are stitched and the segment is not compared until its reset",
               $realtime, seen_high, seen_low);
    end
    @(posedge clk_core);
    core_edges++;
    #1.0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  initial begin
    core_edges = 0;
    forever begin
      @(posedge clk_core);
      core_edges++;
      if (scan_edge != 0 && core_edges + 1 == scan_edge) begin
        scan_edge = 0;
        #(core_period / 2.0);
        scan_pulse();
      end
    end
  end

  // Main sequence
  initial begin
    $timeformat(-9, 1, " ns", 12);
    fe_data = 24'h0;
    fe_valid = 1'b0;
    fe_eoe = 1'b0;
    trigger = 1'b0;
    daq_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0;
    rst_n = 1'b1;
    checks_on = 1'b0;
    finishing = 1'b0;
    error_count = 0;
    first_error = "";
    run_ended = 1'b0;
    cycle = 0;
    line_index = 0;
    bus_line = -1;
    holding = 1'b0;
    reset_left = 0;
    stim_done = 1'b0;
    resets_done = -1;
    words_taken = 0;
    in_window = 1'b0;
    window_cycles = 0;
    busy_cycles = 0;
    busy_rises = 0;
    valid_cycles = 0;
    hits_taken = 0;
    backlog_release_ns = -1.0;
    bist_stall_until = 0;
    bist_windows_opened = 0;
    release_edge = 0;
    hold_open_left = 0;
    hold_low_cycles = 0;
    hold_busy_run = 0;
    holds_ended_by_busy = 0;
    arm_flood(1'b0, 1'b0, -1);
    have_upper = 1'b0;
    expect_position = 0;
    records_received = 0;
    records_checked = 0;
    records_cut = 0;
    segment_checked.push_back(0);
    beats_taken = 0;
    reset_check_pending = 1'b0;
    bist_wait = 0;
    bist_cleared_seen = 1'b0;
    bist_runs_checked = 0;
    clears_taken = 0;
    idle_low_seen = 1'b0;
    last_progress_ns = 0.0;
    peak_start_line = -1;
    peak_lag_cycles = 0;
    peak_end_line = -1;
    peak_from_ns = -1.0;
    peak_to_ns = -1.0;
    peak_window_cycles = 0;
    peak_busy_cycles = 0;
    peak_slow_cycles = 0;
    peak_rise_cycles = -1;
    clear_on_reset();

    load_case();

    // Reset at power-up, with both clocks running
    #1.0;
    start_reset(INITIAL_RESET_CYCLES);

    while (!run_ended) begin
      @(posedge sample_clk);
      observe();
      @(posedge clk_fe);
      #(DRIVE_DELAY);
      drive();
      #(RELEASE_DELAY - DRIVE_DELAY);
      try_release();
    end
  end

endmodule
