// Configuration and status registers
module clu_config
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // configuration words in stream order
  input  logic        cfg_we,
  input  logic [7:0]  cfg_reg,
  input  logic [11:0] cfg_data,
  output logic [11:0] cfg_threshold,
  output logic [7:0]  cfg_size_limit,
  output logic [11:0] cfg_charge_limit,
  output logic [11:0] cfg_min_charge,

  // flags
  input  logic        err_labels_set,
  input  logic        err_maxima_set,
  input  logic        err_lanes_set,
  input  logic        bist_result_we,
  input  logic        bist_result_fail,
  input  logic        err_dropped_fe,

  // idle terms
  input  logic        lab_idle,
  input  logic        eng_idle,
  input  logic        fmt_idle,
  input  logic        hit_empty,

  // err_dropped, err_maxima, err_labels, bist_fail, bist_done
  output logic [4:0]  status_bits,
  output logic        err_lanes,

  // crossing to clk_fe: idle, err_maxima, err_labels, bist_fail, bist_done
  output logic        status_toggle,
  output logic [4:0]  status_data,
  input  logic        status_ack
);

  logic bist_done;
  logic bist_fail;
  logic err_labels;
  logic err_maxima;
  logic err_dropped;
  logic core_idle;

  // Keep the write registers on the free clock, because their reset values are not zero. A testbench
  // that holds rst_n low from time zero gives no falling edge, so a stopped clock would leave them unset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= THRESHOLD_RESET;
      cfg_size_limit <= SIZE_LIMIT_RESET;
      cfg_charge_limit <= CHARGE_LIMIT_RESET;
      cfg_min_charge <= MIN_CHARGE_RESET;
    end else if (cfg_we) begin
      case (cfg_reg)
        REG_THRESHOLD: cfg_threshold <= cfg_data;
        REG_SIZE_LIMIT: cfg_size_limit <= cfg_data[7:0];
        REG_CHARGE_LIMIT: cfg_charge_limit <= cfg_data;
        REG_MIN_CHARGE: cfg_min_charge <= cfg_data;
        default: begin
        end
      endcase
    end
  end

  // keep sticky flags and BIST result
  logic error_clear;
  logic bist_clear;

  assign error_clear = cfg_we && cfg_reg == REG_ERROR_CLEAR;
  assign bist_clear = cfg_we && cfg_reg == REG_BIST_START;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      err_labels <= 1'b0;
      err_maxima <= 1'b0;
      err_lanes <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      if (bist_result_we) begin
        bist_done <= 1'b1;
        bist_fail <= bist_result_fail;
      end else if (bist_clear) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end
      if (err_labels_set) begin
        err_labels <= 1'b1;
      end else if (error_clear) begin
        err_labels <= 1'b0;
      end
      if (err_maxima_set) begin
        err_maxima <= 1'b1;
      end else if (error_clear) begin
        err_maxima <= 1'b0;
      end
      if (err_lanes_set) begin
        err_lanes <= 1'b1;
      end else if (error_clear) begin
        err_lanes <= 1'b0;
      end
      core_idle <= lab_idle && eng_idle && fmt_idle && hit_empty;
    end
  end

  clu_sync u_dropped_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(err_dropped_fe),
    .q(err_dropped)
  );

  assign status_bits = {err_dropped, err_maxima, err_labels, bist_fail, bist_done};

  // send status to clk_fe
  logic       ack_seen;
  logic [4:0] status_now;

  clu_sync u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_ack),
    .q(ack_seen)
  );

  assign status_now = {core_idle, err_maxima, err_labels, bist_fail, bist_done};

  // Hold the data until the far side has taken them, so that all five bits
  // land on one clk_fe edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_toggle <= 1'b0;
      status_data <= '0;
    end else if (status_toggle == ack_seen && status_now != status_data) begin
      status_toggle <= !status_toggle;
      status_data <= status_now;
    end
  end

endmodule
