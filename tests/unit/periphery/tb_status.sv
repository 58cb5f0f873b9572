// Status crossing bench
`timescale 1ns/1ps

module tb_status;

  import clu_pkg::*;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_n = 1'b0;
  logic rst_core_n;
  logic rst_fe_n;

  realtime fe_half = 10.0;

  always #4.255 clk_core = !clk_core;
  always #(fe_half) clk_fe = !clk_fe;

  clu_reset_sync u_core_reset (.clk(clk_core), .rst_n(rst_n), .rst_sync_n(rst_core_n));
  clu_reset_sync u_fe_reset (.clk(clk_fe), .rst_n(rst_n), .rst_sync_n(rst_fe_n));

  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_reg = '0;
  logic [11:0] cfg_data = '0;
  logic [11:0] cfg_threshold;
  logic [7:0]  cfg_size_limit;
  logic [11:0] cfg_charge_limit;
  logic        err_labels_set = 1'b0;
  logic        err_maxima_set = 1'b0;
  logic        bist_result_we = 1'b0;
  logic        bist_result_fail = 1'b0;
  logic        err_dropped_fe = 1'b0;
  logic [3:0]  idle_terms = '0;
  logic [4:0]  status_bits;
  logic        status_toggle;
  logic [4:0]  status_data;
  logic        status_ack;
  logic [4:0]  status_q;

  clu_config u_config (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .cfg_we(cfg_we),
    .cfg_reg(cfg_reg),
    .cfg_data(cfg_data),
    .cfg_threshold(cfg_threshold),
    .cfg_size_limit(cfg_size_limit),
    .cfg_charge_limit(cfg_charge_limit),
    .err_labels_set(err_labels_set),
    .err_maxima_set(err_maxima_set),
    .bist_result_we(bist_result_we),
    .bist_result_fail(bist_result_fail),
    .err_dropped_fe(err_dropped_fe),
    .lab_idle(idle_terms[0]),
    .eng_idle(idle_terms[1]),
    .fmt_idle(idle_terms[2]),
    .hit_empty(idle_terms[3]),
    .status_bits(status_bits),
    .status_toggle(status_toggle),
    .status_data(status_data),
    .status_ack(status_ack)
  );

  // Delay each crossing bit by its own number of extra clk_fe cycles.
  int unsigned delay [6];
  logic [5:0]  launched;
  logic [5:0]  pipe [4];
  logic [5:0]  landed;
  bit          bad_skew;

  assign launched = {status_toggle, status_data};

  always @(posedge clk_fe) begin
    pipe[0] <= launched;
    pipe[1] <= pipe[0];
    pipe[2] <= pipe[1];
    pipe[3] <= pipe[2];
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      landed[i] = delay[i] == 0 ? launched[i] : pipe[delay[i] - 1][i];
    end
  end

  clu_status_sync u_status_sync (
    .clk(clk_fe),
    .rst_n(rst_fe_n),
    .status_toggle(landed[5]),
    .status_data(landed[4:0]),
    .status_ack(status_ack),
    .status_q(status_q)
  );

  int unsigned errors = 0;
  int unsigned done_seen = 0;
  int unsigned updates = 0;
  logic        run_fail = 1'b0;
  bit          sent [32];

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0t %s", $realtime, text);
  endtask

  // record every value that the core held for crossing
  always @(posedge clk_core) begin
    sent[status_data] = 1'b1;
  end

  // check the pins side
  logic [4:0] status_last = '0;

  always @(posedge clk_fe) begin
    if (rst_fe_n) begin
      if (status_q[0] && status_q[1] !== run_fail) begin
        fail($sformatf("bist_done seen with bist_fail %b, run ended with %b", status_q[1], run_fail));
      end
      if (status_q !== status_last) begin
        updates++;
        if (!sent[status_q]) begin
          fail($sformatf("status %b was never held by the core", status_q));
        end
        if (status_q[0] && !status_last[0]) begin
          done_seen++;
        end
      end
      status_last <= status_q;
    end
  end

  // configuration write on the core clock
  task automatic config_write(input logic [7:0] register, input logic [11:0] data);
    @(posedge clk_core);
    cfg_we <= 1'b1;
    cfg_reg <= register;
    cfg_data <= data;
    @(posedge clk_core);
    cfg_we <= 1'b0;
  endtask

  task automatic pulse_result();
    @(posedge clk_core);
    bist_result_we <= 1'b1;
    @(posedge clk_core);
    bist_result_we <= 1'b0;
  endtask

  task automatic check_registers();
    logic [11:0] threshold;
    logic [7:0]  size_limit;
    logic [11:0] charge_limit;
    threshold = 12'($urandom);
    size_limit = 8'($urandom);
    charge_limit = 12'($urandom);
    config_write(REG_THRESHOLD, threshold);
    config_write(REG_SIZE_LIMIT, {4'hF, size_limit});
    config_write(REG_CHARGE_LIMIT, charge_limit);
    config_write(8'd6 + 8'($urandom_range(249)), 12'hFFF);
    @(posedge clk_core);
    if (cfg_threshold !== threshold || cfg_size_limit !== size_limit || cfg_charge_limit !== charge_limit) begin
      fail("configuration registers do not hold their writes");
    end
  endtask

  int unsigned phases;

  initial begin
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 60;
    end
    bad_skew = $test$plusargs("bad_skew");
    $display("tb_status: %0d phases", phases);
    if (bad_skew) begin
      $display("tb_status: fail bit skewed beyond the handshake, the check must fire");
    end
    for (int i = 0; i < 6; i++) begin
      delay[i] = 0;
    end
    #100;
    rst_n = 1'b1;
    repeat (10) @(posedge clk_fe);

    if (cfg_threshold !== THRESHOLD_RESET || cfg_size_limit !== SIZE_LIMIT_RESET
        || cfg_charge_limit !== CHARGE_LIMIT_RESET) begin
      fail("reset values of the configuration registers");
    end

    for (int phase = 0; phase < phases; phase++) begin
      // give each bit of the crossing zero or one extra cycle
      for (int i = 0; i < 6; i++) begin
        delay[i] = $urandom_range(1);
      end
      if (bad_skew) begin
        delay[5] = 0;
        delay[1] = 3;
      end
      fe_half = 9.0 + $urandom_range(300) / 100.0;

      // start a run, disturb the other bits, then end it
      config_write(REG_BIST_START, 12'd0);
      while (status_q[0]) begin
        @(posedge clk_fe);
      end
      repeat ($urandom_range(40, 5)) begin
        @(posedge clk_core);
        idle_terms <= 4'($urandom);
        err_labels_set <= $urandom_range(20) == 0;
        err_maxima_set <= $urandom_range(20) == 0;
      end
      err_labels_set <= 1'b0;
      err_maxima_set <= 1'b0;
      run_fail = 1'($urandom);
      bist_result_fail <= run_fail;
      pulse_result();
      repeat ($urandom_range(60, 1)) begin
        @(posedge clk_core);
        idle_terms <= 4'($urandom);
      end
      if (phase % 7 == 3) begin
        config_write(REG_ERROR_CLEAR, 12'd0);
      end
      if (phase % 9 == 4) begin
        check_registers();
      end
      repeat (200) @(posedge clk_core);
      if (status_bits[1:0] !== {run_fail, 1'b1}) begin
        fail("core status bits do not hold the run result");
      end
      if (status_q[1:0] !== {run_fail, 1'b1}) begin
        fail($sformatf("status pins %b after the run, expected done with fail %b", status_q, run_fail));
      end
    end

    // check the dropped flag and the sticky flags
    @(posedge clk_fe);
    err_dropped_fe <= 1'b1;
    @(posedge clk_core);
    err_labels_set <= 1'b1;
    @(posedge clk_core);
    err_labels_set <= 1'b0;
    repeat (10) @(posedge clk_core);
    if (status_bits[4] !== 1'b1 || status_bits[2] !== 1'b1) begin
      fail("err_dropped or err_labels not seen by the core");
    end
    config_write(REG_ERROR_CLEAR, 12'd0);
    @(posedge clk_core);
    if (status_bits[3:2] !== 2'b00) begin
      fail("ERROR_CLEAR left a sticky flag set");
    end

    $display("tb_status: %0d status updates, done seen %0d times", updates, done_seen);
    if (errors == 0 && done_seen > phases / 4) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
