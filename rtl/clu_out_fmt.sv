// Record formatter
module clu_out_fmt
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // records from the engine
  input  logic        ph_valid,
  output logic        ph_ready,
  input  logic [2:0]  ph_type,
  input  logic [1:0]  ph_kind,
  input  logic [15:0] ph_centroid,
  input  logic [12:0] ph_charge,
  input  logic [6:0]  ph_trigger,

  // err_dropped, err_maxima, err_labels, bist_fail, bist_done
  input  logic [4:0]  status_bits,
  input  logic        err_lanes,

  // output FIFO write side
  output logic        of_wr_en,
  output logic [31:0] of_wr_data,
  input  logic        of_wr_ready,
  input  logic        of_wr_empty,

  // BIST hand-over
  output logic        bist_start,
  input  logic        bist_status_req,
  output logic        bist_status_written,

  output logic        fmt_idle
);

  logic        event_open;
  logic        header_pending;
  logic [6:0]  header_trigger;
  logic [11:0] header_number;
  logic [11:0] start_count;
  logic [11:0] events_sent;
  logic        held_valid;
  logic [31:0] held_word;
  logic [3:0]  status_owed;
  logic        in_bist;
  logic        close_owed;
  logic        header_clock;
  logic        start_count_clock;
  logic        events_sent_clock;
  logic        held_word_clock;

  // words
  logic [31:0] header_word;
  logic [31:0] photon_word;
  logic [31:0] status_word;

  assign header_word = {WORD_HEADER, 5'b0, header_trigger, 1'b0, 3'b0, header_number};
  assign photon_word = {ph_centroid, 1'b0, ph_kind, ph_charge};
  assign status_word = {WORD_STATUS, 5'b0, err_lanes, 1'b0, status_bits, 1'b1, 3'b0, events_sent};

  // choose this cycle's action
  logic owed_now;
  logic take;
  logic write;
  logic [31:0] word;
  logic close_now;

  assign owed_now = !in_bist && !event_open && status_owed != '0;
  assign close_now = in_bist && close_owed && of_wr_ready;

  always_comb begin
    ph_ready = 1'b0;
    write = 1'b0;
    word = status_word;
    if (close_now) begin
      write = 1'b1;
    end else if (owed_now) begin
      write = of_wr_ready;
    end else if (!in_bist) begin
      case (ph_type)
        PH_PHOTON: begin
          ph_ready = of_wr_ready || !(header_pending || held_valid);
          write = ph_valid && of_wr_ready && (header_pending || held_valid);
          word = header_pending ? header_word : held_word;
        end
        PH_END: begin
          ph_ready = of_wr_ready || !(header_pending || held_valid);
          write = ph_valid && of_wr_ready && (header_pending || held_valid);
          word = header_pending ? header_word : held_word;
          word[15] = 1'b1;
        end
        PH_STATUS: begin
          ph_ready = of_wr_ready || event_open;
          write = ph_valid && of_wr_ready && !event_open;
        end
        PH_BIST: begin
          ph_ready = of_wr_empty;
        end
        default: begin
          ph_ready = 1'b1;
        end
      endcase
    end
  end

  assign take = ph_valid && ph_ready;
  assign of_wr_en = write;
  assign of_wr_data = word;

  // track records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      header_pending <= 1'b0;
      held_valid <= 1'b0;
      status_owed <= '0;
      in_bist <= 1'b0;
      close_owed <= 1'b0;
      bist_start <= 1'b0;
      bist_status_written <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      bist_status_written <= 1'b0;

      if (owed_now && of_wr_ready) begin
        status_owed <= status_owed - 1'b1;
      end

      if (bist_status_req) begin
        close_owed <= 1'b1;
      end

      if (close_now) begin
        close_owed <= 1'b0;
        in_bist <= 1'b0;
        bist_status_written <= 1'b1;
      end

      if (take) begin
        case (ph_type)
          PH_START: begin
            event_open <= 1'b1;
            header_pending <= 1'b1;
          end
          PH_PHOTON: begin
            header_pending <= 1'b0;
            held_valid <= 1'b1;
          end
          PH_END: begin
            event_open <= 1'b0;
            header_pending <= 1'b0;
            held_valid <= 1'b0;
          end
          PH_STATUS: begin
            if (event_open && status_owed != '1) begin
              status_owed <= status_owed + 1'b1;
            end
          end
          PH_BIST: begin
            in_bist <= 1'b1;
            bist_start <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // gate the header of the opened event
  clu_clock_gate u_header_gate (
    .clk(clk),
    .enable(take && ph_type == PH_START),
    .scan_en(scan_en),
    .gated_clk(header_clock)
  );

  always_ff @(posedge header_clock or negedge rst_n) begin
    if (!rst_n) begin
      header_trigger <= '0;
      header_number <= '0;
    end else begin
      header_trigger <= ph_trigger;
      header_number <= start_count;
    end
  end

  // gate the event counts, which BIST restarts
  clu_clock_gate u_start_count_gate (
    .clk(clk),
    .enable(take && (ph_type == PH_START || ph_type == PH_BIST)),
    .scan_en(scan_en),
    .gated_clk(start_count_clock)
  );

  always_ff @(posedge start_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (ph_type == PH_BIST) begin
      start_count <= '0;
    end else begin
      start_count <= start_count + 1'b1;
    end
  end

  // Clear the sent count as the record that closes a BIST run is written,
  // because that record still counts the events sent before the run. The
  // count holds on other edges, since a scan_en pulse in a run opens the gate.
  clu_clock_gate u_events_sent_gate (
    .clk(clk),
    .enable((take && ph_type == PH_END) || close_now),
    .scan_en(scan_en),
    .gated_clk(events_sent_clock)
  );

  always_ff @(posedge events_sent_clock or negedge rst_n) begin
    if (!rst_n) begin
      events_sent <= '0;
    end else if (close_now) begin
      events_sent <= '0;
    end else if (take && ph_type == PH_END) begin
      events_sent <= events_sent + 1'b1;
    end
  end

  // gate the held photon word
  clu_clock_gate u_held_word_gate (
    .clk(clk),
    .enable(take && ph_type == PH_PHOTON),
    .scan_en(scan_en),
    .gated_clk(held_word_clock)
  );

  always_ff @(posedge held_word_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_word <= '0;
    end else begin
      held_word <= photon_word;
    end
  end

  assign fmt_idle = !ph_valid && !event_open && status_owed == '0 && !in_bist && of_wr_empty;

endmodule
