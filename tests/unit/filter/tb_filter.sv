// Filter charge cut testbench
`timescale 1ns/1ps

module tb_filter;

  import clu_pkg::*;

  localparam logic [2:0] OP_CLUSTER = 3'd0;
  localparam logic [2:0] OP_MIP = 3'd5;
  localparam int WATCHDOG_CYCLES = 1000;

  typedef struct packed {
    logic [2:0]  kind;
    logic [3:0]  tag;
    logic [7:0]  root;
    logic [63:0] data;
  } entry_t;

  typedef struct packed {
    logic [2:0]  op;
    logic [3:0]  tag;
    logic [7:0]  root;
    logic [12:0] charge;
  } record_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cq_valid = 1'b0;
  logic        cq_ready;
  logic [2:0]  cq_type = '0;
  logic [3:0]  cq_tag = '0;
  logic [7:0]  cq_root = '0;
  logic [63:0] cq_data = '0;
  logic        ds_valid;
  logic        ds_ready = 1'b0;
  logic [2:0]  ds_op;
  logic [7:0]  ds_root;
  logic [3:0]  ds_tag;
  logic [5:0]  ds_rmin;
  logic [5:0]  ds_rmax;
  logic [6:0]  ds_cmin;
  logic [6:0]  ds_cmax;
  logic [7:0]  ds_maxima;
  logic [15:0] ds_centroid;
  logic [12:0] ds_charge;
  logic [6:0]  ds_trigger;
  logic        flt_idle;

  always #4.255 clk = !clk;

  clu_filter u_filter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cq_valid(cq_valid),
    .cq_ready(cq_ready),
    .cq_type(cq_type),
    .cq_tag(cq_tag),
    .cq_root(cq_root),
    .cq_data(cq_data),
    .ds_valid(ds_valid),
    .ds_ready(ds_ready),
    .ds_op(ds_op),
    .ds_root(ds_root),
    .ds_tag(ds_tag),
    .ds_rmin(ds_rmin),
    .ds_rmax(ds_rmax),
    .ds_cmin(ds_cmin),
    .ds_cmax(ds_cmax),
    .ds_maxima(ds_maxima),
    .ds_centroid(ds_centroid),
    .ds_charge(ds_charge),
    .ds_trigger(ds_trigger),
    .flt_idle(flt_idle)
  );

  entry_t  entries[$];
  record_t expected[$];
  int      errors = 0;
  int      checked = 0;
  int      clusters = 0;
  int      cut = 0;
  int      tag = 0;

  // limits that the filter must hold for the entries being built
  logic [11:0] min_charge = MIN_CHARGE_RESET;
  logic [11:0] charge_limit = CHARGE_LIMIT_RESET;
  logic [7:0]  size_limit = SIZE_LIMIT_RESET;

  function automatic void token(logic [2:0] kind, logic [63:0] data);
    entries.push_back('{kind, 4'(tag), 8'($urandom), data});
    expected.push_back('{kind, 4'(tag), entries[$].root, 13'd0});
  endfunction

  function automatic void start_event(logic [11:0] cut_value, logic [11:0] charge_value, logic [7:0] size_value);
    tag++;
    min_charge = cut_value;
    charge_limit = charge_value;
    size_limit = size_value;
    token(CQ_START, {25'd0, cut_value, charge_value, size_value, 7'($urandom)});
  endfunction

  // Fill every field that the cut must ignore with random bits, among them
  // bits 38:27, which carry the cut in a start record.
  function automatic void cluster(int sum);
    logic [63:0] data;
    logic [7:0]  count;
    logic [5:0]  rmin;
    logic [5:0]  rmax;
    logic [6:0]  cmin;
    logic [6:0]  cmax;
    logic        overflowed;
    logic        mip;

    count = 8'($urandom_range(1, 40));
    rmin = 6'($urandom_range(0, 30));
    rmax = rmin + 6'($urandom_range(0, 17));
    cmin = 7'($urandom_range(0, 60));
    cmax = cmin + 7'($urandom_range(0, 17));
    overflowed = $urandom_range(0, 3) == 0;
    data = {$urandom, $urandom};
    data[ST_COUNT_LSB +: 8] = count;
    data[ST_CHARGE_LSB +: 20] = 20'(sum);
    data[ST_RMIN_LSB +: 6] = rmin;
    data[ST_RMAX_LSB +: 6] = rmax;
    data[ST_CMIN_LSB +: 7] = cmin;
    data[ST_CMAX_LSB +: 7] = cmax;
    data[ST_OVERFLOW_BIT] = overflowed;
    entries.push_back('{CQ_CLUSTER, 4'(tag), 8'($urandom), data});
    clusters++;

    if (sum < int'(min_charge)) begin
      cut++;
      return;
    end
    mip = overflowed || count > size_limit || sum > 16 * int'(charge_limit) || rmax - rmin > 6'd15 ||
          cmax - cmin > 7'd15;
    expected.push_back('{mip ? OP_MIP : OP_CLUSTER, 4'(tag), entries[$].root, sum > 8191 ? 13'd8191 : 13'(sum)});
  endfunction

  // Sums on both sides of the cut, and sums of 4096 and more whose low 12 bits lie below it
  function automatic void cut_event(logic [11:0] cut_value);
    int value;
    int sums[$];

    value = int'(cut_value);
    start_event(cut_value, $urandom_range(0, 1) ? CHARGE_LIMIT_RESET : 12'($urandom_range(20, 300)),
                $urandom_range(0, 1) ? SIZE_LIMIT_RESET : 8'($urandom_range(4, 40)));
    sums = '{0, 1, value - 1, value, value + 1, 4095, 4096, 4096 + value - 1, 8191, 8192,
             65535, (1 << 20) - 1, $urandom_range(0, 5000), $urandom_range(0, (1 << 20) - 1)};
    sums.shuffle();
    foreach (sums[i]) begin
      if (sums[i] < 0 || sums[i] >= (1 << 20)) continue;
      cluster(sums[i]);
      if (i == 5) token(CQ_STATUS, 64'd0);
    end
    token(CQ_END, 64'd0);
  endfunction

  // Offer every entry, with gaps and back pressure, until each record is out
  task automatic run_entries(string name);
    int index;
    int idle;
    int gap;

    index = 0;
    idle = 0;
    gap = 0;
    while (index < entries.size() || expected.size() > 0 || ds_valid) begin
      @(negedge clk);
      if (!cq_valid && gap > 0) begin
        gap--;
      end else if (!cq_valid && index < entries.size()) begin
        cq_valid = 1'b1;
        {cq_type, cq_tag, cq_root, cq_data} = entries[index];
      end
      ds_ready = $urandom_range(0, 3) != 0;
      #1;

      if (ds_valid && ds_ready) begin
        if (expected.size() == 0) begin
          $display("tb_filter: %s: record op %0d root %0d with none expected", name, ds_op, ds_root);
          errors++;
        end else begin
          if (ds_op != expected[0].op || ds_tag != expected[0].tag || ds_root != expected[0].root ||
              (ds_op inside {OP_CLUSTER, OP_MIP} && ds_charge != expected[0].charge)) begin
            if (errors < 5)
              $display("tb_filter: %s: record op %0d tag %0d root %0d charge %0d, expected op %0d tag %0d root %0d charge %0d",
                       name, ds_op, ds_tag, ds_root, ds_charge, expected[0].op, expected[0].tag, expected[0].root,
                       expected[0].charge);
            errors++;
          end
          void'(expected.pop_front());
          checked++;
        end
        idle = 0;
      end

      if (cq_valid && cq_ready) begin
        index++;
        idle = 0;
        @(posedge clk);
        #1;
        cq_valid = 1'b0;
        gap = $urandom_range(0, 2) == 0 ? $urandom_range(1, 3) : 0;
      end

      idle++;
      if (idle > WATCHDOG_CYCLES) begin
        $display("tb_filter: %s: no progress for %0d cycles, entry %0d of %0d, %0d records owed", name, idle,
                 index, entries.size(), expected.size());
        errors++;
        break;
      end
    end
    $display("tb_filter: %s: %0d entries, %0d records checked, %0d errors so far", name, entries.size(), checked,
             errors);
    entries.delete();
    expected.delete();
  endtask

  initial begin
    // check the cut values one after the other
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    cut_event(12'd4095);
    cut_event(12'd0);
    cut_event(12'd1);
    cut_event(12'd600);
    cut_event(12'd2048);
    cut_event(12'($urandom));
    cut_event(12'd4095);
    run_entries("limits");

    // reset with a cut in force, then clusters ahead of any start record
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    min_charge = MIN_CHARGE_RESET;
    charge_limit = CHARGE_LIMIT_RESET;
    size_limit = SIZE_LIMIT_RESET;
    cluster(0);
    cluster(1);
    cluster(4094);
    token(CQ_BIST, 64'd0);
    cut_event(12'd1);
    run_entries("reset");

    if (cut == 0 || cut == clusters) begin
      $display("tb_filter: %0d of %0d clusters cut, which tests nothing", cut, clusters);
      errors++;
    end
    $display("tb_filter: %0d clusters, %0d cut, %0d records checked", clusters, cut, checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
