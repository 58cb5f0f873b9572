// Reset X check stand-in, every output register reset
`timescale 1ns / 1ps

module pamir_clu (
  input  logic [23:0] fe_data,
  input  logic        fe_valid,
  input  logic        fe_eoe,
  input  logic        clk_fe,
  input  logic        trigger,
  input  logic        rst_n,
  output logic        busy,
  output logic [15:0] daq_data,
  output logic        daq_valid,
  output logic        daq_last,
  input  logic        daq_ready,
  input  logic        clk_core,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  output logic [5:0]  status
);

  logic [7:0] count;
  logic       full;

  always_ff @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) count <= '0;
    else if (fe_valid) count <= count + 8'd1;
  end

  always_ff @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) full <= 1'b0;
    else full <= &count;
  end

  assign busy = full;
  assign daq_data = {8'd0, count};
  assign daq_valid = 1'b0;
  assign daq_last = 1'b0;
  assign status = {5'd0, full};
  assign scan_out = scan_en ? scan_in : 4'd0;

endmodule
