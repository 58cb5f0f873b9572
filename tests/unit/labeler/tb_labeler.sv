// Labeler and frame unit testbench
`timescale 1ns / 1ps

module tb_labeler;

  localparam int MAX_WORDS = 65536;

  logic          clk;
  logic          rst_n;
  logic          hit_valid;
  logic [31:0]   hit_word;
  logic          hit_ready;
  logic          cfg_we;
  logic [7:0]    cfg_reg;
  logic [11:0]   cfg_data;
  logic [11:0]   cfg_threshold;
  logic [7:0]    cfg_size_limit;
  logic [11:0]   cfg_charge_limit;
  logic [11:0]   cfg_min_charge;
  logic          err_labels_set;
  logic          err_maxima_set;
  logic          lab_idle;
  logic          frame_ready;
  logic          core_restart;
  logic          frame_clear_req;
  logic          scrub_hold;
  logic [3:0]    cur_tag;
  logic [3:0]    hold_tag;
  logic [7:0]    lfr_req;
  logic [7:0]    lfr_we;
  logic [71:0]   lfr_addr;
  logic [255:0]  lfr_wdata;
  logic [7:0]    lfr_rvalid;
  logic [255:0]  fr_rdata;
  logic [7:0]    efr_gnt;
  logic [7:0]    efr_rvalid;
  logic          cq_valid;
  logic          cq_ready;
  logic [2:0]    cq_type;
  logic [3:0]    cq_tag;
  logic [7:0]    cq_root;
  logic [63:0]   cq_data;
  logic [2047:0] root_map;
  logic          mx_gnt;
  logic          mx_rvalid;
  logic [31:0]   mx_rdata;
  logic [63:0]   st_dout_q;
  logic [31:0]   mx_dout_q;

  logic [39:0]   stim [MAX_WORDS];
  int            word_count;
  int            expected;
  int            next_word;
  int            gap_left;
  int            received;
  int            bist_seen;
  int            restarts;
  int            restart_wait;
  int            restarted_word;
  int            backpressure;
  int            watchdog;
  longint        cycle;
  int            out_file;
  int            label_errors;
  int            maxima_errors;
  string         stim_name;
  string         out_name;

  clu_labeler u_labeler (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .hit_valid(hit_valid),
    .hit_word(hit_word),
    .hit_ready(hit_ready),
    .cfg_we(cfg_we),
    .cfg_reg(cfg_reg),
    .cfg_data(cfg_data),
    .cfg_threshold(cfg_threshold),
    .cfg_size_limit(cfg_size_limit),
    .cfg_charge_limit(cfg_charge_limit),
    .cfg_min_charge(cfg_min_charge),
    .err_labels_set(err_labels_set),
    .err_maxima_set(err_maxima_set),
    .lab_idle(lab_idle),
    .frame_ready(frame_ready),
    .core_restart(core_restart),
    .cur_tag(cur_tag),
    .lfr_req(lfr_req),
    .lfr_we(lfr_we),
    .lfr_addr(lfr_addr),
    .lfr_wdata(lfr_wdata),
    .lfr_rvalid(lfr_rvalid),
    .fr_rdata(fr_rdata),
    .cq_valid(cq_valid),
    .cq_ready(cq_ready),
    .cq_type(cq_type),
    .cq_tag(cq_tag),
    .cq_root(cq_root),
    .cq_data(cq_data),
    .flt_valid(1'b0),
    .flt_op(3'd0),
    .flt_tag(4'd0),
    .flt_root(8'd0),
    .flt_rmin(6'd0),
    .hold_tag(hold_tag),
    .eng_hold_any(1'b0),
    .eng_hold_root(8'hFF),
    .eng_hold_row(6'h3F),
    .root_map(root_map),
    .mx_req(1'b0),
    .mx_addr(8'd0),
    .mx_gnt(mx_gnt),
    .mx_rvalid(mx_rvalid),
    .mx_rdata(mx_rdata),
    .bist_st_en(1'b0),
    .bist_st_men(1'b0),
    .bist_st_wen(1'b0),
    .bist_st_ren(1'b0),
    .bist_st_addr(8'd0),
    .bist_st_din(64'd0),
    .st_dout_q(st_dout_q),
    .bist_mx_en(1'b0),
    .bist_mx_men(1'b0),
    .bist_mx_wen(1'b0),
    .bist_mx_ren(1'b0),
    .bist_mx_addr(8'd0),
    .bist_mx_din(32'd0),
    .mx_dout_q(mx_dout_q)
  );

  clu_frame u_frame (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lfr_req(lfr_req),
    .lfr_we(lfr_we),
    .lfr_addr(lfr_addr),
    .lfr_wdata(lfr_wdata),
    .lfr_rvalid(lfr_rvalid),
    .efr_req(8'd0),
    .efr_addr(72'd0),
    .efr_gnt(efr_gnt),
    .efr_rvalid(efr_rvalid),
    .fr_rdata(fr_rdata),
    .cur_tag(cur_tag),
    .frame_clear_req(frame_clear_req),
    .scrub_hold(scrub_hold),
    .frame_ready(frame_ready),
    .bist_fr_en(1'b0),
    .bist_fr_men(1'b0),
    .bist_fr_wen(1'b0),
    .bist_fr_ren(1'b0),
    .bist_fr_addr(9'd0),
    .bist_fr_din(32'd0)
  );

  // clock and reset
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Reset falls after time 0, so that the flops behind closed clock gates see its edge whatever
  // values the simulator starts the design with. The design's checks wait for that edge.
  initial begin
    $assertoff;
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    #1;
    $asserton;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
  end

  // load the case
  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) begin
      $fatal(1, "no +stim file");
    end
    if (!$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "no +out file");
    end
    if (!$value$plusargs("backpressure=%d", backpressure)) begin
      backpressure = 0;
    end
    if (!$value$plusargs("watchdog=%d", watchdog)) begin
      watchdog = 400000;
    end
    $readmemh(stim_name, stim);
    word_count = int'(stim[0][31:0]);
    expected = int'(stim[1][31:0]);
    out_file = $fopen(out_name, "w");
    if (out_file == 0) begin
      $fatal(1, "cannot write %s", out_name);
    end
    $display("tb_labeler: %0d words, %0d queue entries expected", word_count, expected);
  end

  // configuration registers as clu_config keeps them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= 12'd1;
      cfg_size_limit <= 8'd32;
      cfg_charge_limit <= 12'd4095;
      cfg_min_charge <= 12'd0;
    end else if (cfg_we) begin
      case (cfg_reg)
        8'd0: cfg_threshold <= cfg_data;
        8'd1: cfg_size_limit <= cfg_data[7:0];
        8'd2: cfg_charge_limit <= cfg_data;
        8'd6: cfg_min_charge <= cfg_data;
        default: ;
      endcase
    end
  end

  // hit stream with optional gaps, and the restart after each BIST token
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= 0;
      gap_left <= 0;
      hit_valid <= 1'b0;
      hit_word <= 32'd0;
      core_restart <= 1'b0;
      frame_clear_req <= 1'b0;
      restarts <= 0;
      restart_wait <= 0;
      restarted_word <= -1;
    end else begin
      core_restart <= 1'b0;
      frame_clear_req <= 1'b0;
      if (hit_valid && hit_ready) begin
        $fdisplay(out_file, "A %0d %08x", cycle, hit_word);
        next_word <= next_word + 1;
        gap_left <= 0;
        if (next_word + 1 < word_count && stim[next_word + 3][39:32] == 8'd0) begin
          hit_word <= stim[next_word + 3][31:0];
        end else begin
          hit_valid <= 1'b0;
          gap_left <= (next_word + 1 < word_count) ? int'(stim[next_word + 3][38:32]) : 0;
        end
      end else if (!hit_valid && next_word < word_count) begin
        if (stim[next_word + 2][39] && restarted_word != next_word) begin
          if (restart_wait == 0 && bist_seen > restarts) begin
            restart_wait <= 12;
          end else if (restart_wait > 1) begin
            restart_wait <= restart_wait - 1;
          end else if (restart_wait == 1) begin
            restart_wait <= 0;
            restarts <= restarts + 1;
            restarted_word <= next_word;
            core_restart <= 1'b1;
            frame_clear_req <= 1'b1;
          end
        end else if (gap_left > 0) begin
          gap_left <= gap_left - 1;
        end else begin
          hit_valid <= 1'b1;
          hit_word <= stim[next_word + 2][31:0];
        end
      end
    end
  end

  // cluster queue sink
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_ready <= 1'b0;
      received <= 0;
      bist_seen <= 0;
      cycle <= 0;
      label_errors <= 0;
      maxima_errors <= 0;
    end else begin
      cycle <= cycle + 1;
      cq_ready <= ($urandom_range(99) >= 32'(backpressure));
      if (err_labels_set) begin
        label_errors <= label_errors + 1;
      end
      if (err_maxima_set) begin
        maxima_errors <= maxima_errors + 1;
      end
      if (cq_valid && cq_ready) begin
        $fdisplay(out_file, "Q %0d %0d %0d %0d %016x", cycle, cq_type, cq_tag, cq_root, cq_data);
        received <= received + 1;
        if (cq_type == 3'd4) begin
          bist_seen <= bist_seen + 1;
        end
      end
      if (cycle > longint'(watchdog)) begin
        $fatal(1, "watchdog: %0d of %0d words taken, %0d of %0d entries", next_word, word_count, received, expected);
      end
    end
  end

  // Hold the scrubber and the clear for a while after each restart, as a march would, and
  // check that no bank sees an enable from them meanwhile.
  int hold_left;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_left <= 0;
      scrub_hold <= 1'b0;
    end else begin
      if (core_restart) begin
        hold_left <= 25;
      end else if (hold_left > 0) begin
        hold_left <= hold_left - 1;
      end
      scrub_hold <= core_restart || (hold_left > 1);
    end
  end

  int hold_errors;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_errors <= 0;
    end else if (scrub_hold && (u_frame.clear_issue || u_frame.u_frame_bank[0].take_scrubber
                                || u_frame.u_frame_bank[5].take_scrubber)) begin
      hold_errors <= hold_errors + 1;
    end
  end

  // Shadow the labeler's frame and maxima writes. At each event end every frame word of the
  // event with a maxima index must point at a live entry that holds that pad.
  logic [31:0] shadow_frame [8][512];
  logic        shadow_valid [8][512];
  logic [31:0] shadow_maxima [256];
  logic        end_check;
  logic [3:0]  end_tag;
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (lfr_req[b] && lfr_we[b]) begin
        shadow_frame[b][lfr_addr[9*b +: 9]] <= lfr_wdata[32*b +: 32];
        shadow_valid[b][lfr_addr[9*b +: 9]] <= 1'b1;
      end
    end
    if (u_labeler.mx_men && u_labeler.mx_wen) begin
      shadow_maxima[u_labeler.mx_addr_q] <= (u_labeler.mx_din & u_labeler.mx_bm)
                                            | (shadow_maxima[u_labeler.mx_addr_q] & ~u_labeler.mx_bm);
    end
    // The labeler ends an event once its frame and maxima writes are done, and the next event can
    // start at once, so both are checked there.
    end_check <= rst_n && u_labeler.end_leave;
    end_tag <= u_labeler.cur_tag;
  end

  initial begin
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 512; w++) begin
        shadow_valid[b][w] = 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    if (end_check) begin
      int indexed;
      int stale;
      indexed = 0;
      stale = 0;
      for (int b = 0; b < 8; b++) begin
        for (int w = 0; w < 480; w++) begin
          logic [31:0] word;
          logic [31:0] entry;
          int          address;
          word = shadow_frame[b][w];
          address = 80 * (2 * (w / 20) + b / 4) + 4 * (w % 20) + b % 4;
          if (shadow_valid[b][w] && word[31:28] == end_tag && word[19:12] != 8'd0) begin
            indexed = indexed + 1;
            entry = shadow_maxima[word[19:12]];
            if (!entry[31] || int'(entry[23:12]) != address || entry[11:0] != word[11:0]) begin
              stale = stale + 1;
            end
          end
          shadow_valid[b][w] = 1'b0;
        end
      end
      $fdisplay(out_file, "M %0d %0d %0d", end_tag, indexed, stale);
      $fdisplay(out_file, "R %0d %0512x", end_tag, root_map);
    end
  end

  // The merge table changes only where a label is taken, which makes that entry its own root, and in
  // a merge, which moves exactly the entries that hold the merged root to the kept one. Every other
  // entry, in the same group of entries or not, keeps its root.
  logic [2047:0] map_before;
  logic          take_before;
  logic [7:0]    take_label_before;
  logic          merge_before;
  logic [7:0]    from_before;
  logic [7:0]    into_before;
  logic          map_known;
  int            table_errors;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_known <= 1'b0;
    end else if (u_labeler.u_merge_table.take) begin
      map_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    map_before <= root_map;
    take_before <= u_labeler.u_merge_table.take;
    take_label_before <= u_labeler.u_merge_table.take_label;
    merge_before <= u_labeler.u_merge_table.merge;
    from_before <= u_labeler.u_merge_table.merge_from;
    into_before <= u_labeler.u_merge_table.merge_into;
  end

  initial table_errors = 0;
  always @(negedge clk) begin
    if (rst_n && map_known) begin
      for (int i = 0; i < 256; i++) begin
        logic [7:0] was;
        logic [7:0] want;
        was = map_before[8*i +: 8];
        if (take_before && take_label_before == 8'(i)) begin
          want = 8'(i);
        end else if (merge_before && was == from_before) begin
          want = into_before;
        end else begin
          want = was;
        end
        if (root_map[8*i +: 8] != want) begin
          if (table_errors < 8) begin
            $display("tb_labeler: cycle %0d, merge table entry %0d went from root %0d to %0d, expected %0d%s",
                     cycle, i, was, root_map[8*i +: 8], want,
                     merge_before ? $sformatf(" (merge of %0d into %0d)", from_before, into_before) : "");
          end
          table_errors = table_errors + 1;
        end
      end
    end
  end

  // stall profile of the labeling stage
  int stall_buffer;
  int stall_pending;
  int stall_stats;
  int stall_maxima;
  int labeled;
  int credit_wait;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_buffer <= 0;
      stall_pending <= 0;
      stall_stats <= 0;
      stall_maxima <= 0;
      labeled <= 0;
      credit_wait <= 0;
    end else begin
      if (u_labeler.pad_commit) labeled <= labeled + 1;
      if (u_labeler.l_pad_phase && (|(u_labeler.write_bank & u_labeler.bank_busy))) stall_buffer <= stall_buffer + 1;
      if (u_labeler.l_pad_phase && (|u_labeler.hist_pending_left[2])) stall_pending <= stall_pending + 1;
      if (u_labeler.l_pad_phase && u_labeler.op_full) stall_stats <= stall_stats + 1;
      if (u_labeler.l_pad_phase && u_labeler.maxima_full) stall_maxima <= stall_maxima + 1;
      if (u_labeler.a_valid && !u_labeler.a_issue) credit_wait <= credit_wait + 1;
    end
  end

  // optional trace of the labeling and statistics stages
  int trace_from;
  int trace_to;
  initial begin
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
  end
  always @(posedge clk) begin
    if (cycle >= longint'(trace_from) && cycle <= longint'(trace_to)) begin
      $display("%0d commit %0d addr %0d stall %0d op_push %0d ops %0d issue %0d slot %b ret %0d",
               cycle, u_labeler.pad_commit, u_labeler.l_token.address, u_labeler.pad_stall,
               u_labeler.op_push, u_labeler.u_stats_engine.op_count, u_labeler.u_stats_engine.issue_kind,
               u_labeler.u_stats_engine.slot, u_labeler.u_stats_engine.read_kind[2]);
    end
  end

  // finish once every word is in and every entry is out
  initial begin
    int idle_cycles;
    idle_cycles = 0;
    wait (rst_n);
    while (idle_cycles < 40) begin
      @(posedge clk);
      if (next_word == word_count && received >= expected && (lab_idle || bist_seen > restarts)) begin
        idle_cycles = idle_cycles + 1;
      end else begin
        idle_cycles = 0;
      end
    end
    $fdisplay(out_file, "E %0d %0d %0d %0d %0d", cycle, label_errors, maxima_errors, hold_errors, table_errors);
    $display("tb_labeler: labeled %0d, stalls buffer %0d pending %0d stats %0d maxima %0d, credit waits %0d",
             labeled, stall_buffer, stall_pending, stall_stats, stall_maxima, credit_wait);
    $fclose(out_file);
    $display("tb_labeler: done at cycle %0d, %0d entries", cycle, received);
    $finish;
  end

endmodule
