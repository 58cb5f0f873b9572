// Memory BIST controller
module clu_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,

  // group 1: frame banks
  output logic         bist_fr_en,
  output logic         bist_fr_men,
  output logic         bist_fr_wen,
  output logic         bist_fr_ren,
  output logic [8:0]   bist_fr_addr,
  output logic [31:0]  bist_fr_din,
  input  logic [255:0] fr_rdata,

  // group 2: statistics
  output logic         bist_st_en,
  output logic         bist_st_men,
  output logic         bist_st_wen,
  output logic         bist_st_ren,
  output logic [7:0]   bist_st_addr,
  output logic [63:0]  bist_st_din,
  input  logic [63:0]  st_dout_q,

  // group 2: maxima
  output logic         bist_mx_en,
  output logic         bist_mx_men,
  output logic         bist_mx_wen,
  output logic         bist_mx_ren,
  output logic [7:0]   bist_mx_addr,
  output logic [31:0]  bist_mx_din,
  input  logic [31:0]  mx_dout_q,

  // group 2: hit FIFO, written on port A and read on port B
  output logic         hit_a_bist_en,
  output logic         hit_a_bist_men,
  output logic [8:0]   hit_a_bist_addr,
  output logic [31:0]  hit_a_bist_din,
  output logic         hit_b_bist_en,
  output logic         hit_b_bist_men,
  output logic [8:0]   hit_b_bist_addr,
  input  logic [31:0]  hit_b_dout_q,

  // group 2: output FIFO, port A here and port B from the clk_fe reader
  output logic         out_a_bist_en,
  output logic         out_a_bist_men,
  output logic         out_a_bist_wen,
  output logic         out_a_bist_ren,
  output logic [8:0]   out_a_bist_addr,
  output logic [31:0]  out_a_bist_din,
  input  logic [31:0]  out_a_dout_q,
  output logic         out_b_bist_en,
  output logic         reader_start_toggle,
  input  logic         reader_done_toggle,
  input  logic         reader_fail,

  // restart after the march
  output logic         fifo_restart,
  output logic         frame_clear_req,
  input  logic         frame_ready,
  input  logic         hit_fifo_open,
  input  logic         out_fifo_open,
  output logic         result_we,
  output logic         result_fail,
  output logic         status_req,
  input  logic         status_written,
  output logic         core_restart,
  output logic         bist_end_toggle,
  output logic         scrub_hold
);

  typedef enum logic [3:0] {
    IDLE,
    ENTER,
    MARCH,
    FLUSH,
    READER_START,
    READER_WAIT,
    LEAVE,
    RESTART,
    CLEAR_WAIT,
    READY_WAIT,
    STATUS,
    STATUS_WAIT,
    FINISH
  } state_t;

  state_t state;

  // stop the clock between runs
  logic gated_clk;
  logic clock_enable;

  assign clock_enable = start || state != IDLE || core_restart;

  clu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // March C- in elements 0 to 5. Element 6 writes ones into the output
  // FIFO alone, so that its port B is read back at both values.
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic       group_two;

  logic element_down;
  logic element_pair;
  logic op_write;
  logic op_value;
  logic address_last;
  logic op_last;

  always_comb begin
    element_down = 1'b0;
    element_pair = 1'b1;
    op_write = second_op;
    op_value = 1'b0;
    case (element)
      3'd0: begin
        element_pair = 1'b0;
        op_write = 1'b1;
      end
      3'd1: op_value = second_op;
      3'd2: op_value = !second_op;
      3'd3: begin
        element_down = 1'b1;
        op_value = second_op;
      end
      3'd4: begin
        element_down = 1'b1;
        op_value = !second_op;
      end
      3'd5: element_pair = 1'b0;
      default: begin
        element_pair = 1'b0;
        op_write = 1'b1;
        op_value = 1'b1;
      end
    endcase
  end

  assign address_last = element_down ? address == '0 : address == '1;
  assign op_last = second_op || !element_pair;

  // sequence the run
  logic [1:0] flush_count;
  logic       reader_seen;
  logic       reader_last;
  logic       reader_fail_seen;
  logic       fail;
  logic       check_fail;

  clu_sync u_reader_done_sync (
    .clk(gated_clk),
    .rst_n(rst_n),
    .d(reader_done_toggle),
    .q(reader_seen)
  );

  clu_sync u_reader_fail_sync (
    .clk(gated_clk),
    .rst_n(rst_n),
    .d(reader_fail),
    .q(reader_fail_seen)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      group_two <= 1'b0;
      flush_count <= '0;
      reader_last <= 1'b0;
      fail <= 1'b0;
    end else begin
      reader_last <= reader_seen;
      if (check_fail) begin
        fail <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            group_two <= 1'b0;
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
            fail <= 1'b0;
          end
        end
        ENTER: state <= MARCH;
        MARCH: begin
          if (!op_last) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!address_last) begin
              address <= element_down ? address - 1'b1 : address + 1'b1;
            end else if (element >= 3'd5) begin
              state <= FLUSH;
              flush_count <= '0;
            end else begin
              element <= element + 1'b1;
              address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
            end
          end
        end
        FLUSH: begin
          flush_count <= flush_count + 1'b1;
          if (flush_count == 2'd3) begin
            state <= group_two ? READER_START : LEAVE;
          end
        end
        READER_START: state <= READER_WAIT;
        READER_WAIT: begin
          if (reader_seen != reader_last) begin
            if (reader_fail_seen) begin
              fail <= 1'b1;
            end
            if (element == 3'd5) begin
              state <= MARCH;
              element <= 3'd6;
              address <= '0;
            end else begin
              state <= LEAVE;
            end
          end
        end
        LEAVE: begin
          if (!group_two) begin
            state <= ENTER;
            group_two <= 1'b1;
            element <= '0;
            address <= '0;
          end else begin
            state <= RESTART;
          end
        end
        RESTART: state <= CLEAR_WAIT;
        CLEAR_WAIT: begin
          if (!frame_ready) begin
            state <= READY_WAIT;
          end
        end
        READY_WAIT: begin
          if (frame_ready && hit_fifo_open && out_fifo_open) begin
            state <= STATUS;
          end
        end
        STATUS: state <= STATUS_WAIT;
        STATUS_WAIT: begin
          if (status_written) begin
            state <= FINISH;
          end
        end
        FINISH: state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // The 256-word macros of group 2 take the lower half of the addresses.
  logic group_enabled;
  logic issue;
  logic low_half;

  assign group_enabled = state inside {ENTER, MARCH, FLUSH, READER_START, READER_WAIT};

  // Keep the frame's scrubber and clear off the banks from the start pulse on,
  // so that every enable is low a cycle before and after a BIST_EN change.
  assign scrub_hold = start || state inside {ENTER, MARCH, FLUSH, READER_START, READER_WAIT, LEAVE, RESTART};
  assign issue = state == MARCH;
  assign low_half = !address[8];

  // drive the macros from registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fr_en <= 1'b0;
      bist_fr_men <= 1'b0;
      bist_st_en <= 1'b0;
      bist_st_men <= 1'b0;
      bist_mx_en <= 1'b0;
      bist_mx_men <= 1'b0;
      hit_a_bist_en <= 1'b0;
      hit_a_bist_men <= 1'b0;
      hit_b_bist_en <= 1'b0;
      hit_b_bist_men <= 1'b0;
      out_a_bist_en <= 1'b0;
      out_a_bist_men <= 1'b0;
      out_b_bist_en <= 1'b0;
    end else begin
      bist_fr_en <= group_enabled && !group_two;
      bist_fr_men <= issue && !group_two;
      bist_st_en <= group_enabled && group_two;
      bist_st_men <= issue && group_two && low_half && element != 3'd6;
      bist_mx_en <= group_enabled && group_two;
      bist_mx_men <= issue && group_two && low_half && element != 3'd6;
      hit_a_bist_en <= group_enabled && group_two;
      hit_a_bist_men <= issue && group_two && op_write && element != 3'd6;
      hit_b_bist_en <= group_enabled && group_two;
      hit_b_bist_men <= issue && group_two && !op_write;
      out_a_bist_en <= group_enabled && group_two;
      out_a_bist_men <= issue && group_two;
      out_b_bist_en <= group_enabled && group_two;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      bist_fr_wen <= op_write;
      bist_fr_ren <= !op_write;
      bist_fr_addr <= address;
      bist_fr_din <= {32{op_value}};
      bist_st_wen <= op_write;
      bist_st_ren <= !op_write;
      bist_st_addr <= address[7:0];
      bist_st_din <= {64{op_value}};
      bist_mx_wen <= op_write;
      bist_mx_ren <= !op_write;
      bist_mx_addr <= address[7:0];
      bist_mx_din <= {32{op_value}};
      hit_a_bist_addr <= address;
      hit_a_bist_din <= {32{op_value}};
      hit_b_bist_addr <= address;
      out_a_bist_wen <= op_write;
      out_a_bist_ren <= !op_write;
      out_a_bist_addr <= address;
      out_a_bist_din <= {32{op_value}};
    end
  end

  // check read data two cycles after the request registers
  logic [2:0] check_valid;
  logic [2:0] check_value;
  logic [2:0] check_low;
  logic       expect_value;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_value <= '0;
      check_low <= '0;
    end else begin
      check_valid <= {check_valid[1:0], issue && !op_write};
      check_value <= {check_value[1:0], op_value};
      check_low <= {check_low[1:0], low_half};
    end
  end

  assign expect_value = check_value[2];

  always_comb begin
    check_fail = 1'b0;
    if (check_valid[2]) begin
      if (!group_two) begin
        check_fail = fr_rdata != {256{expect_value}};
      end else begin
        check_fail = hit_b_dout_q != {32{expect_value}} || out_a_dout_q != {32{expect_value}};
        if (check_low[2]) begin
          check_fail = check_fail || st_dout_q != {64{expect_value}}
                       || mx_dout_q != {32{expect_value}};
        end
      end
    end
  end

  // hand-shake outputs
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_start_toggle <= 1'b0;
      fifo_restart <= 1'b0;
      frame_clear_req <= 1'b0;
      result_we <= 1'b0;
      result_fail <= 1'b0;
      status_req <= 1'b0;
      core_restart <= 1'b0;
      bist_end_toggle <= 1'b0;
    end else begin
      if (state == READER_START) begin
        reader_start_toggle <= !reader_start_toggle;
      end
      fifo_restart <= state == RESTART;
      frame_clear_req <= state == RESTART;
      result_we <= state == STATUS;
      result_fail <= fail;
      status_req <= state == STATUS;
      core_restart <= state == FINISH;
      if (state == FINISH) begin
        bist_end_toggle <= !bist_end_toggle;
      end
    end
  end

  // Hold every macro enable low around a BIST_EN change. The check waits for
  // known values, because the registers are unknown until reset acts.
  property en_quiet(logic en, logic men);
    @(posedge clk) disable iff (!rst_n) !$isunknown($past(en)) && $changed(en) |-> !men && !$past(men);
  endproperty

  assert property (en_quiet(bist_fr_en, bist_fr_men));
  assert property (en_quiet(bist_st_en, bist_st_men));
  assert property (en_quiet(bist_mx_en, bist_mx_men));
  assert property (en_quiet(hit_a_bist_en, hit_a_bist_men));
  assert property (en_quiet(hit_b_bist_en, hit_b_bist_men));
  assert property (en_quiet(out_a_bist_en, out_a_bist_men));

endmodule
