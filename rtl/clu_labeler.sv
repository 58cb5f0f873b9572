// Raster labeler
module clu_labeler
  import clu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          hit_valid,
  input  logic [31:0]   hit_word,
  output logic          hit_ready,
  output logic          cfg_we,
  output logic [7:0]    cfg_reg,
  output logic [11:0]   cfg_data,
  input  logic [11:0]   cfg_threshold,
  input  logic [7:0]    cfg_size_limit,
  input  logic [11:0]   cfg_charge_limit,
  input  logic [11:0]   cfg_min_charge,
  output logic          err_labels_set,
  output logic          err_maxima_set,
  output logic          lab_idle,
  input  logic          frame_ready,
  input  logic          core_restart,
  output logic [3:0]    cur_tag,
  output logic [7:0]    lfr_req,
  output logic [7:0]    lfr_we,
  output logic [71:0]   lfr_addr,
  output logic [255:0]  lfr_wdata,
  input  logic [7:0]    lfr_rvalid,
  input  logic [255:0]  fr_rdata,
  output logic          cq_valid,
  input  logic          cq_ready,
  output logic [2:0]    cq_type,
  output logic [3:0]    cq_tag,
  output logic [7:0]    cq_root,
  output logic [63:0]   cq_data,
  input  logic          flt_valid,
  input  logic [2:0]    flt_op,
  input  logic [3:0]    flt_tag,
  input  logic [7:0]    flt_root,
  input  logic [5:0]    flt_rmin,
  output logic [3:0]    hold_tag,
  input  logic          eng_hold_any,
  input  logic [7:0]    eng_hold_root,
  input  logic [5:0]    eng_hold_row,
  output logic [2047:0] root_map,
  input  logic          mx_req,
  input  logic [7:0]    mx_addr,
  output logic          mx_gnt,
  output logic          mx_rvalid,
  output logic [31:0]   mx_rdata,
  input  logic          bist_st_en,
  input  logic          bist_st_men,
  input  logic          bist_st_wen,
  input  logic          bist_st_ren,
  input  logic [7:0]    bist_st_addr,
  input  logic [63:0]   bist_st_din,
  output logic [63:0]   st_dout_q,
  input  logic          bist_mx_en,
  input  logic          bist_mx_men,
  input  logic          bist_mx_wen,
  input  logic          bist_mx_ren,
  input  logic [7:0]    bist_mx_addr,
  input  logic [31:0]   bist_mx_din,
  output logic [31:0]   mx_dout_q
);

  // sizes
  localparam int RETURN_DEPTH = 5;
  localparam int HISTORY = 8;
  localparam int PENDING_DEPTH = 2;
  localparam int MAXIMA_DEPTH = 4;
  localparam int CQ_DEPTH = 4;

  typedef struct packed {
    logic        is_pad;
    logic        is_end;
    logic [11:0] address;
    logic [5:0]  row;
    logic [6:0]  col;
    logic [11:0] charge;
    logic [2:0]  up_valid;
  } token_t;

  typedef struct packed {
    logic        present;
    logic [7:0]  label;
    logic [7:0]  index;
    logic [11:0] charge;
  } neighbour_t;

  typedef struct packed {
    token_t               token;
    neighbour_t [2:0]     up;
  } fetched_t;

  typedef struct packed {
    logic        create;
    logic [7:0]  create_index;
    logic [23:0] create_data;
    logic [1:0]  kill;
    logic [7:0]  kill_first;
    logic [7:0]  kill_second;
  } maxima_op_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [3:0]  tag;
    logic [7:0]  root;
    logic [63:0] data;
  } queue_entry_t;

  typedef enum logic [2:0] {
    EV_IDLE,
    EV_OPEN,
    EV_ENDING,
    EV_BIST,
    EV_HALT
  } event_state_t;

  // input word and event control

  logic         in_valid;
  logic [31:0]  in_word;
  logic         in_take;
  logic [11:0]  in_address;
  logic [11:0]  in_charge;
  logic         in_eoe;
  logic [6:0]   in_trigger;
  logic         in_is_cfg;
  logic [7:0]   in_reg;
  logic [5:0]   in_row;
  logic [9:0]   unused_row_fraction;
  logic [11:0]  in_row_base;
  logic [6:0]   in_col;
  logic [5:0]   in_up_row;
  logic [6:0]   in_up_col [3];
  logic         in_pass;
  token_t       in_token;
  logic [2:0][2:0] in_up_bank;
  logic [2:0][8:0] in_up_word;

  event_state_t state;
  logic         bist_pending;
  logic         end_reached;
  logic [11:0]  threshold_event;
  logic         cfg_we_late;
  logic         send_token;
  logic         token_pad;
  logic         token_end;
  logic         start_event;
  logic         start_ready;
  logic         push_status;
  logic         push_bist_idle;
  logic         push_bist_after;
  logic         push_end;
  logic         enter_ending;
  logic         bist_in_event;
  logic         finish_ready;
  logic         ctrl_room;
  logic         ctrl_push;
  queue_entry_t ctrl_entry;

  // queue and engine signals used by the control
  logic [2:0]   cq_count;
  logic         engine_push;
  logic [1:0]   engine_reserved;
  logic         engine_busy;
  logic         maxima_idle;
  logic [7:0]   wbuf_valid;
  logic         prev_hold;
  logic         ops_busy;
  logic         close_any;
  logic [7:0]   close_floor;
  logic         end_owed;
  logic         start_owed;
  logic         owed;
  logic         end_leave;
  logic         owed_end_push;
  logic         owed_start_push;
  logic [3:0]   end_tag_q;
  logic [3:0]   start_tag_q;
  logic [38:0]  start_data_q;
  logic [5:0]   close_row_q;
  logic         close_raise_q;
  logic         close_first_q;
  logic [5:0]   close_raise_row_q;
  logic         close_any_q;
  logic         owed_q;
  logic [7:0]   close_floor_q;
  logic         close_all_any;
  logic [8:0]   close_from;
  logic [8:0]   end_from_q;
  logic [5:0]   end_row_q;

  logic         a_valid;
  logic         a_issue;
  logic         a_free;

  // word register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (core_restart) begin
      in_valid <= 1'b0;
    end else if (hit_ready) begin
      in_valid <= hit_valid;
    end
  end

  logic in_word_enable;
  logic in_word_clk;

  assign in_word_enable = hit_ready && hit_valid;

  clu_clock_gate u_in_word_gate (
    .clk(clk),
    .enable(in_word_enable),
    .scan_en(scan_en),
    .gated_clk(in_word_clk)
  );

  always_ff @(posedge in_word_clk) begin
    in_word <= hit_word;
  end

  assign hit_ready = (state != EV_HALT) && (!in_valid || in_take);

  // decode fields; the row is the address over 80, done as a[11:4] * 205 / 1024
  assign in_address = in_word[23:12];
  assign in_charge = in_word[11:0];
  assign in_eoe = in_word[31];
  assign in_trigger = in_word[30:24];
  assign in_is_cfg = &in_address[11:8];
  assign in_reg = in_address[7:0];
  assign {in_row, unused_row_fraction} = {8'd0, in_address[11:4]} * 16'd205;
  assign in_row_base = {in_row, 6'd0} + {2'd0, in_row, 4'd0};
  assign in_col = 7'(in_address - in_row_base);
  assign in_up_row = in_row - 6'd1;

  // frame places of the pad and of its three upper neighbours
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      in_up_col[k] = in_col + 7'(k) - 7'd1;
      in_up_bank[k] = {in_up_row[0], in_up_col[k][1:0]};
      in_up_word[k] = {in_up_row[5:1], 4'd0} + {2'd0, in_up_row[5:1], 2'd0} + {4'd0, in_up_col[k][6:2]};
    end
    in_token.is_pad = token_pad;
    in_token.is_end = token_end;
    in_token.address = in_address;
    in_token.row = in_row;
    in_token.col = in_col;
    in_token.charge = in_charge;
    in_token.up_valid[0] = (in_row != 6'd0) && (in_col != 7'd0);
    in_token.up_valid[1] = (in_row != 6'd0);
    in_token.up_valid[2] = (in_row != 6'd0) && (in_col != 7'd79);
  end

  // The threshold of the first hit is the one being snapshotted in the same cycle.
  assign in_pass = in_charge >= ((state == EV_IDLE) ? cfg_threshold : threshold_event);

  assign ctrl_room = !engine_push && ({1'b0, cq_count} + {2'd0, engine_reserved} < 4'(CQ_DEPTH));
  // Hold an event start for two cycles after a configuration pulse, so that the snapshot
  // sees the register that clu_config writes from it.
  // An event starts while the engine still works on the one before, once the one before that has left it.
  assign start_ready = !cfg_we && !cfg_we_late && frame_ready && !ops_busy && ctrl_room && a_free && !prev_hold
                       && !start_owed;

  // An event ends once its own operations and writes are done. Its end token follows its last cluster
  // out of the statistics engine, and the next event's start token follows that, so the next event
  // can start meanwhile. An event with BIST_START waits for everything, as the BIST token follows.
  assign owed = end_owed || start_owed;
  assign finish_ready = end_reached && !ops_busy && maxima_idle && (wbuf_valid == 8'd0) && !owed && !owed_q && !close_raise_q
                        && (!bist_pending || (!engine_busy && ctrl_room));

  // act on the word in the register
  always_comb begin
    in_take = 1'b0;
    send_token = 1'b0;
    token_pad = 1'b0;
    token_end = 1'b0;
    start_event = 1'b0;
    push_status = 1'b0;
    push_bist_idle = 1'b0;
    enter_ending = 1'b0;
    bist_in_event = 1'b0;
    if (in_valid && in_is_cfg) begin
      if (state == EV_IDLE || state == EV_OPEN) begin
        if (in_reg == REG_STATUS_REQUEST) begin
          in_take = ctrl_room && !owed;
          push_status = ctrl_room && !owed;
        end else if (in_reg == REG_BIST_START && state == EV_IDLE) begin
          in_take = ctrl_room && !owed;
          push_bist_idle = ctrl_room && !owed;
        end else if (in_reg == REG_BIST_START) begin
          in_take = a_free;
          send_token = a_free;
          token_end = 1'b1;
          enter_ending = a_free;
          bist_in_event = a_free;
        end else if (in_reg == REG_ERROR_CLEAR) begin
          // ERROR_CLEAR also waits until the split engine has taken every closed cluster, so that
          // it comes after their lane-limit sets.
          in_take = !owed && !clusters_waiting;
        end else begin
          // A register write waits for the owed tokens, so that it keeps its place after the
          // clusters of the event before it.
          in_take = !owed;
        end
      end
    end else if (in_valid) begin
      token_pad = in_pass;
      token_end = in_eoe;
      if (state == EV_IDLE) begin
        in_take = start_ready;
        start_event = start_ready;
        send_token = start_ready && (in_pass || in_eoe);
        enter_ending = start_ready && in_eoe;
      end else if (state == EV_OPEN) begin
        in_take = !(in_pass || in_eoe) || a_free;
        send_token = (in_pass || in_eoe) && a_free;
        enter_ending = in_eoe && a_free;
      end
    end
  end

  assign end_leave = (state == EV_ENDING) && finish_ready;
  assign push_end = end_leave && bist_pending;
  assign owed_end_push = end_owed && !close_any && ctrl_room;
  assign owed_start_push = start_owed && !end_owed && ctrl_room;

  // While the end token is owed, the ended event's clusters close first. They hold every root from its
  // lowest waiting one up, and the next event takes only labels below that. Nothing closes while the
  // start token is owed.
  assign close_from = end_owed ? end_from_q : (start_owed ? 9'd256 : 9'd0);

  // owed tokens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_owed <= 1'b0;
      start_owed <= 1'b0;
    end else if (core_restart) begin
      end_owed <= 1'b0;
      start_owed <= 1'b0;
    end else begin
      if (end_leave && !bist_pending) begin
        end_owed <= 1'b1;
      end else if (owed_end_push) begin
        end_owed <= 1'b0;
      end
      if (start_event && end_owed) begin
        start_owed <= 1'b1;
      end else if (owed_start_push) begin
        start_owed <= 1'b0;
      end
    end
  end

  logic owed_clk;

  clu_clock_gate u_owed_gate (
    .clk(clk),
    .enable(end_leave || start_event),
    .scan_en(scan_en),
    .gated_clk(owed_clk)
  );

  always_ff @(posedge owed_clk) begin
    if (end_leave) begin
      end_tag_q <= cur_tag;
      end_from_q <= close_any_q ? {1'b0, close_floor_q} : 9'd256;
      end_row_q <= close_row_q;
    end
    if (start_event) begin
      start_tag_q <= cur_tag + 4'd1;
      start_data_q <= {cfg_min_charge, cfg_charge_limit, cfg_size_limit, in_trigger};
    end
  end
  assign push_bist_after = (state == EV_BIST) && ctrl_room;

  // event state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= EV_IDLE;
      bist_pending <= 1'b0;
      cur_tag <= 4'hF;
    end else begin
      case (state)
        EV_IDLE: begin
          if (push_bist_idle) begin
            state <= EV_HALT;
          end else if (enter_ending) begin
            state <= EV_ENDING;
            bist_pending <= 1'b0;
          end else if (start_event) begin
            state <= EV_OPEN;
          end
        end
        EV_OPEN: begin
          if (enter_ending) begin
            state <= EV_ENDING;
            bist_pending <= bist_in_event;
          end
        end
        EV_ENDING: begin
          if (end_leave) begin
            state <= bist_pending ? EV_BIST : EV_IDLE;
          end
        end
        EV_BIST: begin
          if (push_bist_after) begin
            state <= EV_HALT;
          end
        end
        EV_HALT: begin
          if (core_restart) begin
            state <= EV_IDLE;
            cur_tag <= 4'hF;
          end
        end
        default: begin
          state <= EV_IDLE;
        end
      endcase
      if (start_event) begin
        cur_tag <= cur_tag + 4'd1;
      end
    end
  end

  logic threshold_clk;

  clu_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(start_event),
    .scan_en(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold_event <= cfg_threshold;
  end

  // configuration pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we <= 1'b0;
      cfg_we_late <= 1'b0;
    end else begin
      cfg_we <= in_valid && in_is_cfg && in_take;
      cfg_we_late <= cfg_we;
    end
  end

  logic cfg_enable;
  logic cfg_clk;

  assign cfg_enable = in_valid && in_is_cfg && in_take;

  clu_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_enable),
    .scan_en(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_reg <= in_reg;
    cfg_data <= in_charge;
  end

  // control tokens into the cluster queue
  always_comb begin
    ctrl_push = (start_event && !end_owed) || push_status || push_bist_idle || push_bist_after || push_end
                || owed_end_push || owed_start_push;
    ctrl_entry.tag = cur_tag;
    ctrl_entry.root = 8'd0;
    ctrl_entry.data = 64'd0;
    if (owed_end_push) begin
      ctrl_entry.kind = CQ_END;
      ctrl_entry.tag = end_tag_q;
    end else if (owed_start_push) begin
      ctrl_entry.kind = CQ_START;
      ctrl_entry.tag = start_tag_q;
      ctrl_entry.data = {25'd0, start_data_q};
    end else if (start_event) begin
      ctrl_entry.kind = CQ_START;
      ctrl_entry.tag = cur_tag + 4'd1;
      ctrl_entry.data = {25'd0, cfg_min_charge, cfg_charge_limit, cfg_size_limit, in_trigger};
    end else if (push_status) begin
      ctrl_entry.kind = CQ_STATUS;
    end else if (push_end) begin
      ctrl_entry.kind = CQ_END;
    end else begin
      ctrl_entry.kind = CQ_BIST;
    end
  end

  // read issue and fixed read latency

  token_t          a_token;
  logic [2:0][2:0] a_up_bank;
  logic [2:0][8:0] a_up_word;
  logic [2:0]      delay_valid;
  token_t          delay_token [3];
  logic [2:0][2:0] delay_bank [3];
  fetched_t        fetched;
  fetched_t        x_head;
  logic [2:0]      return_count;
  logic            x_valid;
  logic            x_advance;
  logic [3:0]      in_flight;
  logic [7:0]      read_bank;
  logic [8:0]      read_word [8];
  logic [7:0]      drain;
  logic [8:0]      wbuf_word [8];
  logic [31:0]     wbuf_data [8];
  logic [5:0]      wbuf_row [8];

  assign in_flight = {3'd0, delay_valid[0]} + {3'd0, delay_valid[1]} + {3'd0, delay_valid[2]} + {1'b0, return_count};
  assign a_issue = a_valid && (in_flight < 4'(RETURN_DEPTH));
  assign a_free = !a_valid || a_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (a_free) begin
      a_valid <= send_token;
    end
  end

  logic a_enable;
  logic a_clk;

  assign a_enable = a_free && send_token;

  clu_clock_gate u_a_gate (
    .clk(clk),
    .enable(a_enable),
    .scan_en(scan_en),
    .gated_clk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_token <= in_token;
    a_up_bank <= in_up_bank;
    a_up_word <= in_up_word;
  end

  // the three upper reads land in three different banks
  always_comb begin
    read_bank = 8'd0;
    for (int b = 0; b < 8; b++) begin
      read_word[b] = 9'd0;
    end
    for (int k = 0; k < 3; k++) begin
      if (a_issue && a_token.is_pad && a_token.up_valid[k]) begin
        read_bank[a_up_bank[k]] = 1'b1;
        read_word[a_up_bank[k]] = a_up_word[k];
      end
    end
  end

  // A read always wins its bank, and the bank write buffer drains in a cycle without one.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      drain[b] = wbuf_valid[b] && !read_bank[b];
      lfr_req[b] = read_bank[b] || wbuf_valid[b];
      lfr_we[b] = drain[b];
      lfr_addr[9*b +: 9] = read_bank[b] ? read_word[b] : wbuf_word[b];
      lfr_wdata[32*b +: 32] = wbuf_data[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 3'd0;
    end else begin
      delay_valid <= {delay_valid[1:0], a_issue};
    end
  end

  always_ff @(posedge clk) begin
    delay_token[0] <= a_token;
    delay_bank[0] <= a_up_bank;
    delay_token[1] <= delay_token[0];
    delay_bank[1] <= delay_bank[0];
    delay_token[2] <= delay_token[1];
    delay_bank[2] <= delay_bank[1];
  end

  // collect the upper words as they return; only words of this event count
  always_comb begin
    fetched.token = delay_token[2];
    for (int k = 0; k < 3; k++) begin
      logic [31:0] word;
      word = fr_rdata[32*delay_bank[2][k] +: 32];
      fetched.up[k].present = delay_token[2].is_pad && delay_token[2].up_valid[k]
                              && (word[FW_TAG_LSB +: 4] == cur_tag);
      fetched.up[k].label = word[FW_LABEL_LSB +: 8];
      fetched.up[k].index = word[FW_MAXIMA_LSB +: 8];
      fetched.up[k].charge = word[FW_CHARGE_LSB +: 12];
    end
  end

  always_comb begin
    if (rst_n && delay_valid[2] && delay_token[2].is_pad) begin
      for (int k = 0; k < 3; k++) begin
        assert (!delay_token[2].up_valid[k] || lfr_rvalid[delay_bank[2][k]]);
      end
    end
  end

  clu_small_fifo #(
    .DEPTH(RETURN_DEPTH),
    .WIDTH($bits(fetched_t))
  ) u_return_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(delay_valid[2]),
    .push_data(fetched),
    .pop(x_advance),
    .head(x_head),
    .count(return_count),
    .contents(),
    .occupied()
  );

  // neighbour resolve stage

  logic        l_valid;
  token_t      l_token;
  logic        l_pad_done;
  logic        l_pad_phase;
  logic        l_end_phase;
  logic        l_done;
  logic [2:0]  unused_l_up_valid;
  logic        pad_commit;
  logic        end_commit;
  logic        pad_stall;

  logic        hist_valid [HISTORY];
  logic [7:0]  hist_pending [HISTORY];
  logic [11:0] hist_address [HISTORY];
  logic [7:0]  hist_root [HISTORY];
  logic [7:0]  hist_index [HISTORY];
  logic [11:0] hist_charge [HISTORY];
  logic [2:0]  hist_kill [HISTORY];
  logic [7:0]  hist_pending_left [HISTORY];
  logic [11:0] hist_distance [HISTORY];

  logic        last_valid;
  logic [11:0] last_address;
  logic [11:0] last_charge;
  logic [7:0]  last_root;
  logic        last_has_entry;
  logic [7:0]  last_index;
  logic [5:0]  last_row;
  logic [2:0]  last_kill;

  logic [11:0] x_up_address [3];
  logic [2:0]  x_up_present;
  logic [2:0]  x_up_from_last;
  logic [2:0]  x_up_beats;
  logic [2:0]  x_up_from_history;
  logic [7:0]  x_up_history_root [3];
  logic [7:0]  x_table_first_root;
  logic [7:0]  x_table_second_root;
  logic [7:0]  x_up_index [3];
  logic [11:0] x_up_charge [3];
  logic [2:0]  x_up_killed;
  logic [4:0]  x_near_last;
  logic        x_left_present;
  logic        x_left_beats;
  logic [11:0] x_left_charge;
  logic [7:0]  x_first_label;
  logic        x_first_from_last;
  logic [7:0]  x_first_root;
  logic [7:0]  x_second_root;

  logic [2:0]  l_up_present;
  logic [2:0]  l_up_from_last;
  logic [2:0]  l_up_beats;
  logic [7:0]  l_up_index [3];
  logic [11:0] l_up_charge [3];
  logic [2:0]  l_up_killed;
  logic [4:0]  l_near_last;
  logic        l_left_present;
  logic        l_left_beats;
  logic        l_first_from_last;
  logic [7:0]  l_first_root;
  logic        l_second_from_last;
  logic [7:0]  l_second_root;

  logic        merge;
  logic [7:0]  merge_from;
  logic [7:0]  merge_into;

  assign x_valid = (return_count != 3'd0);
  assign x_advance = x_valid && (!l_valid || l_done);

  // measure each recent pad back from the head pad
  always_comb begin
    for (int j = 0; j < HISTORY; j++) begin
      hist_distance[j] = x_head.token.address - hist_address[j];
    end
  end

  // An upper pad comes from the pad being labeled now, else from the recent pads, else from
  // its bank. The recent pads cover every write that the bank read could have missed. A recent
  // pad brings its root, which follows merges, so only a label from the bank is looked up in
  // the merge table, and the lookup does not wait for the history search.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic        hit;
      logic [7:0]  root;
      logic [7:0]  index;
      logic [11:0] charge;
      x_up_address[k] = x_head.token.address + 12'(k) - 12'd81;
      x_up_from_last[k] = l_pad_phase && x_head.token.up_valid[k] && (l_token.address == x_up_address[k]);
      hit = 1'b0;
      root = 8'd0;
      index = 8'd0;
      charge = 12'd0;
      for (int j = 0; j < HISTORY; j++) begin
        if (hist_valid[j] && hist_distance[j] == 12'(81 - k)) begin
          hit = 1'b1;
          root = root | hist_root[j];
          index = index | hist_index[j];
          charge = charge | hist_charge[j];
        end
      end
      x_up_from_history[k] = !x_up_from_last[k] && hit && x_head.token.up_valid[k];
      x_up_history_root[k] = root;
      if (x_up_from_last[k]) begin
        x_up_present[k] = 1'b1;
        x_up_index[k] = 8'd0;
        x_up_charge[k] = l_token.charge;
      end else if (x_up_from_history[k]) begin
        x_up_present[k] = 1'b1;
        x_up_index[k] = index;
        x_up_charge[k] = charge;
      end else begin
        x_up_present[k] = x_head.up[k].present;
        x_up_index[k] = x_head.up[k].index;
        x_up_charge[k] = x_head.up[k].charge;
      end
      x_up_beats[k] = x_head.token.charge > x_up_charge[k];
    end
  end

  // A recent pad that killed an upper pad of the head pad overrides the index that the bank
  // or the history gave, because the rewrite of that word may not have reached the bank.
  // Kill flags are left, upper left, upper, upper right.
  always_comb begin
    x_up_killed = 3'b000;
    for (int j = 0; j < HISTORY; j++) begin
      if (hist_valid[j]) begin
        x_up_killed[0] = x_up_killed[0] || (hist_distance[j] == 12'd1 && hist_kill[j][1])
                         || (hist_distance[j] == 12'd2 && hist_kill[j][2])
                         || (hist_distance[j] == 12'd80 && hist_kill[j][0]);
        x_up_killed[1] = x_up_killed[1] || (hist_distance[j] == 12'd1 && hist_kill[j][2])
                         || (hist_distance[j] == 12'd79 && hist_kill[j][0]);
        x_up_killed[2] = x_up_killed[2] || (hist_distance[j] == 12'd78 && hist_kill[j][0]);
      end
    end
  end

  // place the head pad against the pad being labeled, whose kills are not yet in the history
  always_comb begin
    logic [11:0] distance;
    distance = x_head.token.address - l_token.address;
    x_near_last[0] = l_pad_phase && (distance == 12'd1);
    x_near_last[1] = l_pad_phase && (distance == 12'd2);
    x_near_last[2] = l_pad_phase && (distance == 12'd78);
    x_near_last[3] = l_pad_phase && (distance == 12'd79);
    x_near_last[4] = l_pad_phase && (distance == 12'd80);
  end

  // the left pad is the most recent pad if it sits one address below
  assign x_left_charge = l_pad_phase ? l_token.charge : last_charge;
  assign x_left_present = (x_head.token.col != 7'd0)
                          && (l_pad_phase ? (l_token.address == x_head.token.address - 12'd1)
                                          : (last_valid && last_address == x_head.token.address - 12'd1));
  assign x_left_beats = x_head.token.charge > x_left_charge;

  // roots of at most two upper pads: the middle one, or else the upper left, and the upper right
  // A middle pad that the bank holds is the first; else the bank's upper-left label is looked up,
  // which serves wherever the first pad comes from the bank.
  assign x_first_label = x_head.up[1].present ? x_head.up[1].label : x_head.up[0].label;
  assign x_first_from_last = x_up_present[1] ? x_up_from_last[1] : x_up_from_last[0];

  always_comb begin
    if (x_up_present[1]) begin
      x_first_root = x_up_from_history[1] ? x_up_history_root[1] : x_table_first_root;
    end else begin
      x_first_root = x_up_from_history[0] ? x_up_history_root[0] : x_table_first_root;
    end
    x_second_root = x_up_from_history[2] ? x_up_history_root[2] : x_table_second_root;
  end

  clu_merge_table u_merge_table (
    .clk(clk),
    .scan_en(scan_en),
    .take(pad_commit && take_label && label_free),
    .take_label(next_label[7:0]),
    .merge(pad_commit && merge),
    .merge_from(merge_from),
    .merge_into(merge_into),
    .first_label(x_first_label),
    .second_label(x_head.up[2].label),
    .first_root(x_table_first_root),
    .second_root(x_table_second_root),
    .root_map(root_map)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
      l_pad_done <= 1'b0;
    end else begin
      if (x_advance) begin
        l_valid <= 1'b1;
      end else if (l_done) begin
        l_valid <= 1'b0;
      end
      if (x_advance || l_done) begin
        l_pad_done <= 1'b0;
      end else if (pad_commit) begin
        l_pad_done <= 1'b1;
      end
    end
  end

  // x_advance comes late in the cycle, through the labeling stage's stall
  logic l_clk;

  clu_clock_gate u_l_gate (
    .clk(clk),
    .enable(x_advance),
    .scan_en(scan_en),
    .gated_clk(l_clk)
  );

  always_ff @(posedge l_clk) begin
    l_token <= x_head.token;
    l_up_present <= x_up_present;
    l_up_from_last <= x_up_from_last;
    l_up_beats <= x_up_beats;
    l_up_index <= x_up_index;
    l_up_charge <= x_up_charge;
    l_up_killed <= x_up_killed;
    l_near_last <= x_near_last;
    l_left_present <= x_left_present;
    l_left_beats <= x_left_beats;
    l_first_from_last <= x_first_from_last;
    l_first_root <= x_first_root;
    l_second_from_last <= x_up_from_last[2];
    l_second_root <= x_second_root;
  end

  // labeling stage

  logic        prev_merge;
  logic [7:0]  prev_merge_from;
  logic [7:0]  prev_merge_into;

  logic [8:0]  next_label;
  logic        zero_used;
  logic        label_free;
  logic [255:0] held;
  logic [7:0]  first_free;
  logic        free_any;

  logic [7:0]  first_root;
  logic [7:0]  second_root;
  logic [2:0]  up_live;
  logic [2:0]  killed_by_last;
  logic [7:0]  up_index [3];
  logic        any_neighbour;
  logic        group_valid;
  logic [7:0]  group_root;
  logic        take_label;
  logic [7:0]  pad_root;
  logic        beats_all;
  logic        new_entry;
  logic        entry_overflow;
  logic [7:0]  pad_index;
  logic [3:0]  kill_candidate;
  logic [7:0]  kill_candidate_index [4];
  logic [1:0]  kill;
  logic [7:0]  kill_index [2];
  logic [1:0]  kill_count;
  logic [63:0] pad_delta;

  logic [2:0]  pad_bank;
  logic [8:0]  pad_word;
  logic [8:0]  up_word_middle;
  logic [8:0]  kill_word [4];
  logic [7:0]  write_bank;
  logic [7:0]  bank_busy;
  logic [8:0]  write_word [8];
  logic [7:0]  write_index [8];
  logic [11:0] write_charge [8];
  logic [5:0]  write_row [8];

  logic        cur_valid;
  logic [7:0]  cur_root;
  logic        cur_fresh;
  logic [63:0] cur_delta;
  logic [63:0] cur_with_pad;
  logic        cur_valid_next;
  logic [7:0]  cur_root_next;
  logic        cur_fresh_next;
  logic [63:0] cur_delta_next;

  logic        op_push;
  logic        op_flush;
  logic        op_flush_fresh;
  logic        op_fold;
  logic        op_fold_copy;
  logic        op_full;
  logic        prev_block;
  logic        row_change;
  logic        hold_stale;
  logic [7:0]  hold_root_q;
  logic [5:0]  hold_row_q;

  logic        maxima_full;
  logic [255:0] touched_prev;
  logic [255:0] touched_cur;
  logic [255:0] close_add;
  logic        close_allowed;
  logic [255:0] touched_prev_next;
  logic [255:0] touched_cur_next;
  logic [7:0]  engine_root;
  logic [63:0] engine_data;
  logic        st_men;
  logic        st_wen;
  logic        st_ren;
  logic [7:0]  st_addr;
  logic [63:0] st_din;

  assign unused_l_up_valid = l_token.up_valid;
  assign l_pad_phase = l_valid && l_token.is_pad && !l_pad_done;
  assign l_end_phase = l_valid && l_token.is_end && (!l_token.is_pad || l_pad_done);

  // A pending write, of the pad or of a neighbour it killed, may not be pushed deeper than
  // PENDING_DEPTH in the recent pads, so that every read issued before the write drains
  // still finds the pad there.
  always_comb begin
    for (int j = 0; j < HISTORY; j++) begin
      hist_pending_left[j] = hist_valid[j] ? (hist_pending[j] & ~drain) : 8'd0;
    end
  end

  assign bank_busy = wbuf_valid & ~drain;
  assign pad_stall = (|(write_bank & bank_busy))
                     || (|hist_pending_left[PENDING_DEPTH])
                     || op_full
                     || maxima_full
                     || prev_block;
  assign pad_commit = l_pad_phase && !pad_stall;

  // Hold a pad that would overwrite what the engine may still read of the event before: a frame row
  // at or below the top row of its clusters, or a label at or above their lowest root, which is the
  // lowest label of its cluster. Maxima entries need no hold: a seed pass takes a candidate's charge and
  // address from its frame word and tells an entry that this event took again by its address.
  assign prev_block = prev_hold && (hold_stale || l_token.row >= hold_row_q
                                    || (take_label && label_free && next_label[7:0] >= hold_root_q));
  assign end_commit = l_end_phase && !op_full;
  assign l_done = (pad_commit && !l_token.is_end) || end_commit;

  // correct the resolve stage for the pad labeled one cycle earlier
  assign first_root = l_first_from_last ? last_root
                                        : ((prev_merge && l_first_root == prev_merge_from) ? prev_merge_into : l_first_root);
  assign second_root = l_second_from_last ? last_root
                                          : ((prev_merge && l_second_root == prev_merge_from) ? prev_merge_into : l_second_root);

  // drop the upper entries that the pad labeled one cycle earlier has killed
  assign killed_by_last[0] = (l_near_last[0] && last_kill[1]) || (l_near_last[1] && last_kill[2])
                             || (l_near_last[4] && last_kill[0]);
  assign killed_by_last[1] = (l_near_last[0] && last_kill[2]) || (l_near_last[3] && last_kill[0]);
  assign killed_by_last[2] = l_near_last[2] && last_kill[0];

  // A killed pad has index 0 in its frame word, so a nonzero index is a held entry.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      up_index[k] = l_up_from_last[k] ? last_index : l_up_index[k];
      up_live[k] = l_up_from_last[k] ? last_has_entry
                                     : ((l_up_index[k] != 8'd0) && !l_up_killed[k] && !killed_by_last[k]);
    end
  end

  // Touching neighbours of the middle upper pad are already one cluster, so only the
  // left or upper-left group and the upper-right pad can meet here.
  assign any_neighbour = l_left_present || (|l_up_present);
  assign label_free = !next_label[8];

  always_comb begin
    merge = 1'b0;
    merge_from = 8'd0;
    merge_into = 8'd0;
    group_valid = l_left_present || l_up_present[0] || l_up_present[1];
    group_root = l_left_present ? last_root : first_root;
    if (!l_up_present[1] && group_valid && l_up_present[2] && group_root != second_root) begin
      merge = 1'b1;
      merge_from = (group_root > second_root) ? group_root : second_root;
      merge_into = (group_root > second_root) ? second_root : group_root;
    end
    take_label = !any_neighbour;
    if (take_label) begin
      pad_root = label_free ? next_label[7:0] : 8'd0;
    end else if (merge) begin
      pad_root = merge_into;
    end else if (group_valid) begin
      pad_root = group_root;
    end else begin
      pad_root = second_root;
    end
  end

  // local maxima by the beat rule; a later pad beats an earlier one only with more charge
  always_comb begin
    beats_all = (!l_left_present || l_left_beats);
    for (int k = 0; k < 3; k++) begin
      beats_all = beats_all && (!l_up_present[k] || l_up_beats[k]);
    end
    kill_candidate[0] = l_left_present && l_left_beats && last_has_entry;
    kill_candidate_index[0] = last_index;
    for (int k = 0; k < 3; k++) begin
      kill_candidate[k+1] = l_up_present[k] && l_up_beats[k] && up_live[k];
      kill_candidate_index[k+1] = up_index[k];
    end
    kill = 2'b00;
    kill_index[0] = 8'd0;
    kill_index[1] = 8'd0;
    for (int n = 0; n < 4; n++) begin
      if (kill_candidate[n] && !kill[0]) begin
        kill[0] = 1'b1;
        kill_index[0] = kill_candidate_index[n];
      end else if (kill_candidate[n] && !kill[1]) begin
        kill[1] = 1'b1;
        kill_index[1] = kill_candidate_index[n];
      end
    end
    kill_count = {1'b0, kill[0]} + {1'b0, kill[1]};
  end

  // A candidate that killed a neighbour takes over its entry, which frees it before the
  // candidate asks, so a pad can take an entry even when all 255 were held.
  assign new_entry = beats_all && (kill[0] || free_any);
  assign entry_overflow = beats_all && !kill[0] && !free_any;
  assign pad_index = !new_entry ? 8'd0 : (kill[0] ? kill_index[0] : first_free);

  always_comb begin
    if (rst_n && pad_commit) begin
      assert ($countones(kill_candidate) <= 2);
    end
  end

  // statistics contribution of the pad; a label-0 pad marks its cluster as overflowed
  assign pad_delta[ST_COUNT_LSB +: 8] = 8'd1;
  assign pad_delta[ST_CHARGE_LSB +: 20] = {8'd0, l_token.charge};
  assign pad_delta[ST_RMIN_LSB +: 6] = l_token.row;
  assign pad_delta[ST_RMAX_LSB +: 6] = l_token.row;
  assign pad_delta[ST_CMIN_LSB +: 7] = l_token.col;
  assign pad_delta[ST_CMAX_LSB +: 7] = l_token.col;
  assign pad_delta[ST_MAXIMA_LSB +: 8] = {7'd0, new_entry} - {6'd0, kill_count};
  assign pad_delta[ST_OVERFLOW_BIT] = entry_overflow || (pad_root == 8'd0);
  assign pad_delta[63] = 1'b0;

  clu_stats_sum u_pad_sum (
    .entry(cur_delta),
    .delta(pad_delta),
    .sum(cur_with_pad)
  );

  // The current root collects a delta in registers. A root change flushes it to the
  // statistics engine, and a merge folds the merged root's entry into the kept one.
  always_comb begin
    op_flush = 1'b0;
    op_flush_fresh = cur_fresh;
    op_fold = 1'b0;
    op_fold_copy = 1'b0;
    cur_valid_next = cur_valid;
    if (pad_commit) begin
      cur_valid_next = 1'b1;
      if (merge && cur_valid && cur_root == merge_from) begin
        op_fold = !cur_fresh;
      end else if (merge && cur_valid && cur_root == merge_into) begin
        op_fold = 1'b1;
        op_fold_copy = cur_fresh;
      end else if (merge) begin
        op_flush = cur_valid;
        op_fold = 1'b1;
      end else if (!(cur_valid && cur_root == pad_root)) begin
        op_flush = cur_valid;
      end
    end else if (end_commit) begin
      op_flush = cur_valid;
      cur_valid_next = 1'b0;
    end
    op_push = op_flush || op_fold;
  end

  // The root, its fresh flag and its delta change only when a pad commits, and then take these.
  always_comb begin
    if (merge && cur_valid && cur_root == merge_from) begin
      cur_root_next = merge_into;
      cur_fresh_next = 1'b0;
      cur_delta_next = cur_with_pad;
    end else if (merge && cur_valid && cur_root == merge_into) begin
      cur_root_next = cur_root;
      cur_fresh_next = 1'b0;
      cur_delta_next = cur_with_pad;
    end else if (merge) begin
      cur_root_next = merge_into;
      cur_fresh_next = 1'b0;
      cur_delta_next = pad_delta;
    end else if (cur_valid && cur_root == pad_root) begin
      cur_root_next = cur_root;
      cur_fresh_next = cur_fresh;
      cur_delta_next = cur_with_pad;
    end else begin
      cur_root_next = pad_root;
      cur_fresh_next = take_label && (label_free || !zero_used);
      cur_delta_next = pad_delta;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else begin
      cur_valid <= cur_valid_next;
    end
  end

  // pad_commit comes late in the cycle, through the labeling stage's stall. Each group that it
  // loads has a gate of its own, placed with its flops.
  logic cur_root_clk;

  clu_clock_gate u_cur_root_gate (
    .clk(clk),
    .enable(pad_commit),
    .scan_en(scan_en),
    .gated_clk(cur_root_clk)
  );

  always_ff @(posedge cur_root_clk) begin
    cur_root <= cur_root_next;
    cur_fresh <= cur_fresh_next;
    cur_delta <= cur_delta_next;
  end

  // label counter and the most recent pad
  logic next_label_enable;
  logic next_label_clk;

  assign next_label_enable = start_event || (pad_commit && take_label && label_free);

  clu_clock_gate u_next_label_gate (
    .clk(clk),
    .enable(next_label_enable),
    .scan_en(scan_en),
    .gated_clk(next_label_clk)
  );

  always_ff @(posedge next_label_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_label <= 9'd1;
    end else begin
      next_label <= start_event ? 9'd1 : next_label + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_used <= 1'b0;
      last_valid <= 1'b0;
      prev_merge <= 1'b0;
      err_labels_set <= 1'b0;
      err_maxima_set <= 1'b0;
    end else begin
      err_labels_set <= pad_commit && take_label && !label_free;
      err_maxima_set <= pad_commit && entry_overflow;
      if (start_event) begin
        zero_used <= 1'b0;
        last_valid <= 1'b0;
        prev_merge <= 1'b0;
      end else if (pad_commit) begin
        if (take_label && !label_free) begin
          zero_used <= 1'b1;
        end
        last_valid <= 1'b1;
        prev_merge <= merge;
      end
    end
  end

  logic last_clk;

  clu_clock_gate u_last_gate (
    .clk(clk),
    .enable(pad_commit),
    .scan_en(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_address <= l_token.address;
    last_charge <= l_token.charge;
    last_root <= pad_root;
    last_has_entry <= new_entry;
    last_index <= pad_index;
    last_row <= l_token.row;
    prev_merge_from <= merge_from;
    prev_merge_into <= merge_into;
    last_kill <= {kill_candidate[3:2], kill_candidate[0]};
  end

  // The labeler holds back the event's pads while the engine may still read the event before.
  logic         release_prev;
  logic         held_unknown;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_hold <= 1'b0;
      held_unknown <= 1'b1;
    end else if (core_restart) begin
      prev_hold <= 1'b0;
      held_unknown <= 1'b1;
    end else if (start_event) begin
      prev_hold <= 1'b1;
      held_unknown <= 1'b0;
    end else if (release_prev) begin
      prev_hold <= 1'b0;
    end
  end

  // Entry 0 is reserved, so it stays held.
  logic [255:0] held_next;

  always_comb begin
    held_next = held;
    if (start_event) begin
      held_next = 256'd1;
    end else if (pad_commit) begin
      if (new_entry && !kill[0]) begin
        held_next[pad_index] = 1'b1;
      end
      if (kill[0] && !new_entry) begin
        held_next[kill_index[0]] = 1'b0;
      end
      if (kill[1]) begin
        held_next[kill_index[1]] = 1'b0;
      end
    end
  end

  // A byte of held entries is clocked when one of its entries may change, and each entry keeps
  // its own condition in held_next, because a pad sets and clears different entries.
  for (genvar g = 0; g < 32; g++) begin : g_held
    logic [7:0] held_byte;
    logic       byte_enable;
    logic       byte_clk;

    assign byte_enable = start_event
                         || (pad_commit && ((new_entry && !kill[0] && pad_index[7:3] == 5'(g))
                                            || (kill[0] && !new_entry && kill_index[0][7:3] == 5'(g))
                                            || (kill[1] && kill_index[1][7:3] == 5'(g))));

    clu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(byte_enable),
      .scan_en(scan_en),
      .gated_clk(byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      held_byte <= held_next[8*g +: 8];
    end

    assign held[8*g +: 8] = held_byte;
  end

  // Search the held entries a cycle ahead, in two halves of a tree, to keep the search out of
  // the labeling cycle. The pad then takes a searched index that the last pad did not take, or
  // an index that the last pad freed, which keeps the count of free entries exact.
  logic [15:0] group_full;
  logic [3:0]  group_low;
  logic [3:0]  group_high;
  logic [3:0]  bit_low;
  logic [3:0]  bit_high;
  logic [7:0]  search_low_q;
  logic [7:0]  search_high_q;
  logic        search_some_q;
  logic        search_two_q;
  logic [7:0]  taken_q;
  logic        took_q;
  logic [7:0]  freed_q [2];
  logic [1:0]  freed_valid_q;

  // find the free groups
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_full[g] = &held[16 * g +: 16];
    end
  end

  // find the lowest and highest free groups
  always_comb begin
    group_low = 4'd0;
    group_high = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (!group_full[g]) begin
        group_low = 4'(g);
      end
    end
    for (int g = 0; g < 16; g++) begin
      if (!group_full[g]) begin
        group_high = 4'(g);
      end
    end
  end

  // find the free entries inside those groups
  always_comb begin
    bit_low = 4'd0;
    bit_high = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (!held[16 * group_low + b]) begin
        bit_low = 4'(b);
      end
    end
    for (int b = 0; b < 16; b++) begin
      if (!held[16 * group_high + b]) begin
        bit_high = 4'(b);
      end
    end
  end

  // register the search and what the last pad took and freed
  always_ff @(posedge clk) begin
    // The first event after a reset or BIST finds every entry free.
    if (start_event && held_unknown) begin
      search_low_q <= 8'd1;
      search_high_q <= 8'd255;
      search_some_q <= 1'b1;
      search_two_q <= 1'b1;
    end else begin
      search_low_q <= {group_low, bit_low};
      search_high_q <= {group_high, bit_high};
      search_some_q <= !(&group_full);
      search_two_q <= {group_low, bit_low} != {group_high, bit_high};
    end
    if (start_event) begin
      took_q <= 1'b0;
      freed_valid_q <= 2'b00;
    end else begin
      took_q <= pad_commit && new_entry && !kill[0];
      freed_valid_q[0] <= pad_commit && kill[0] && !new_entry;
      freed_valid_q[1] <= pad_commit && kill[1];
    end
    taken_q <= pad_index;
    freed_q[0] <= kill_index[0];
    freed_q[1] <= kill_index[1];
  end

  // choose an index that is free now
  always_comb begin
    free_any = 1'b1;
    if (search_some_q && !(took_q && taken_q == search_low_q)) begin
      first_free = search_low_q;
    end else if (search_two_q && !(took_q && taken_q == search_high_q)) begin
      first_free = search_high_q;
    end else if (freed_valid_q[0]) begin
      first_free = freed_q[0];
    end else if (freed_valid_q[1]) begin
      first_free = freed_q[1];
    end else begin
      first_free = 8'd0;
      free_any = 1'b0;
    end
  end

  // recent pads; the pending writes drain in any cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < HISTORY; j++) begin
        hist_pending[j] <= 8'd0;
      end
    end else if (start_event) begin
      for (int j = 0; j < HISTORY; j++) begin
        hist_pending[j] <= 8'd0;
      end
    end else if (pad_commit) begin
      for (int j = 1; j < HISTORY; j++) begin
        hist_pending[j] <= hist_pending_left[j-1];
      end
      hist_pending[0] <= write_bank;
    end else begin
      for (int j = 0; j < HISTORY; j++) begin
        hist_pending[j] <= hist_pending_left[j];
      end
    end
  end

  logic hist_valid_enable;
  logic hist_valid_clk;

  assign hist_valid_enable = start_event || pad_commit;

  clu_clock_gate u_hist_valid_gate (
    .clk(clk),
    .enable(hist_valid_enable),
    .scan_en(scan_en),
    .gated_clk(hist_valid_clk)
  );

  always_ff @(posedge hist_valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < HISTORY; j++) begin
        hist_valid[j] <= 1'b0;
      end
    end else if (start_event) begin
      for (int j = 0; j < HISTORY; j++) begin
        hist_valid[j] <= 1'b0;
      end
    end else begin
      for (int j = 1; j < HISTORY; j++) begin
        hist_valid[j] <= hist_valid[j-1];
      end
      hist_valid[0] <= 1'b1;
    end
  end

  logic hist_clk;

  clu_clock_gate u_hist_gate (
    .clk(clk),
    .enable(pad_commit),
    .scan_en(scan_en),
    .gated_clk(hist_clk)
  );

  always_ff @(posedge hist_clk) begin
    for (int j = 1; j < HISTORY; j++) begin
      hist_address[j] <= hist_address[j-1];
      hist_root[j] <= (merge && hist_root[j-1] == merge_from) ? merge_into : hist_root[j-1];
      hist_index[j] <= hist_index[j-1];
      hist_charge[j] <= hist_charge[j-1];
      hist_kill[j] <= hist_kill[j-1];
    end
    hist_address[0] <= l_token.address;
    hist_root[0] <= pad_root;
    hist_index[0] <= pad_index;
    hist_charge[0] <= l_token.charge;
    hist_kill[0] <= {kill_candidate[3:2], kill_candidate[0]};
  end

  // Place the pad in the frame here rather than carry its place down the read pipeline.
  assign pad_bank = {l_token.row[0], l_token.col[1:0]};
  assign pad_word = {l_token.row[5:1], 4'd0} + {2'd0, l_token.row[5:1], 2'd0} + {4'd0, l_token.col[6:2]};

  // frame words of the killed neighbours, left, upper left, upper and upper right
  assign up_word_middle = pad_word - (l_token.row[0] ? 9'd0 : 9'd20);
  assign kill_word[0] = pad_word - {8'd0, l_token.col[1:0] == 2'd0};
  assign kill_word[1] = up_word_middle - {8'd0, l_token.col[1:0] == 2'd0};
  assign kill_word[2] = up_word_middle;
  assign kill_word[3] = up_word_middle + {8'd0, l_token.col[1:0] == 2'd3};

  // The pad and its four earlier neighbours lie in five different banks, so each bank takes
  // at most one write per pad. A killed neighbour is rewritten with index 0.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [1:0] offset;
      offset = 2'(b) - l_token.col[1:0];
      write_bank[b] = 1'b0;
      write_word[b] = pad_word;
      write_index[b] = 8'd0;
      write_charge[b] = l_token.charge;
      write_row[b] = l_token.row;
      if (3'(b) == pad_bank) begin
        write_bank[b] = 1'b1;
        write_index[b] = pad_index;
      end else if ((b >= 4) == l_token.row[0]) begin
        write_bank[b] = (offset == 2'd3) && kill_candidate[0];
        write_word[b] = kill_word[0];
        write_charge[b] = last_charge;
      end else begin
        write_row[b] = l_token.row - 6'd1;
        if (offset == 2'd3) begin
          write_bank[b] = kill_candidate[1];
          write_word[b] = kill_word[1];
          write_charge[b] = l_up_charge[0];
        end else if (offset == 2'd0) begin
          write_bank[b] = kill_candidate[2];
          write_word[b] = kill_word[2];
          write_charge[b] = l_up_charge[1];
        end else begin
          write_bank[b] = (offset == 2'd1) && kill_candidate[3];
          write_word[b] = kill_word[3];
          write_charge[b] = l_up_charge[2];
        end
      end
    end
  end

  // bank write buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wbuf_valid <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (pad_commit && write_bank[b]) begin
          wbuf_valid[b] <= 1'b1;
        end else if (drain[b]) begin
          wbuf_valid[b] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_wbuf
    logic [8:0]  word;
    logic [31:0] data;
    logic [5:0]  row;
    logic        bank_enable;
    logic        bank_clk;

    assign bank_enable = pad_commit && write_bank[b];

    clu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(bank_enable),
      .scan_en(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      word <= write_word[b];
      data <= {cur_tag, pad_root, write_index[b], write_charge[b]};
      row <= write_row[b];
    end

    assign wbuf_word[b] = word;
    assign wbuf_data[b] = data;
    assign wbuf_row[b] = row;
  end

  // cluster close

  // Root 0 collects every overflow pad of the event, so it closes only at the event end.
  always_comb begin
    logic [255:0] prev_next;
    logic [255:0] cur_next;
    close_add = '0;
    prev_next = touched_prev;
    cur_next = touched_cur;
    if (pad_commit) begin
      if (last_valid && l_token.row == last_row + 6'd1) begin
        close_add = touched_prev & ~touched_cur;
        prev_next = touched_cur;
        cur_next = '0;
      end else if (last_valid && l_token.row != last_row) begin
        close_add = touched_prev | touched_cur;
        prev_next = '0;
        cur_next = '0;
      end
      if (merge) begin
        prev_next[merge_from] = 1'b0;
        cur_next[merge_from] = 1'b0;
      end
      if (pad_root != 8'd0) begin
        cur_next[pad_root] = 1'b1;
      end
    end else if (end_commit) begin
      close_add = touched_prev | touched_cur;
      close_add[0] = zero_used;
      prev_next = '0;
      cur_next = '0;
    end
    touched_prev_next = prev_next;
    touched_cur_next = cur_next;
  end

  // A byte of touched_prev or touched_cur is clocked only when one of its bits may change: at an
  // event end, at a row change, in the byte of a merged root and, for touched_cur, in the byte of
  // the pad's root. Each bit keeps its own next state.
  assign row_change = last_valid && (l_token.row != last_row);

  for (genvar g = 0; g < 32; g++) begin : g_touched
    logic [7:0] prev_byte;
    logic [7:0] cur_byte;
    logic       prev_enable;
    logic       cur_enable;
    logic       prev_clk;
    logic       cur_clk;

    assign prev_enable = end_commit || (pad_commit && (row_change || (merge && merge_from[7:3] == 5'(g))));
    assign cur_enable = prev_enable || (pad_commit && pad_root != 8'd0 && pad_root[7:3] == 5'(g));

    clu_clock_gate u_prev_gate (
      .clk(clk),
      .enable(prev_enable),
      .scan_en(scan_en),
      .gated_clk(prev_clk)
    );

    clu_clock_gate u_cur_gate (
      .clk(clk),
      .enable(cur_enable),
      .scan_en(scan_en),
      .gated_clk(cur_clk)
    );

    always_ff @(posedge prev_clk or negedge rst_n) begin
      if (!rst_n) begin
        prev_byte <= '0;
      end else begin
        prev_byte <= touched_prev_next[8*g +: 8];
      end
    end

    always_ff @(posedge cur_clk or negedge rst_n) begin
      if (!rst_n) begin
        cur_byte <= '0;
      end else begin
        cur_byte <= touched_cur_next[8*g +: 8];
      end
    end

    assign touched_prev[8*g +: 8] = prev_byte;
    assign touched_cur[8*g +: 8] = cur_byte;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_reached <= 1'b0;
    end else begin
      if (end_commit) begin
        end_reached <= 1'b1;
      end else if (end_leave) begin
        end_reached <= 1'b0;
      end
    end
  end

  // A cluster closed at a row change or the end has its last row at most one row above the stream,
  // and one that goes to the engine is at most 16 rows high. The bound is the lowest over all closes
  // that wait, and starts again when none wait.
  logic [5:0] close_row_next;

  assign close_row_next = (last_row > 6'd16) ? last_row - 6'd16 : 6'd0;

  // The raise is taken a cycle late, because the closes come late in the cycle with the pad's commit.
  // An event ends only once the closes were all closable a cycle before, so that the registered
  // lowest root counts every one of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_raise_q <= 1'b0;
      close_first_q <= 1'b0;
      close_raise_row_q <= 6'd0;
      close_any_q <= 1'b0;
      close_floor_q <= 8'hFF;
      owed_q <= 1'b0;
    end else begin
      owed_q <= owed;
      close_raise_q <= |close_add;
      close_first_q <= !close_all_any;
      close_raise_row_q <= close_row_next;
      close_any_q <= close_any;
      close_floor_q <= close_floor;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_row_q <= 6'd0;
    end else if (close_raise_q && (close_first_q || close_raise_row_q < close_row_q)) begin
      close_row_q <= close_raise_row_q;
    end
  end

  // A cluster goes out only once its pads are in the frame and its maxima written, because
  // the split engine reads both. Buffered pads of the last two rows belong to open clusters.
  always_comb begin
    close_allowed = maxima_idle;
    for (int b = 0; b < 8; b++) begin
      if (wbuf_valid[b] && (end_reached || {1'b0, wbuf_row[b]} + 7'd1 < {1'b0, last_row})) begin
        close_allowed = 1'b0;
      end
    end
    // While the end token is owed only the ended event's clusters can close, and its writes are done.
    if (end_owed) begin
      close_allowed = 1'b1;
    end
  end

  clu_stats_engine u_stats_engine (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .op_push(op_push),
    .op_flush(op_flush),
    .op_flush_root(cur_root),
    .op_flush_fresh(op_flush_fresh),
    .op_flush_delta(cur_delta),
    .op_fold(op_fold),
    .op_fold_from(merge_from),
    .op_fold_into(merge_into),
    .op_fold_copy(op_fold_copy),
    .op_full(op_full),
    .close_add(close_add),
    .close_allowed(close_allowed),
    .close_from(close_from),
    .cq_count(cq_count),
    .cq_reserved(engine_reserved),
    .cq_push(engine_push),
    .cq_push_root(engine_root),
    .cq_push_data(engine_data),
    .busy(engine_busy),
    .ops_busy(ops_busy),
    .close_any(close_any),
    .close_all_any(close_all_any),
    .close_floor(close_floor),
    .st_men(st_men),
    .st_wen(st_wen),
    .st_ren(st_ren),
    .st_addr(st_addr),
    .st_din(st_din),
    .st_rdata(st_dout_q)
  );

  clu_sram_1p #(
    .WORDS(256),
    .BITS(64)
  ) u_stats (
    .clk(clk),
    .scan_en(scan_en),
    .men(st_men),
    .wen(st_wen),
    .ren(st_ren),
    .addr(st_addr),
    .din(st_din),
    .bm({64{1'b1}}),
    .bist_en(bist_st_en),
    .bist_men(bist_st_men),
    .bist_wen(bist_st_wen),
    .bist_ren(bist_st_ren),
    .bist_addr(bist_st_addr),
    .bist_din(bist_st_din),
    .dout_q(st_dout_q)
  );

  // cluster queue

  queue_entry_t engine_entry;
  queue_entry_t cq_in;
  queue_entry_t cq_head;
  logic [CQ_DEPTH*$bits(queue_entry_t)-1:0] cq_contents;
  logic [CQ_DEPTH-1:0] cq_occupied;

  assign engine_entry.kind = CQ_CLUSTER;
  assign engine_entry.tag = end_owed ? end_tag_q : cur_tag;
  assign engine_entry.root = engine_root;
  assign engine_entry.data = engine_data;
  assign cq_in = engine_push ? engine_entry : ctrl_entry;

  clu_small_fifo #(
    .DEPTH(CQ_DEPTH),
    .WIDTH($bits(queue_entry_t))
  ) u_cluster_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(engine_push || ctrl_push),
    .push_data(cq_in),
    .pop(cq_valid && cq_ready),
    .head(cq_head),
    .count(cq_count),
    .contents(cq_contents),
    .occupied(cq_occupied)
  );

  always_comb begin
    if (rst_n) begin
      assert (!(engine_push && ctrl_push));
    end
  end

  // Check that every cluster goes out between its event's start and end tokens.
  logic       queue_open;
  logic [3:0] queue_open_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_open <= 1'b0;
      queue_open_tag <= 4'd0;
    end else if (core_restart) begin
      queue_open <= 1'b0;
    end else if (ctrl_push && ctrl_entry.kind == CQ_START) begin
      queue_open <= 1'b1;
      queue_open_tag <= ctrl_entry.tag;
    end else if (ctrl_push && ctrl_entry.kind == CQ_END) begin
      queue_open <= 1'b0;
    end
  end

  always_comb begin
    if (rst_n) begin
      assert (!(engine_push && !(queue_open && engine_entry.tag == queue_open_tag)));
      assert (!(ctrl_push && ctrl_entry.kind == CQ_START && queue_open));
      assert (!(ctrl_push && ctrl_entry.kind == CQ_END && !(queue_open && ctrl_entry.tag == queue_open_tag)));
    end
  end

  assign cq_valid = (cq_count != 3'd0);
  assign cq_type = cq_head.kind;
  assign cq_tag = cq_head.tag;
  assign cq_root = cq_head.root;
  assign cq_data = cq_head.data;
  // A word held in the input register, such as a first hit that waits for frame_ready, is owed a record.
  assign lab_idle = (state == EV_IDLE) && (cq_count == 3'd0) && !in_valid && !owed;

  // clusters of the event before the current one, from the queue to the engine's contexts
  logic         hold_any_now;
  logic         clusters_waiting;
  logic [7:0]   hold_root_now;
  logic [5:0]   hold_row_now;
  logic         hold_any_q;
  logic [3:0]   hold_tag_q;

  assign hold_tag = cur_tag - 4'd1;

  localparam int HOLD_SOURCES = 8;

  logic [HOLD_SOURCES-1:0] hold_from;
  logic [7:0]              hold_roots [HOLD_SOURCES];
  logic [5:0]              hold_rows [HOLD_SOURCES];

  // the engine, the filter, the closes behind an owed end token, each queue entry, and one spare
  always_comb begin
    queue_entry_t entry;
    for (int i = 0; i < HOLD_SOURCES; i++) begin
      hold_from[i] = 1'b0;
      hold_roots[i] = 8'hFF;
      hold_rows[i] = 6'h3F;
    end
    hold_from[0] = eng_hold_any;
    hold_roots[0] = eng_hold_root;
    hold_rows[0] = eng_hold_row;
    if (flt_valid && flt_op == CQ_CLUSTER && flt_tag == hold_tag) begin
      hold_from[1] = 1'b1;
      hold_roots[1] = flt_root;
      hold_rows[1] = flt_rmin;
    end
    // The next event's labels stay below the ended event's closable roots until its end token is out.
    if (end_owed && end_tag_q == hold_tag) begin
      hold_from[2] = 1'b1;
      hold_roots[2] = end_from_q[8] ? 8'hFF : end_from_q[7:0];
      hold_rows[2] = end_row_q;
    end
    // Closed clusters that the split engine has not yet taken hold ERROR_CLEAR back.
    clusters_waiting = flt_valid && flt_op == CQ_CLUSTER;
    for (int e = 0; e < CQ_DEPTH; e++) begin
      entry = cq_contents[$bits(queue_entry_t)*e +: $bits(queue_entry_t)];
      if (cq_occupied[e] && entry.kind == CQ_CLUSTER) begin
        clusters_waiting = 1'b1;
      end
      if (cq_occupied[e] && entry.kind == CQ_CLUSTER && entry.tag == hold_tag) begin
        hold_from[3+e] = 1'b1;
        hold_roots[3+e] = entry.root;
        hold_rows[3+e] = entry.data[ST_RMIN_LSB +: 6];
      end
    end
  end

  // take the lowest root and row in a tree of pairs
  always_comb begin
    logic [7:0] roots [HOLD_SOURCES];
    logic [5:0] rows [HOLD_SOURCES];
    for (int i = 0; i < HOLD_SOURCES; i++) begin
      roots[i] = hold_roots[i];
      rows[i] = hold_rows[i];
    end
    for (int width = HOLD_SOURCES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        roots[i] = (roots[2*i+1] < roots[2*i]) ? roots[2*i+1] : roots[2*i];
        rows[i] = (rows[2*i+1] < rows[2*i]) ? rows[2*i+1] : rows[2*i];
      end
    end
    hold_any_now = |hold_from;
    hold_root_now = roots[0];
    hold_row_now = rows[0];
  end

  // The set only shrinks while an event is open, so the registered copy is a safe bound. It counts
  // only for the tag it was taken for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_any_q <= 1'b1;
      hold_tag_q <= 4'd0;
      hold_root_q <= 8'd0;
      hold_row_q <= 6'd0;
    end else begin
      hold_any_q <= hold_any_now;
      hold_tag_q <= hold_tag;
      hold_root_q <= hold_root_now;
      hold_row_q <= hold_row_now;
    end
  end

  assign hold_stale = hold_tag_q != hold_tag;
  assign release_prev = prev_hold && !start_event && !core_restart && !hold_stale && !hold_any_q;

  // maxima entries

  maxima_op_t   maxima_in;
  maxima_op_t   maxima_head;
  logic [2:0]   maxima_count;
  logic [2:0]   maxima_parts;
  logic [2:0]   maxima_done;
  logic [2:0]   maxima_left;
  logic [2:0]   maxima_pick;
  logic         maxima_issue;
  logic         maxima_pop;
  logic         mx_men;
  logic         mx_wen;
  logic         mx_ren;
  logic [7:0]   mx_addr_q;
  logic [31:0]  mx_din;
  logic [31:0]  mx_bm;
  logic [2:0]   mx_read_pipe;

  assign maxima_in.create = new_entry;
  assign maxima_in.create_index = pad_index;
  assign maxima_in.create_data = {l_token.address, l_token.charge};
  assign maxima_in.kill = {kill[1], kill[0] && !new_entry};
  assign maxima_in.kill_first = kill_index[0];
  assign maxima_in.kill_second = kill_index[1];

  clu_small_fifo #(
    .DEPTH(MAXIMA_DEPTH),
    .WIDTH($bits(maxima_op_t))
  ) u_maxima_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(pad_commit && (new_entry || (|kill))),
    .push_data(maxima_in),
    .pop(maxima_pop),
    .head(maxima_head),
    .count(maxima_count),
    .contents(),
    .occupied()
  );

  assign maxima_full = (maxima_count == 3'(MAXIMA_DEPTH));
  assign maxima_idle = (maxima_count == 3'd0);

  // one write a cycle: the new entry, then each kill as a masked write of the live bit
  assign maxima_parts = {maxima_head.kill[1], maxima_head.kill[0], maxima_head.create};
  assign maxima_left = maxima_parts & ~maxima_done;
  assign maxima_pick = maxima_left & (~maxima_left + 3'd1);
  assign maxima_issue = (maxima_count != 3'd0);
  assign maxima_pop = maxima_issue && ((maxima_left & ~maxima_pick) == 3'd0);
  assign mx_gnt = mx_req && !maxima_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maxima_done <= 3'd0;
      mx_men <= 1'b0;
      mx_wen <= 1'b0;
      mx_ren <= 1'b0;
      mx_read_pipe <= 3'd0;
    end else begin
      if (maxima_pop) begin
        maxima_done <= 3'd0;
      end else if (maxima_issue) begin
        maxima_done <= maxima_done | maxima_pick;
      end
      mx_men <= maxima_issue || mx_gnt;
      mx_wen <= maxima_issue;
      mx_ren <= !maxima_issue && mx_gnt;
      mx_read_pipe <= {mx_read_pipe[1:0], mx_gnt};
    end
  end

  always_ff @(posedge clk) begin
    if (maxima_issue && maxima_pick[0]) begin
      mx_addr_q <= maxima_head.create_index;
      mx_din <= {1'b1, 7'd0, maxima_head.create_data};
      mx_bm <= '1;
    end else if (maxima_issue) begin
      mx_addr_q <= maxima_pick[1] ? maxima_head.kill_first : maxima_head.kill_second;
      mx_din <= 32'd0;
      mx_bm <= 32'h8000_0000;
    end else begin
      mx_addr_q <= mx_addr;
      mx_din <= 32'd0;
      mx_bm <= '1;
    end
  end

  assign mx_rvalid = mx_read_pipe[2];
  assign mx_rdata = mx_dout_q;

  clu_sram_1p #(
    .WORDS(256),
    .BITS(32)
  ) u_maxima (
    .clk(clk),
    .scan_en(scan_en),
    .men(mx_men),
    .wen(mx_wen),
    .ren(mx_ren),
    .addr(mx_addr_q),
    .din(mx_din),
    .bm(mx_bm),
    .bist_en(bist_mx_en),
    .bist_men(bist_mx_men),
    .bist_wen(bist_mx_wen),
    .bist_ren(bist_mx_ren),
    .bist_addr(bist_mx_addr),
    .bist_din(bist_mx_din),
    .dout_q(mx_dout_q)
  );

endmodule
