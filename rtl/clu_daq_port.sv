// DAQ port
module clu_daq_port (
  input  logic        clk,
  input  logic        rst_n,

  // output FIFO read side
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_ready,

  // pads
  output logic [15:0] daq_data,
  output logic        daq_valid,
  output logic        daq_last,
  input  logic        daq_ready
);

  logic [15:0] low_half;
  logic        low_pending;
  logic        slot_free;

  assign slot_free = !daq_valid || daq_ready;
  assign word_ready = slot_free && !low_pending;

  // Send the upper half first, then the lower half, whose bit 15 marks the
  // last word of a record.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      daq_data <= '0;
      daq_valid <= 1'b0;
      daq_last <= 1'b0;
      low_half <= '0;
      low_pending <= 1'b0;
    end else if (slot_free) begin
      if (low_pending) begin
        daq_data <= low_half;
        daq_valid <= 1'b1;
        daq_last <= low_half[15];
        low_pending <= 1'b0;
      end else if (word_valid) begin
        daq_data <= word_data[31:16];
        daq_valid <= 1'b1;
        daq_last <= 1'b0;
        low_half <= word_data[15:0];
        low_pending <= 1'b1;
      end else begin
        daq_valid <= 1'b0;
        daq_last <= 1'b0;
      end
    end
  end

endmodule
