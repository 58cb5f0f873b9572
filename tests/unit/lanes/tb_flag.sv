// Lane-limit flag bench
`timescale 1ns/1ps

module tb_flag;

  import clu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = !clk;

  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_reg = '0;
  logic [11:0] cfg_data = '0;
  logic [11:0] cfg_threshold;
  logic [7:0]  cfg_size_limit;
  logic [11:0] cfg_charge_limit;
  logic [11:0] cfg_min_charge;
  logic        err_labels_set = 1'b0;
  logic        err_maxima_set = 1'b0;
  logic        err_lanes_set = 1'b0;
  logic        bist_result_we = 1'b0;
  logic        bist_result_fail = 1'b0;
  logic [4:0]  status_bits;
  logic        err_lanes;
  logic        status_toggle;
  logic [4:0]  status_data;

  clu_config dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_we(cfg_we),
    .cfg_reg(cfg_reg),
    .cfg_data(cfg_data),
    .cfg_threshold(cfg_threshold),
    .cfg_size_limit(cfg_size_limit),
    .cfg_charge_limit(cfg_charge_limit),
    .cfg_min_charge(cfg_min_charge),
    .err_labels_set(err_labels_set),
    .err_maxima_set(err_maxima_set),
    .err_lanes_set(err_lanes_set),
    .bist_result_we(bist_result_we),
    .bist_result_fail(bist_result_fail),
    .err_dropped_fe(1'b0),
    .lab_idle(1'b1),
    .eng_idle(1'b1),
    .fmt_idle(1'b1),
    .hit_empty(1'b1),
    .status_bits(status_bits),
    .err_lanes(err_lanes),
    .status_toggle(status_toggle),
    .status_data(status_data),
    .status_ack(status_toggle)
  );

  int errors = 0;

  // drive one cycle of set, clear and BIST result
  task automatic step(bit set, bit clear, bit bist = 1'b0);
    @(negedge clk);
    err_lanes_set = set;
    cfg_we = clear;
    cfg_reg = REG_ERROR_CLEAR;
    bist_result_we = bist;
    @(negedge clk);
    err_lanes_set = 1'b0;
    cfg_we = 1'b0;
    bist_result_we = 1'b0;
  endtask

  task automatic expect_flag(bit value, string what);
    if (err_lanes !== value) begin
      $display("tb_flag: FAIL %s: err_lanes %b, expected %b", what, err_lanes, value);
      errors++;
    end else begin
      $display("tb_flag: ok %s", what);
    end
    if (status_bits[4:1] !== 4'b0 || status_data[3:1] !== 3'b0) begin
      $display("tb_flag: FAIL %s: status bits %b or crossing %b changed with the flag", what, status_bits,
               status_data);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    expect_flag(1'b0, "reset value");

    // set, hold and clear
    step(1'b1, 1'b0);
    expect_flag(1'b1, "set");
    repeat (5) step(1'b0, 1'b0);
    expect_flag(1'b1, "held");
    step(1'b0, 1'b1);
    expect_flag(1'b0, "clear");

    // a set in the same cycle as a clear wins
    step(1'b1, 1'b1);
    expect_flag(1'b1, "set with clear in one cycle");
    step(1'b0, 1'b1);
    expect_flag(1'b0, "clear after it");

    // BIST leaves it as it is
    step(1'b1, 1'b0);
    step(1'b0, 1'b0, 1'b1);
    expect_flag(1'b1, "BIST result with the flag set");
    @(negedge clk);
    cfg_we = 1'b1;
    cfg_reg = REG_BIST_START;
    @(negedge clk);
    cfg_we = 1'b0;
    expect_flag(1'b1, "BIST_START with the flag set");
    step(1'b0, 1'b1);
    step(1'b0, 1'b0, 1'b1);
    expect_flag(1'b0, "BIST result with the flag clear");

    // a status request leaves it
    step(1'b1, 1'b0);
    @(negedge clk);
    cfg_we = 1'b1;
    cfg_reg = REG_STATUS_REQUEST;
    @(negedge clk);
    cfg_we = 1'b0;
    expect_flag(1'b1, "STATUS_REQUEST with the flag set");

    // reset clears it
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    expect_flag(1'b0, "reset");
    @(negedge clk);
    rst_n = 1'b1;
    step(1'b0, 1'b0);
    expect_flag(1'b0, "after reset");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
