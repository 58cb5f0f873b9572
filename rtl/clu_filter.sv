// Cluster filter
module clu_filter
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cq_valid,
  output logic        cq_ready,
  input  logic [2:0]  cq_type,
  input  logic [3:0]  cq_tag,
  input  logic [7:0]  cq_root,
  input  logic [63:0] cq_data,
  output logic        ds_valid,
  input  logic        ds_ready,
  output logic [2:0]  ds_op,
  output logic [7:0]  ds_root,
  output logic [3:0]  ds_tag,
  output logic [5:0]  ds_rmin,
  output logic [5:0]  ds_rmax,
  output logic [6:0]  ds_cmin,
  output logic [6:0]  ds_cmax,
  output logic [7:0]  ds_maxima,
  output logic [15:0] ds_centroid,
  output logic [12:0] ds_charge,
  output logic [6:0]  ds_trigger,
  output logic        flt_idle
);

  localparam logic [2:0] OP_CLUSTER = 3'd0;
  localparam logic [2:0] OP_MIP = 3'd5;

  logic [7:0]  size_limit;
  logic [11:0] charge_limit;
  logic [11:0] min_charge;

  logic        take;
  logic        cut;
  logic [7:0]  count;
  logic [19:0] charge_sum;
  logic [5:0]  rmin;
  logic [5:0]  rmax;
  logic [6:0]  cmin;
  logic [6:0]  cmax;
  logic        overflowed;
  logic [5:0]  height;
  logic [6:0]  width;
  logic        too_many;
  logic        too_heavy;
  logic        too_large;
  logic        minimum_ionizing;
  logic [8:0]  mip_x;
  logic [7:0]  mip_y;
  logic [15:0] mip_centroid;
  logic [12:0] mip_charge;
  logic [2:0]  op;
  logic        record_clock;

  assign take = cq_valid & cq_ready;
  assign cq_ready = ~ds_valid | ds_ready;
  assign flt_idle = ~ds_valid;

  // unpack the statistics entry
  assign count = cq_data[ST_COUNT_LSB +: 8];
  assign charge_sum = cq_data[ST_CHARGE_LSB +: 20];
  assign rmin = cq_data[ST_RMIN_LSB +: 6];
  assign rmax = cq_data[ST_RMAX_LSB +: 6];
  assign cmin = cq_data[ST_CMIN_LSB +: 7];
  assign cmax = cq_data[ST_CMAX_LSB +: 7];
  assign overflowed = cq_data[ST_OVERFLOW_BIT];

  // judge against the limits of the event
  assign height = rmax - rmin;
  assign width = cmax - cmin;
  assign too_many = count > size_limit;
  assign too_heavy = charge_sum > {4'd0, charge_limit, 4'd0};
  assign too_large = (height > 6'd15) | (width > 7'd15);
  assign minimum_ionizing = overflowed | too_many | too_heavy | too_large;

  // cut light clusters ahead of every other rule
  assign cut = cq_type == CQ_CLUSTER && charge_sum < {8'd0, min_charge};

  // centre of the box in quarter pads
  assign mip_x = {({1'b0, cmin} + {1'b0, cmax}), 1'b0};
  assign mip_y = {({1'b0, rmin} + {1'b0, rmax}), 1'b0};
  assign mip_centroid = {mip_y, 8'd0} + {2'd0, mip_y, 6'd0} + {7'd0, mip_x};
  assign mip_charge = (charge_sum > 20'd8191) ? 13'd8191 : charge_sum[12:0];

  always_comb begin
    case (cq_type)
      CQ_CLUSTER: op = minimum_ionizing ? OP_MIP : OP_CLUSTER;
      default: op = cq_type;
    endcase
  end

  // Latch the limits of each event on the free clock, since their reset values are not zero and a
  // stopped clock would miss a reset that is active from time zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_limit <= SIZE_LIMIT_RESET;
      charge_limit <= CHARGE_LIMIT_RESET;
      min_charge <= MIN_CHARGE_RESET;
    end else if (take && cq_type == CQ_START) begin
      size_limit <= cq_data[14:7];
      charge_limit <= cq_data[26:15];
      min_charge <= cq_data[38:27];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_valid <= 1'b0;
    end else if (take && !cut) begin
      ds_valid <= 1'b1;
    end else if (ds_ready) begin
      ds_valid <= 1'b0;
    end
  end

  // gate the record to the engine
  clu_clock_gate u_record_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(record_clock)
  );

  always_ff @(posedge record_clock) begin
    ds_op <= op;
    ds_root <= cq_root;
    ds_tag <= cq_tag;
    ds_rmin <= rmin;
    ds_rmax <= rmax;
    ds_cmin <= cmin;
    ds_cmax <= cmax;
    ds_maxima <= cq_data[ST_MAXIMA_LSB +: 8];
    ds_centroid <= mip_centroid;
    ds_charge <= mip_charge;
    ds_trigger <= cq_data[6:0];
  end

endmodule
