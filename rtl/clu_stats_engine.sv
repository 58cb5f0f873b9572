// Cluster statistics engine
module clu_stats_engine
  import clu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          op_push,
  input  logic          op_flush,
  input  logic [7:0]    op_flush_root,
  input  logic          op_flush_fresh,
  input  logic [63:0]   op_flush_delta,
  input  logic          op_fold,
  input  logic [7:0]    op_fold_from,
  input  logic [7:0]    op_fold_into,
  input  logic          op_fold_copy,
  output logic          op_full,
  input  logic [255:0]  close_add,
  input  logic          close_allowed,
  input  logic [8:0]    close_from,
  input  logic [2:0]    cq_count,
  output logic [1:0]    cq_reserved,
  output logic          cq_push,
  output logic [7:0]    cq_push_root,
  output logic [63:0]   cq_push_data,
  output logic          busy,
  output logic          ops_busy,
  output logic          close_any,
  output logic          close_all_any,
  output logic [7:0]    close_floor,
  output logic          st_men,
  output logic          st_wen,
  output logic          st_ren,
  output logic [7:0]    st_addr,
  output logic [63:0]   st_din,
  input  logic [63:0]   st_rdata
);

  localparam int OP_DEPTH = 4;
  localparam int CQ_DEPTH = 4;

  typedef struct packed {
    logic        flush;
    logic [7:0]  flush_root;
    logic        flush_fresh;
    logic [63:0] flush_delta;
    logic        fold;
    logic [7:0]  fold_from;
    logic [7:0]  fold_into;
    logic        fold_copy;
  } stats_op_t;

  typedef enum logic [2:0] {
    READ_NONE,
    READ_ADD,
    READ_COPY,
    READ_FOLD_FROM,
    READ_FOLD_INTO,
    READ_CLOSE
  } read_kind_t;

  stats_op_t    op_in;
  stats_op_t    op_head;
  logic [2:0]   op_count;
  logic         op_pop;
  logic         flush_step;
  logic         head_flush_done;

  // reads in flight, one stage a cycle; data return in the last stage
  read_kind_t   read_kind [3];
  logic [7:0]   read_root [3];
  logic [63:0]  read_delta [3];
  read_kind_t   issue_kind;
  logic [7:0]   issue_root;
  logic [63:0]  issue_delta;

  // write slots reserved for returning reads, slot k is k cycles ahead
  logic [3:0]   slot;
  logic [7:0]   slot_root [4];
  logic         reserve_three;
  logic         reserve_four;
  logic [7:0]   reserve_root;

  logic         fold_second;
  logic [7:0]   fold_second_root;
  logic         fold_second_root_clock;
  logic [63:0]  from_entry;
  logic         from_entry_clock;
  logic [63:0]  sum_delta;
  logic [63:0]  sum_out;
  logic [255:0] closing;
  logic         closable_any;
  logic [15:0]  group_any;
  logic [3:0]   pick_group;
  logic [15:0]  group_bits;
  logic [3:0]   pick_bit;
  logic [7:0]   pick;
  logic         close_start;
  logic         returning_write;
  logic         req_men;
  logic         req_wen;
  logic [7:0]   req_addr;
  logic [63:0]  req_din;

  // operation queue
  assign op_in.flush = op_flush;
  assign op_in.flush_root = op_flush_root;
  assign op_in.flush_fresh = op_flush_fresh;
  assign op_in.flush_delta = op_flush_delta;
  assign op_in.fold = op_fold;
  assign op_in.fold_from = op_fold_from;
  assign op_in.fold_into = op_fold_into;
  assign op_in.fold_copy = op_fold_copy;

  clu_small_fifo #(
    .DEPTH(OP_DEPTH),
    .WIDTH($bits(stats_op_t))
  ) u_op_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(op_push),
    .push_data(op_in),
    .pop(op_pop),
    .head(op_head),
    .count(op_count),
    .contents(),
    .occupied()
  );

  assign op_full = (op_count == 3'(OP_DEPTH));

  // Pick the lowest closing root, or with close_from set the highest, by groups of 16. Every root of
  // the ended event lies above every root of the next one, so the highest closes the ended event's
  // clusters first, and none may close once the highest lies below close_from.
  logic       pick_high;
  logic [3:0] low_group;
  logic [3:0] high_group;

  assign pick_high = close_from != 9'd0;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |closing[16*g +: 16];
    end
    low_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        low_group = 4'(g);
      end
    end
    high_group = 4'd0;
    for (int g = 0; g < 16; g++) begin
      if (group_any[g]) begin
        high_group = 4'(g);
      end
    end
    pick_group = pick_high ? high_group : low_group;
    group_bits = closing[16*pick_group +: 16];
    pick_bit = 4'd0;
    if (pick_high) begin
      for (int b = 0; b < 16; b++) begin
        if (group_bits[b]) begin
          pick_bit = 4'(b);
        end
      end
    end else begin
      for (int b = 15; b >= 0; b--) begin
        if (group_bits[b]) begin
          pick_bit = 4'(b);
        end
      end
    end
  end

  assign pick = {pick_group, pick_bit};
  assign closable_any = (|closing) && ({1'b0, pick} >= close_from);

  // A read must not overtake a pending write of the same root.
  function automatic logic write_pending(input logic [3:0] slots, input logic [7:0] roots [4],
                                         input logic [7:0] root);
    logic pending;
    pending = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (slots[k] && roots[k] == root) begin
        pending = 1'b1;
      end
    end
    return pending;
  endfunction

  // issue at most one access a cycle into a cycle with no reserved write
  always_comb begin
    op_pop = 1'b0;
    flush_step = 1'b0;
    close_start = 1'b0;
    issue_kind = READ_NONE;
    issue_root = 8'd0;
    issue_delta = op_head.flush_delta;
    reserve_three = 1'b0;
    reserve_four = 1'b0;
    reserve_root = 8'd0;
    req_men = 1'b0;
    req_wen = 1'b0;
    req_addr = 8'd0;
    req_din = op_head.flush_delta;
    if (fold_second) begin
      issue_kind = READ_FOLD_INTO;
      issue_root = fold_second_root;
      req_men = 1'b1;
      req_addr = fold_second_root;
    end else if (!slot[0] && op_count != 3'd0 && op_head.flush && !head_flush_done) begin
      if (op_head.flush_fresh) begin
        req_men = 1'b1;
        req_wen = 1'b1;
        req_addr = op_head.flush_root;
        flush_step = 1'b1;
        op_pop = !op_head.fold;
      end else if (!write_pending(slot, slot_root, op_head.flush_root)) begin
        issue_kind = READ_ADD;
        issue_root = op_head.flush_root;
        reserve_three = 1'b1;
        reserve_root = op_head.flush_root;
        req_men = 1'b1;
        req_addr = op_head.flush_root;
        flush_step = 1'b1;
        op_pop = !op_head.fold;
      end
    end else if (!slot[0] && op_count != 3'd0 && op_head.fold_copy) begin
      if (!write_pending(slot, slot_root, op_head.fold_from)) begin
        issue_kind = READ_COPY;
        issue_root = op_head.fold_into;
        reserve_three = 1'b1;
        reserve_root = op_head.fold_into;
        req_men = 1'b1;
        req_addr = op_head.fold_from;
        op_pop = 1'b1;
      end
    end else if (!slot[0] && op_count != 3'd0) begin
      if (!slot[1] && !write_pending(slot, slot_root, op_head.fold_from) && !write_pending(slot, slot_root, op_head.fold_into)) begin
        issue_kind = READ_FOLD_FROM;
        issue_root = op_head.fold_into;
        reserve_four = 1'b1;
        reserve_root = op_head.fold_into;
        req_men = 1'b1;
        req_addr = op_head.fold_from;
        op_pop = 1'b1;
      end
    end else if (!slot[0] && op_count == 3'd0 && slot == 4'd0 && closable_any && close_allowed
                 && {1'b0, cq_count} + {2'd0, cq_reserved} + 4'd2 <= 4'(CQ_DEPTH)) begin
      close_start = 1'b1;
      issue_kind = READ_CLOSE;
      issue_root = pick;
      req_men = 1'b1;
      req_addr = pick;
    end

    // returning reads take their reserved slot
    returning_write = 1'b0;
    if (read_kind[2] == READ_ADD || read_kind[2] == READ_COPY || read_kind[2] == READ_FOLD_INTO) begin
      returning_write = 1'b1;
      req_men = 1'b1;
      req_wen = 1'b1;
      req_addr = read_root[2];
      req_din = (read_kind[2] == READ_COPY) ? st_rdata : sum_out;
    end
  end

  assign sum_delta = (read_kind[2] == READ_FOLD_INTO) ? from_entry : read_delta[2];

  clu_stats_sum u_sum (
    .entry(st_rdata),
    .delta(sum_delta),
    .sum(sum_out)
  );

  assign cq_push = (read_kind[2] == READ_CLOSE);
  assign cq_push_root = read_root[2];
  assign cq_push_data = st_rdata;

  always_comb begin
    if (rst_n) begin
      assert (!(returning_write && (issue_kind != READ_NONE || flush_step)));
    end
  end

  // sequencing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        read_kind[s] <= READ_NONE;
      end
      slot <= 4'd0;
      fold_second <= 1'b0;
      head_flush_done <= 1'b0;
      cq_reserved <= 2'd0;
    end else begin
      read_kind[0] <= issue_kind;
      read_kind[1] <= read_kind[0];
      read_kind[2] <= read_kind[1];
      slot <= {reserve_four, slot[3] | reserve_three, slot[2], slot[1]};
      fold_second <= (issue_kind == READ_FOLD_FROM);
      if (op_pop) begin
        head_flush_done <= 1'b0;
      end else if (flush_step) begin
        head_flush_done <= 1'b1;
      end
      if (close_start && !cq_push) begin
        cq_reserved <= cq_reserved + 2'd1;
      end else if (cq_push && !close_start) begin
        cq_reserved <= cq_reserved - 2'd1;
      end
    end
  end

  // gate the closing flags by groups of 16
  for (genvar g = 0; g < 16; g++) begin : closing_group
    logic        closing_clock;
    logic [15:0] flags;

    // Each flag keeps its own set and clear behind the gate, because the gate opens for any flag of its group.
    clu_clock_gate u_gate (
      .clk(clk),
      .enable((|close_add[16*g +: 16]) || (close_start && pick_group == 4'(g))),
      .scan_en(scan_en),
      .gated_clk(closing_clock)
    );

    always_ff @(posedge closing_clock or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '0;
      end else begin
        for (int b = 0; b < 16; b++) begin
          if (close_add[16*g + b]) begin
            flags[b] <= 1'b1;
          end else if (close_start && pick == 8'(16*g + b)) begin
            flags[b] <= 1'b0;
          end
        end
      end
    end

    assign closing[16*g +: 16] = flags;
  end

  always_ff @(posedge clk) begin
    read_root[0] <= issue_root;
    read_delta[0] <= issue_delta;
    read_root[1] <= read_root[0];
    read_delta[1] <= read_delta[0];
    read_root[2] <= read_root[1];
    read_delta[2] <= read_delta[1];
    slot_root[0] <= slot_root[1];
    slot_root[1] <= slot_root[2];
    slot_root[2] <= reserve_three ? reserve_root : slot_root[3];
    slot_root[3] <= reserve_root;
  end

  // gate the fold operands
  clu_clock_gate u_fold_second_root_gate (
    .clk(clk),
    .enable(issue_kind == READ_FOLD_FROM),
    .scan_en(scan_en),
    .gated_clk(fold_second_root_clock)
  );

  always_ff @(posedge fold_second_root_clock) begin
    fold_second_root <= op_head.fold_into;
  end

  clu_clock_gate u_from_entry_gate (
    .clk(clk),
    .enable(read_kind[2] == READ_FOLD_FROM),
    .scan_en(scan_en),
    .gated_clk(from_entry_clock)
  );

  always_ff @(posedge from_entry_clock) begin
    from_entry <= st_rdata;
  end

  // macro inputs come straight from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_men <= 1'b0;
      st_wen <= 1'b0;
      st_ren <= 1'b0;
    end else begin
      st_men <= req_men;
      st_wen <= req_wen;
      st_ren <= req_men && !req_wen;
    end
  end

  always_ff @(posedge clk) begin
    st_addr <= req_addr;
    st_din <= req_din;
  end

  // operations apart from closes, and the lowest root still to close or being read for its close
  always_comb begin
    ops_busy = (op_count != 3'd0) || fold_second || (slot != 4'd0);
    close_any = closable_any;
    close_all_any = |closing;
    close_floor = closable_any ? pick : 8'hFF;
    for (int s = 0; s < 3; s++) begin
      if (read_kind[s] == READ_CLOSE) begin
        close_any = 1'b1;
        close_all_any = 1'b1;
        if (read_root[s] < close_floor) begin
          close_floor = read_root[s];
        end
      end else if (read_kind[s] != READ_NONE) begin
        ops_busy = 1'b1;
      end
    end
  end

  assign busy = (op_count != 3'd0) || fold_second || (slot != 4'd0) || (|closing)
                || (read_kind[0] != READ_NONE) || (read_kind[1] != READ_NONE) || (read_kind[2] != READ_NONE);

endmodule
