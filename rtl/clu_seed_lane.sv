// Seed lane
module clu_seed_lane
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        pipe_enable,
  input  logic        seed_we,
  input  logic [$clog2(CONTEXTS)-1:0] seed_context,
  input  logic [5:0]  seed_x,
  input  logic [5:0]  seed_y,
  input  logic        load_we,
  input  logic [$clog2(CONTEXTS)-1:0] load_context,
  input  logic [5:0]  load_x,
  input  logic [5:0]  load_y,
  input  logic [$clog2(CONTEXTS)-1:0] feed_context,
  input  logic [3:0]  feed_u,
  input  logic [3:0]  feed_v,
  input  logic        feed_active,
  output logic [7:0]  weight,
  input  logic [15:0] reciprocal,
  input  logic [11:0] share_charge,
  input  logic        share_single,
  input  logic        acc_valid,
  input  logic        acc_first,
  input  logic        acc_last,
  input  logic [3:0]  acc_u,
  input  logic [3:0]  acc_v,
  output logic [23:0] hold_q,
  output logic [23:0] hold_x,
  output logic [23:0] hold_y
);

  localparam int DELAY = 5;

  // Clamp distances at 7 quarter pads, where G becomes flat, so the weight table has 64 entries.
  function automatic logic [511:0] weight_rom();
    weight_rom = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        weight_rom[8*(8*i+j) +: 8] = 8'(({8'd0, pad_response(4'(i))} * {8'd0, pad_response(4'(j))}) >> 8);
      end
    end
  endfunction

  localparam logic [511:0] WEIGHTS = weight_rom();

  // measure one axis in quarter pads
  function automatic logic [2:0] distance(input logic [3:0] pad, input logic [5:0] centre);
    logic [6:0] delta;
    logic [5:0] magnitude;
    delta = {1'b0, pad, 2'b00} - {1'b0, centre};
    magnitude = delta[6] ? 6'(-delta) : delta[5:0];
    distance = (magnitude > 6'd7) ? 3'd7 : magnitude[2:0];
  endfunction

  logic       pipe_clk;
  logic [5:0] seed_sx [CONTEXTS];
  logic [5:0] seed_sy [CONTEXTS];

  logic [2:0]  dx;
  logic [2:0]  dy;
  logic [7:0]  weight_delay [DELAY];
  logic [12:0] fraction;
  logic [11:0] share;
  logic [23:0] acc_q;
  logic [23:0] acc_x;
  logic [23:0] acc_y;
  logic [23:0] base_q;
  logic [23:0] base_x;
  logic [23:0] base_y;
  logic [23:0] next_q;
  logic [23:0] next_x;
  logic [23:0] next_y;
  logic        hold_write;
  logic        hold_clock;

  clu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(pipe_enable),
    .scan_en(scan_en),
    .gated_clk(pipe_clk)
  );

  // store the seed of each context
  for (genvar c = 0; c < CONTEXTS; c++) begin : seed
    logic       seed_write;
    logic       seed_load;
    logic       seed_clock;
    logic [5:0] sx;
    logic [5:0] sy;

    assign seed_load = load_we && load_context == $clog2(CONTEXTS)'(c);
    assign seed_write = (seed_we && seed_context == $clog2(CONTEXTS)'(c)) || seed_load;

    clu_clock_gate u_gate (
      .clk(clk),
      .enable(seed_write),
      .scan_en(scan_en),
      .gated_clk(seed_clock)
    );

    always_ff @(posedge seed_clock) begin
      sx <= seed_load ? load_x : seed_x;
      sy <= seed_load ? load_y : seed_y;
    end

    assign seed_sx[c] = sx;
    assign seed_sy[c] = sy;
  end

  // look up the weight of the pad
  assign dx = distance(feed_u, seed_sx[feed_context]);
  assign dy = distance(feed_v, seed_sy[feed_context]);

  always_ff @(posedge pipe_clk) begin
    weight <= feed_active ? WEIGHTS[8*{dx, dy} +: 8] : 8'd0;
  end

  // hold the weight until the reciprocal is ready
  always_ff @(posedge pipe_clk) begin
    weight_delay[0] <= weight;
    for (int i = 1; i < DELAY; i++) begin
      weight_delay[i] <= weight_delay[i-1];
    end
  end

  // scale by the reciprocal, then share the charge
  always_ff @(posedge pipe_clk) begin
    fraction <= 13'(({16'd0, weight_delay[DELAY-1]} * {8'd0, reciprocal}) >> 4);
  end

  always_ff @(posedge pipe_clk) begin
    if (share_single) begin
      share <= share_charge;
    end else begin
      share <= 12'(({13'd0, share_charge} * {12'd0, fraction}) >> 12);
    end
  end

  // accumulate charge and moments over the pass
  assign base_q = acc_first ? 24'd0 : acc_q;
  assign base_x = acc_first ? 24'd0 : acc_x;
  assign base_y = acc_first ? 24'd0 : acc_y;
  assign next_q = base_q + {12'd0, share};
  assign next_x = base_x + {12'd0, share} * {20'd0, acc_u};
  assign next_y = base_y + {12'd0, share} * {20'd0, acc_v};

  always_ff @(posedge pipe_clk) begin
    if (acc_valid && !acc_last) begin
      acc_q <= next_q;
      acc_x <= next_x;
      acc_y <= next_y;
    end
  end

  // Gate the pass sums from clk with the pipeline enable folded in, so that no gate follows another.
  assign hold_write = pipe_enable && acc_valid && acc_last;

  clu_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_write),
    .scan_en(scan_en),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_q <= next_q;
    hold_x <= next_x;
    hold_y <= next_y;
  end

endmodule
