// Pipelined centroid divider
module clu_centroid_div (
  input  logic        clk,
  input  logic [23:0] sum_q,
  input  logic [23:0] sum_x,
  input  logic [23:0] sum_y,
  output logic [5:0]  seed_x,
  output logic [5:0]  seed_y,
  output logic [12:0] charge
);

  localparam int DIGITS = 3;

  // Pick one radix-4 digit. Every compare holds where the divisor is 0, which gives the quotient 63.
  function automatic logic [1:0] digit(input logic [25:0] high, input logic [25:0] d1,
                                       input logic [25:0] d3);
    if (high >= d3) begin
      digit = 2'd3;
    end else if (high >= {d1[24:0], 1'b0}) begin
      digit = 2'd2;
    end else if (high >= d1) begin
      digit = 2'd1;
    end else begin
      digit = 2'd0;
    end
  endfunction

  function automatic logic [25:0] reduce(input logic [25:0] high, input logic [1:0] q,
                                         input logic [25:0] d1, input logic [25:0] d3);
    case (q)
      2'd3: reduce = high - d3;
      2'd2: reduce = high - {d1[24:0], 1'b0};
      2'd1: reduce = high - d1;
      default: reduce = high;
    endcase
  endfunction

  logic [23:0] stage_d [0:DIGITS-1];
  logic [25:0] stage_d3 [0:DIGITS-1];
  logic [25:0] stage_rx [0:DIGITS-1];
  logic [25:0] stage_ry [0:DIGITS-1];
  logic [5:0]  stage_qx [1:DIGITS];
  logic [5:0]  stage_qy [1:DIGITS];
  logic [12:0] stage_charge [1:DIGITS];

  // register the operands, the triple divisor and the scaled sums
  always_ff @(posedge clk) begin
    stage_d[0] <= sum_q;
    stage_d3[0] <= {2'b00, sum_q} + {1'b0, sum_q, 1'b0};
    stage_rx[0] <= {sum_x, 2'b00};
    stage_ry[0] <= {sum_y, 2'b00};
  end

  for (genvar s = 0; s < DIGITS; s++) begin : g_digit
    localparam int SHIFT = 2 * (DIGITS - 1 - s);

    logic [25:0] d1;
    logic [25:0] high_x;
    logic [25:0] high_y;
    logic [1:0]  digit_x;
    logic [1:0]  digit_y;
    logic [5:0]  qx_in;
    logic [5:0]  qy_in;

    assign d1 = {2'b00, stage_d[s]};
    assign high_x = stage_rx[s] >> SHIFT;
    assign high_y = stage_ry[s] >> SHIFT;
    assign digit_x = digit(high_x, d1, stage_d3[s]);
    assign digit_y = digit(high_y, d1, stage_d3[s]);

    if (s == 0) begin : g_head
      assign qx_in = 6'd0;
      assign qy_in = 6'd0;
    end else begin : g_body
      assign qx_in = stage_qx[s];
      assign qy_in = stage_qy[s];
    end

    // place the digit, most significant first
    always_ff @(posedge clk) begin
      stage_qx[s+1] <= qx_in;
      stage_qx[s+1][SHIFT +: 2] <= digit_x;
      stage_qy[s+1] <= qy_in;
      stage_qy[s+1][SHIFT +: 2] <= digit_y;
    end

    if (s < DIGITS - 1) begin : g_carry
      logic [25:0] low_mask;
      logic [25:0] rest_x;
      logic [25:0] rest_y;

      // keep the dividend bits below the digit
      assign low_mask = (26'd1 << SHIFT) - 26'd1;
      assign rest_x = reduce(high_x, digit_x, d1, stage_d3[s]);
      assign rest_y = reduce(high_y, digit_y, d1, stage_d3[s]);

      always_ff @(posedge clk) begin
        stage_d[s+1] <= stage_d[s];
        stage_d3[s+1] <= stage_d3[s];
        stage_rx[s+1] <= (rest_x << SHIFT) | (stage_rx[s] & low_mask);
        stage_ry[s+1] <= (rest_y << SHIFT) | (stage_ry[s] & low_mask);
      end
    end

    // saturate the charge on its way out
    if (s == 0) begin : g_charge_head
      always_ff @(posedge clk) begin
        stage_charge[s+1] <= (stage_d[s] > 24'd8191) ? 13'd8191 : stage_d[s][12:0];
      end
    end else begin : g_charge_body
      always_ff @(posedge clk) begin
        stage_charge[s+1] <= stage_charge[s];
      end
    end
  end

  assign seed_x = stage_qx[DIGITS];
  assign seed_y = stage_qy[DIGITS];
  assign charge = stage_charge[DIGITS];

endmodule
