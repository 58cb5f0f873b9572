// Frame banks
module clu_frame
  import clu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   lfr_req,
  input  logic [7:0]   lfr_we,
  input  logic [71:0]  lfr_addr,
  input  logic [255:0] lfr_wdata,
  output logic [7:0]   lfr_rvalid,
  input  logic [7:0]   efr_req,
  input  logic [71:0]  efr_addr,
  output logic [7:0]   efr_gnt,
  output logic [7:0]   efr_rvalid,
  output logic [255:0] fr_rdata,
  input  logic [3:0]   cur_tag,
  input  logic         frame_clear_req,
  input  logic         scrub_hold,
  output logic         frame_ready,
  input  logic         bist_fr_en,
  input  logic         bist_fr_men,
  input  logic         bist_fr_wen,
  input  logic         bist_fr_ren,
  input  logic [8:0]   bist_fr_addr,
  input  logic [31:0]  bist_fr_din
);

  localparam int BANKS = 8;
  localparam logic [8:0] LAST_WORD = 9'd479;

  typedef enum logic [1:0] {
    SCRUB_READ,
    SCRUB_WAIT,
    SCRUB_WRITE
  } scrub_state_t;

  logic       clearing;
  logic       clear_issue;
  logic [8:0] clear_word;
  logic [3:0] stale_tag;
  logic [3:0] last_tag;
  logic       tag_step;
  logic [7:0] scrub_behind;
  logic       tag_before_clear;

  // The BIST controller raises scrub_hold a cycle before its first macro enable and drops
  // it a cycle after the last, so a clear in progress waits for the march to finish.
  assign clear_issue = clearing && !scrub_hold;

  // Clear all banks in parallel after reset and on request. The clear state stays on the free clock,
  // because a testbench that holds rst_n low from time zero gives no falling edge, and a stopped clock
  // would then never load its reset value of one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_word <= 9'd0;
    end else if (frame_clear_req) begin
      clearing <= 1'b1;
      clear_word <= 9'd0;
    end else if (clear_issue) begin
      clearing <= (clear_word != LAST_WORD);
      clear_word <= clear_word + 1'b1;
    end
  end

  // A word of tag t must be scrubbed before the tag comes round again. Two passes of one
  // bank can span at most 13 tag steps, else frame_ready falls and holds the next event
  // start, which matters only for runs of very short events.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_tag <= 4'd0;
    end else begin
      last_tag <= cur_tag;
    end
  end

  assign tag_step = (cur_tag != last_tag);

  // Keep the scrubbers off from a clear request until the labeler steps its tag. After BIST the
  // tag of the last event stays in force until the core restarts, and a rewrite with it would give
  // cleared words a tag that a later event takes as its own. Reset sets the labeler's tag along
  // with the clear, so it needs no hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_before_clear <= 1'b0;
    end else if (frame_clear_req) begin
      tag_before_clear <= 1'b1;
    end else if (tag_step && !clearing) begin
      tag_before_clear <= 1'b0;
    end
  end

  // Register frame_ready, because the front-end port takes it through a synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ready <= 1'b0;
    end else begin
      frame_ready <= !clearing && !frame_clear_req && (scrub_behind == 8'd0);
    end
  end
  assign stale_tag = cur_tag - 4'd2;

  for (genvar b = 0; b < BANKS; b++) begin : u_frame_bank
    logic         take_labeler;
    logic         take_engine;
    logic         take_scrubber;
    logic         scrub_want;
    logic         scrub_write;
    logic         scrub_stale;
    logic         scrub_cancel;
    logic         labeler_hits_word;
    scrub_state_t scrub_state;
    logic         scrub_advance;
    logic [8:0]   scrub_word;
    logic         scrub_word_clock;
    logic         men;
    logic         wen;
    logic         ren;
    logic [8:0]   addr;
    logic [31:0]  din;
    logic [2:0]   labeler_read;
    logic [2:0]   engine_read;
    logic [2:0]   scrubber_read;
    logic [31:0]  dout_q;
    logic         scrub_wrap;
    logic         scrub_rest;
    logic [3:0]   steps_this_pass;
    logic [3:0]   steps_last_pass;
    logic [4:0]   steps_span;

    // grant order labeler, engine, scrubber
    assign take_labeler = lfr_req[b] && !clearing;
    assign take_engine = efr_req[b] && !lfr_req[b] && !clearing;
    assign scrub_want = (scrub_state == SCRUB_READ && !scrub_rest) || (scrub_state == SCRUB_WRITE && !scrub_cancel);
    assign take_scrubber = scrub_want && !lfr_req[b] && !efr_req[b] && !clearing && !scrub_hold
                           && !tag_before_clear;
    assign scrub_write = (scrub_state == SCRUB_WRITE);
    assign efr_gnt[b] = take_engine;

    // labeler writes that land on the word being scrubbed
    assign labeler_hits_word = lfr_req[b] && lfr_we[b] && (lfr_addr[9*b +: 9] == scrub_word);
    assign scrub_stale = (dout_q[FW_TAG_LSB +: 4] != cur_tag) && (dout_q[FW_TAG_LSB +: 4] != cur_tag - 4'd1);

    // move on after a fresh read, a rewrite or a cancel
    assign scrub_advance = (scrub_state == SCRUB_WAIT && scrubber_read[2]
                            && !(scrub_stale && !scrub_cancel && !labeler_hits_word))
                           || (scrub_state == SCRUB_WRITE && (take_scrubber || scrub_cancel || labeler_hits_word));

    // register the macro inputs
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men <= 1'b0;
        wen <= 1'b0;
        ren <= 1'b0;
      end else begin
        men <= clear_issue || take_labeler || take_engine || take_scrubber;
        wen <= clear_issue || (take_labeler && lfr_we[b]) || (take_scrubber && scrub_write);
        ren <= !clearing && ((take_labeler && !lfr_we[b]) || take_engine || (take_scrubber && !scrub_write));
      end
    end

    always_ff @(posedge clk) begin
      if (clear_issue) begin
        addr <= clear_word;
        din <= FRAME_CLEAR_WORD;
      end else if (take_labeler) begin
        addr <= lfr_addr[9*b +: 9];
        din <= lfr_wdata[32*b +: 32];
      end else if (take_engine) begin
        addr <= efr_addr[9*b +: 9];
        din <= 32'd0;
      end else begin
        addr <= scrub_word;
        din <= {stale_tag, 28'd0};
      end
    end

    // track whose read returns three cycles after its grant
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        labeler_read <= 3'd0;
        engine_read <= 3'd0;
        scrubber_read <= 3'd0;
      end else begin
        labeler_read <= {labeler_read[1:0], take_labeler && !lfr_we[b]};
        engine_read <= {engine_read[1:0], take_engine};
        scrubber_read <= {scrubber_read[1:0], take_scrubber && !scrub_write};
      end
    end

    assign lfr_rvalid[b] = labeler_read[2];
    assign efr_rvalid[b] = engine_read[2];

    // Rewrite stale words only if the labeler has not written the same word since the read,
    // because the scrubber would otherwise wipe a pad of the current event.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scrub_state <= SCRUB_READ;
        scrub_cancel <= 1'b0;
      end else if (clearing) begin
        scrub_state <= SCRUB_READ;
        scrub_cancel <= 1'b0;
      end else begin
        case (scrub_state)
          SCRUB_READ: begin
            scrub_cancel <= 1'b0;
            if (take_scrubber) begin
              scrub_state <= SCRUB_WAIT;
            end
          end
          SCRUB_WAIT: begin
            if (labeler_hits_word) begin
              scrub_cancel <= 1'b1;
            end
            if (scrubber_read[2]) begin
              if (scrub_stale && !scrub_cancel && !labeler_hits_word) begin
                scrub_state <= SCRUB_WRITE;
              end else begin
                scrub_state <= SCRUB_READ;
              end
            end
          end
          SCRUB_WRITE: begin
            if (labeler_hits_word) begin
              scrub_cancel <= 1'b1;
            end
            if (take_scrubber || scrub_cancel || labeler_hits_word) begin
              scrub_state <= SCRUB_READ;
            end
          end
          default: begin
            scrub_state <= SCRUB_READ;
          end
        endcase
      end
    end

    // gate the scrub word
    clu_clock_gate u_scrub_word_gate (
      .clk(clk),
      .enable(clearing || scrub_advance),
      .scan_en(scan_en),
      .gated_clk(scrub_word_clock)
    );

    always_ff @(posedge scrub_word_clock or negedge rst_n) begin
      if (!rst_n) begin
        scrub_word <= 9'd0;
      end else if (clearing) begin
        scrub_word <= 9'd0;
      end else begin
        scrub_word <= (scrub_word == LAST_WORD) ? 9'd0 : scrub_word + 1'b1;
      end
    end

    // tag steps over the current and the last scrub pass
    assign scrub_wrap = (scrub_word == LAST_WORD) && scrub_advance;
    assign steps_span = {1'b0, steps_this_pass} + {1'b0, steps_last_pass};
    assign scrub_behind[b] = (steps_span >= 5'd13);

    // A pass without a tag step leaves nothing stale, so the bank rests until the next step.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scrub_rest <= 1'b0;
      end else if (clearing || tag_step) begin
        scrub_rest <= 1'b0;
      end else if (scrub_wrap && steps_this_pass == 4'd0) begin
        scrub_rest <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        steps_this_pass <= 4'd0;
        steps_last_pass <= 4'd0;
      end else if (clearing) begin
        steps_this_pass <= 4'd0;
        steps_last_pass <= 4'd0;
      end else if (scrub_wrap) begin
        steps_last_pass <= steps_this_pass + {3'd0, tag_step};
        steps_this_pass <= 4'd0;
      end else if (tag_step && steps_this_pass != 4'hF) begin
        steps_this_pass <= steps_this_pass + 4'd1;
      end
    end

    // one request per bank per edge, none from the labeler during a clear, and no scrubber
    // write with a tag from before the last clear
    always_comb begin
      if (rst_n) begin
        assert (32'(take_labeler) + 32'(take_engine) + 32'(take_scrubber) <= 32'd1);
        assert (!(clearing && lfr_req[b]));
        assert (!(take_scrubber && scrub_write && tag_before_clear));
      end
    end

    clu_sram_1p #(
      .WORDS(512),
      .BITS(32)
    ) u_macro (
      .clk(clk),
      .scan_en(scan_en),
      .men(men),
      .wen(wen),
      .ren(ren),
      .addr(addr),
      .din(din),
      .bm({32{1'b1}}),
      .bist_en(bist_fr_en),
      .bist_men(bist_fr_men),
      .bist_wen(bist_fr_wen),
      .bist_ren(bist_fr_ren),
      .bist_addr(bist_fr_addr),
      .bist_din(bist_fr_din),
      .dout_q(dout_q)
    );

    assign fr_rdata[32*b +: 32] = dout_q;
  end

endmodule
