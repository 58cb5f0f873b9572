// Pipelined reciprocal of the weight sum
module clu_reciprocal
  import clu_pkg::*;
(
  input  logic                       clk,
  input  logic [WEIGHT_SUM_BITS-1:0] divisor,
  output logic [15:0]                quotient
);

  localparam int STAGES = 4;
  localparam int WIDTH = WEIGHT_SUM_BITS;

  // pick one radix-4 digit of restoring division
  function automatic logic [1:0] digit(input logic [WIDTH-1:0] remainder, input logic [WIDTH-1:0] d,
                                       input logic [WIDTH+1:0] d3);
    logic [WIDTH+1:0] shifted;
    shifted = {remainder, 2'b00};
    if (shifted >= d3) begin
      digit = 2'd3;
    end else if (shifted >= {1'b0, d, 1'b0}) begin
      digit = 2'd2;
    end else if (shifted >= {2'b00, d}) begin
      digit = 2'd1;
    end else begin
      digit = 2'd0;
    end
  endfunction

  // Subtract the chosen multiple in the sum's width. The result is below d, so the dropped bits are zero.
  function automatic logic [WIDTH-1:0] reduce(input logic [WIDTH-3:0] remainder, input logic [1:0] q,
                                              input logic [WIDTH-1:0] d, input logic [WIDTH-1:0] d3);
    logic [WIDTH-1:0] shifted;
    shifted = {remainder, 2'b00};
    case (q)
      2'd3: reduce = shifted - d3;
      2'd2: reduce = shifted - {d[WIDTH-2:0], 1'b0};
      2'd1: reduce = shifted - d;
      default: reduce = shifted;
    endcase
  endfunction

  logic [WIDTH-1:0] stage_d [0:STAGES-1];
  logic [WIDTH+1:0] stage_d3 [0:STAGES-1];
  logic [WIDTH-1:0] stage_rem [1:STAGES-1];
  logic [15:0]      stage_q [1:STAGES];

  // register the divisor and its triple
  always_ff @(posedge clk) begin
    stage_d[0] <= divisor;
    stage_d3[0] <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [WIDTH-1:0] rem_in;
    logic [15:0]      q_in;
    logic [1:0]       first;
    logic [WIDTH-1:0] middle;
    logic [1:0]       second;

    // the leading dividend bit is always below the divisor
    if (s == 0) begin : g_head
      assign rem_in = WIDTH'(1);
      assign q_in = 16'd0;
    end else begin : g_body
      assign rem_in = stage_rem[s];
      assign q_in = stage_q[s];
    end

    assign first = digit(rem_in, stage_d[s], stage_d3[s]);
    assign middle = reduce(rem_in[WIDTH-3:0], first, stage_d[s], stage_d3[s][WIDTH-1:0]);
    assign second = digit(middle, stage_d[s], stage_d3[s]);

    // place two quotient digits, most significant first
    always_ff @(posedge clk) begin
      stage_q[s+1] <= q_in;
      stage_q[s+1][15-4*s -: 4] <= {first, second};
    end

    if (s < STAGES - 1) begin : g_carry
      always_ff @(posedge clk) begin
        stage_d[s+1] <= stage_d[s];
        stage_d3[s+1] <= stage_d3[s];
        stage_rem[s+1] <= reduce(middle[WIDTH-3:0], second, stage_d[s], stage_d3[s][WIDTH-1:0]);
      end
    end
  end

  assign quotient = stage_q[STAGES];

endmodule
