// Filter and split engine testbench
module tb_engine;
  import clu_pkg::*;

  `include "sizes.vh"

  localparam int WATCHDOG = 20000;
  localparam int FRAME_WORDS = 8 * 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic          cq_valid;
  logic          cq_ready;
  logic [2:0]    cq_type;
  logic [3:0]    cq_tag;
  logic [7:0]    cq_root;
  logic [63:0]   cq_data;
  logic          ds_valid;
  logic          ds_ready;
  logic [2:0]    ds_op;
  logic [7:0]    ds_root;
  logic [3:0]    ds_tag;
  logic [5:0]    ds_rmin;
  logic [5:0]    ds_rmax;
  logic [6:0]    ds_cmin;
  logic [6:0]    ds_cmax;
  logic [7:0]    ds_maxima;
  logic [15:0]   ds_centroid;
  logic [12:0]   ds_charge;
  logic [6:0]    ds_trigger;
  logic          flt_idle;
  logic          eng_idle;
  logic [7:0]    efr_req;
  logic [71:0]   efr_addr;
  logic [7:0]    efr_gnt;
  logic [7:0]    efr_rvalid;
  logic [255:0]  fr_rdata;
  logic [2047:0] root_map;
  logic          mx_req;
  logic [7:0]    mx_addr;
  logic          mx_gnt;
  logic          mx_rvalid;
  logic [31:0]   mx_rdata;
  logic          ph_valid;
  logic          ph_ready;
  logic [2:0]    ph_type;
  logic [1:0]    ph_kind;
  logic [15:0]   ph_centroid;
  logic [12:0]   ph_charge;
  logic [6:0]    ph_trigger;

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

  clu_split u_split (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .flt_idle(flt_idle),
    .eng_idle(eng_idle),
    .efr_req(efr_req),
    .efr_addr(efr_addr),
    .efr_gnt(efr_gnt),
    .efr_rvalid(efr_rvalid),
    .fr_rdata(fr_rdata),
    .root_map(root_map),
    .mx_req(mx_req),
    .mx_addr(mx_addr),
    .mx_gnt(mx_gnt),
    .mx_rvalid(mx_rvalid),
    .mx_rdata(mx_rdata),
    .ph_valid(ph_valid),
    .ph_ready(ph_ready),
    .ph_type(ph_type),
    .ph_kind(ph_kind),
    .ph_centroid(ph_centroid),
    .ph_charge(ph_charge),
    .ph_trigger(ph_trigger)
  );

  logic [83:0] commands [COMMANDS];
  logic [40:0] expected [EXPECTED];
  logic [31:0] frame_mem [IMAGES * FRAME_WORDS];
  logic [7:0]  root_mem [IMAGES * 256];
  logic [31:0] maxima_mem [IMAGES * 256];

  int image = 0;
  int frame_refuse = 0;
  int maxima_refuse = 0;
  int ready_percent = 100;
  int pace = 0;
  longint cycle = 0;
  longint last_progress = 0;
  int errors = 0;

  initial begin
    $readmemh("commands.hex", commands);
    $readmemh("expected.hex", expected);
    $readmemh("frame.hex", frame_mem);
    $readmemh("roots.hex", root_mem);
    $readmemh("maxima.hex", maxima_mem);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // root map of the current image
  always_comb begin
    for (int l = 0; l < 256; l++) begin
      root_map[8*l +: 8] = root_mem[image * 256 + l];
    end
  end

  // frame banks with refusals and a three-cycle read
  logic [7:0] refuse;
  logic [7:0] read_valid [1:3];
  logic [8:0] read_addr [1:3][8];
  logic [31:0] junk;

  assign efr_gnt = efr_req & ~refuse;

  always @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      refuse[b] <= ($urandom % 100) < frame_refuse;
    end
    junk <= $urandom;
    read_valid[1] <= rst_n ? efr_gnt : 8'd0;
    read_valid[2] <= read_valid[1];
    read_valid[3] <= read_valid[2];
    for (int b = 0; b < 8; b++) begin
      read_addr[1][b] <= efr_addr[9*b +: 9];
      read_addr[2][b] <= read_addr[1][b];
      read_addr[3][b] <= read_addr[2][b];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (read_valid[3][b]) begin
        fr_rdata[32*b +: 32] = frame_mem[image * FRAME_WORDS + b * 512 + int'(read_addr[3][b])];
      end else begin
        fr_rdata[32*b +: 32] = junk ^ (32'h9E37_79B9 * b);
      end
    end
    efr_rvalid = read_valid[3];
  end

  // maxima port below the labeler's own accesses
  logic       mx_refuse;
  logic [2:0] mx_pipe_valid;
  logic [7:0] mx_pipe_addr [3];

  assign mx_gnt = mx_req && !mx_refuse;

  always @(posedge clk) begin
    mx_refuse <= ($urandom % 100) < maxima_refuse;
    mx_pipe_valid <= {mx_pipe_valid[1:0], rst_n && mx_gnt};
    mx_pipe_addr[0] <= mx_addr;
    mx_pipe_addr[1] <= mx_pipe_addr[0];
    mx_pipe_addr[2] <= mx_pipe_addr[1];
  end

  assign mx_rvalid = mx_pipe_valid[2];
  assign mx_rdata = mx_rvalid ? maxima_mem[image * 256 + int'(mx_pipe_addr[2])] : junk;

  // take records and compare each segment between tokens
  longint received [$];
  int     expect_index = 0;
  int     photons_seen = 0;
  int     tokens_seen = 0;

  function automatic void check_segment();
    longint wanted [$];
    while (expect_index < EXPECTED && expected[expect_index][40:38] == PH_PHOTON) begin
      wanted.push_back(longint'(expected[expect_index]));
      expect_index++;
    end
    received.sort();
    if (wanted.size() != received.size()) begin
      $display("tb_engine: FAIL segment before record %0d has %0d records, expected %0d",
               expect_index, received.size(), wanted.size());
      errors++;
    end else begin
      for (int i = 0; i < wanted.size(); i++) begin
        if (wanted[i] != received[i]) begin
          $display("tb_engine: FAIL record %0h, expected %0h (segment ending at %0d)",
                   received[i], wanted[i], expect_index);
          errors++;
        end
      end
    end
    received.delete();
  endfunction

  always @(posedge clk) begin
    ph_ready <= ($urandom % 100) < ready_percent;
    if (rst_n && ph_valid && ph_ready) begin
      last_progress <= cycle;
      if (ph_type == PH_PHOTON) begin
        received.push_back(longint'({ph_type, ph_kind, ph_centroid, ph_charge, ph_trigger}));
        photons_seen++;
      end else begin
        check_segment();
        tokens_seen++;
        if (expect_index >= EXPECTED || expected[expect_index] != {ph_type, ph_kind, ph_centroid, ph_charge, ph_trigger}) begin
          $display("tb_engine: FAIL token %0h at record %0d", {ph_type, ph_kind, ph_centroid, ph_charge, ph_trigger},
                   expect_index);
          errors++;
        end
        expect_index++;
      end
    end
  end

  // stop a run that makes no progress
  always @(posedge clk) begin
    if (cycle - last_progress > WATCHDOG) begin
      $display("tb_engine: FAIL watchdog, no progress for %0d cycles at cycle %0d", WATCHDOG, cycle);
      $fatal(1);
    end
  end

  // drive the cluster queue from the command list
  longint measure_start;
  longint measure_sum [1:2];
  int     measure_count [1:2];
  longint measure_worst [1:2];

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge clk);
      quiet = (eng_idle && !cq_valid) ? quiet + 1 : 0;
    end
  endtask

  initial begin
    logic [83:0] command;
    int          group;
    longint      taken;
    cq_valid = 1'b0;
    cq_type = 3'd0;
    cq_tag = 4'd0;
    cq_root = 8'd0;
    cq_data = 64'd0;
    for (int g = 1; g <= 2; g++) begin
      measure_sum[g] = 0;
      measure_count[g] = 0;
      measure_worst[g] = 0;
    end
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    $display("tb_engine: %0d commands, %0d expected records, %0d images", COMMANDS, EXPECTED, IMAGES);

    for (int c = 0; c < COMMANDS; c++) begin
      command = commands[c];
      case (command[83:80])
        4'd1: begin
          // Drive the command 1 ns after the edge, so that the filter's clock gate sees it settled in the
          // same cycle as its registers.
          cq_valid <= #1 1'b1;
          cq_type <= #1 command[78:76];
          cq_tag <= #1 command[75:72];
          cq_root <= #1 command[71:64];
          cq_data <= #1 command[63:0];
          @(posedge clk);
          while (!cq_ready) begin
            @(posedge clk);
          end
          last_progress <= cycle;
          cq_valid <= #1 1'b0;
          repeat (pace) @(posedge clk);
        end
        4'd2: begin
          wait_idle();
          image <= int'(command[15:0]);
          @(posedge clk);
          if (command[15:0] % 4 == 0) begin
            $display("tb_engine: image %0d at cycle %0d, %0d photons and %0d tokens so far",
                     command[15:0], cycle, photons_seen, tokens_seen);
          end
        end
        4'd3: begin
          frame_refuse <= int'(command[7:0]);
          maxima_refuse <= int'(command[15:8]);
          ready_percent <= int'(command[23:16]);
          pace <= int'(command[39:24]);
          @(posedge clk);
        end
        4'd4: begin
          group = int'(command[9:8]);
          if (!command[16]) begin
            measure_start = cycle;
          end else begin
            wait_idle();
            taken = cycle - measure_start - 4;
            measure_sum[group] += taken;
            measure_count[group]++;
            if (taken > measure_worst[group]) begin
              measure_worst[group] = taken;
            end
            $display("tb_engine: throughput %s event %0d took %0d cycles",
                     (group == 1) ? "mixed" : "three-pad", command[7:0], taken);
          end
        end
        default: begin
        end
      endcase
    end

    wait_idle();
    check_segment();
    if (expect_index != EXPECTED) begin
      $display("tb_engine: FAIL %0d of %0d expected records seen", expect_index, EXPECTED);
      errors++;
    end
    for (int g = 1; g <= 2; g++) begin
      if (measure_count[g] != 0) begin
        $display("tb_engine: %s events: %0d cycles per event on average, %0d at worst, budget 1410",
                 (g == 1) ? "mixed" : "three-pad", measure_sum[g] / measure_count[g], measure_worst[g]);
      end
    end
    $display("tb_engine: %0d photon words and %0d tokens checked at cycle %0d", photons_seen, tokens_seen, cycle);
    if (errors != 0) begin
      $display("tb_engine: FAIL with %0d errors", errors);
      $fatal(1);
    end
    $display("tb_engine: PASS");
    $finish;
  end

endmodule
