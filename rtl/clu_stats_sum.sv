// Statistics entry sum
module clu_stats_sum
  import clu_pkg::*;
(
  input  logic [63:0] entry,
  input  logic [63:0] delta,
  output logic [63:0] sum
);

  logic [8:0]  count_sum;
  logic [20:0] charge_sum;
  logic [5:0]  rmin_entry;
  logic [5:0]  rmin_delta;
  logic [5:0]  rmax_entry;
  logic [5:0]  rmax_delta;
  logic [6:0]  cmin_entry;
  logic [6:0]  cmin_delta;
  logic [6:0]  cmax_entry;
  logic [6:0]  cmax_delta;
  logic [7:0]  maxima_sum;

  // saturating pad count and charge
  assign count_sum = {1'b0, entry[ST_COUNT_LSB +: 8]} + {1'b0, delta[ST_COUNT_LSB +: 8]};
  assign charge_sum = {1'b0, entry[ST_CHARGE_LSB +: 20]} + {1'b0, delta[ST_CHARGE_LSB +: 20]};

  // bounding box
  assign rmin_entry = entry[ST_RMIN_LSB +: 6];
  assign rmin_delta = delta[ST_RMIN_LSB +: 6];
  assign rmax_entry = entry[ST_RMAX_LSB +: 6];
  assign rmax_delta = delta[ST_RMAX_LSB +: 6];
  assign cmin_entry = entry[ST_CMIN_LSB +: 7];
  assign cmin_delta = delta[ST_CMIN_LSB +: 7];
  assign cmax_entry = entry[ST_CMAX_LSB +: 7];
  assign cmax_delta = delta[ST_CMAX_LSB +: 7];

  // A negative live count in a delta is kept modulo 256, which the total tolerates.
  assign maxima_sum = entry[ST_MAXIMA_LSB +: 8] + delta[ST_MAXIMA_LSB +: 8];

  assign sum[ST_COUNT_LSB +: 8] = count_sum[8] ? 8'hFF : count_sum[7:0];
  assign sum[ST_CHARGE_LSB +: 20] = charge_sum[20] ? 20'hFFFFF : charge_sum[19:0];
  assign sum[ST_RMIN_LSB +: 6] = (rmin_delta < rmin_entry) ? rmin_delta : rmin_entry;
  assign sum[ST_RMAX_LSB +: 6] = (rmax_delta > rmax_entry) ? rmax_delta : rmax_entry;
  assign sum[ST_CMIN_LSB +: 7] = (cmin_delta < cmin_entry) ? cmin_delta : cmin_entry;
  assign sum[ST_CMAX_LSB +: 7] = (cmax_delta > cmax_entry) ? cmax_delta : cmax_entry;
  assign sum[ST_MAXIMA_LSB +: 8] = maxima_sum;
  assign sum[ST_OVERFLOW_BIT] = entry[ST_OVERFLOW_BIT] | delta[ST_OVERFLOW_BIT];
  assign sum[63] = 1'b0;

endmodule
