// Front-end port
module clu_fe_port
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // pads
  input  logic [23:0] fe_data,
  input  logic        fe_valid,
  input  logic        fe_eoe,
  input  logic        trigger,
  output logic        busy,

  // hit FIFO write side
  output logic        hit_wr_en,
  output logic [31:0] hit_wr_data,
  input  logic        hit_wr_ready,
  input  logic [9:0]  hit_wr_free,
  input  logic        hit_wr_open,

  // core state, asynchronous
  input  logic        frame_ready,
  input  logic        bist_end_toggle,

  output logic        err_dropped
);

  localparam logic [11:0] ERROR_CLEAR_ADDRESS = 12'(FIRST_REGISTER) + 12'(REG_ERROR_CLEAR);
  localparam logic [9:0] BUSY_FREE = 10'd16;

  // capture at the pads
  logic [23:0] data_q;
  logic        valid_q;
  logic        eoe_q;
  logic        trigger_q;

  always_ff @(posedge clk) begin
    data_q <= fe_data;
    eoe_q <= fe_eoe;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      trigger_q <= 1'b0;
    end else begin
      valid_q <= fe_valid;
      trigger_q <= trigger;
    end
  end

  // count trigger edges
  logic [6:0] trigger_count;
  logic [6:0] trigger_next;

  assign trigger_next = trigger_count + 7'(trigger_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_count <= '0;
    end else begin
      trigger_count <= trigger_next;
    end
  end

  // synchronize core state
  logic frame_ready_seen;
  logic bist_end_seen;
  logic bist_end_last;

  clu_sync u_frame_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(frame_ready),
    .q(frame_ready_seen)
  );

  clu_sync u_bist_end_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bist_end_toggle),
    .q(bist_end_seen)
  );

  // decide each word
  logic started;
  logic bist_lock;
  logic is_bist_start;
  logic is_error_clear;
  logic take;
  logic drop;

  // Judge each word by the state that busy showed with it
  // Busy follows started and bist_lock one edge late, and the word reaches
  // data_q one edge after the front end sampled busy, so both are taken two
  // edges late here. bist_lock itself still drops the words right after a
  // BIST_START, which the front end offers before busy can rise.
  logic [1:0] started_past;
  logic [1:0] bist_lock_past;
  logic       started_seen;
  logic       bist_lock_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_past <= '0;
      bist_lock_past <= '0;
    end else begin
      started_past <= {started_past[0], started};
      bist_lock_past <= {bist_lock_past[0], bist_lock};
    end
  end

  assign started_seen = started_past[1];
  assign bist_lock_seen = bist_lock_past[1];

  assign is_bist_start = data_q[23:12] == BIST_START_ADDRESS;
  assign is_error_clear = data_q[23:12] == ERROR_CLEAR_ADDRESS;
  assign take = valid_q && started_seen && !bist_lock && !bist_lock_seen && hit_wr_ready;
  assign drop = valid_q && started_seen && !take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      bist_lock <= 1'b0;
      bist_end_last <= 1'b0;
      err_dropped <= 1'b0;
      busy <= 1'b1;
    end else begin
      bist_end_last <= bist_end_seen;
      if (hit_wr_open && frame_ready_seen) begin
        started <= 1'b1;
      end
      if (take && is_bist_start) begin
        bist_lock <= 1'b1;
      end else if (bist_end_seen != bist_end_last) begin
        bist_lock <= 1'b0;
      end
      if (drop) begin
        err_dropped <= 1'b1;
      end else if (take && is_error_clear) begin
        err_dropped <= 1'b0;
      end
      busy <= !started || bist_lock || (take && is_bist_start) || !hit_wr_open
              || hit_wr_free < BUSY_FREE;
    end
  end

  // write the hit FIFO
  assign hit_wr_en = take;
  assign hit_wr_data = {eoe_q, trigger_next, data_q};

endmodule
