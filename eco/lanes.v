// Lane-limit flag in spare cells

module lanes_eco (
  input  wire [3:0] box_enable,
  input  wire [7:2] maxima,
  input  wire       error_clear_n,
  input  wire       status_select,
  input  wire       fifo_word_22_in,
  output wire       fifo_word_22,
  input  wire       clock,
  input  wire       reset_n,
  input  wire       scan_enable,
  input  wire       scan_in,
  output wire       err_lanes
);

  wire free_01_n, free_23_n, take;
  wire low_n, middle_n, high_n, low_middle_n, many;
  wire set_n, keep_n, next;
  wire status_bit;

  // take: the engine allocates a context to a cluster
  sg13g2_nor2_1 take_01 (.A(box_enable[0]), .B(box_enable[1]), .Y(free_01_n));
  sg13g2_nor2_1 take_23 (.A(box_enable[2]), .B(box_enable[3]), .Y(free_23_n));
  sg13g2_nand2_1 take_any (.A(free_01_n), .B(free_23_n), .Y(take));

  // many: more maxima than seed lanes
  sg13g2_nor2_1 many_low (.A(maxima[2]), .B(maxima[3]), .Y(low_n));
  sg13g2_nor2_1 many_middle (.A(maxima[4]), .B(maxima[5]), .Y(middle_n));
  sg13g2_nor2_1 many_high (.A(maxima[6]), .B(maxima[7]), .Y(high_n));
  sg13g2_and2_1 many_join (.A(low_n), .B(middle_n), .X(low_middle_n));
  sg13g2_nand2_1 many_any (.A(low_middle_n), .B(high_n), .Y(many));

  // sticky flag, set over clear
  sg13g2_nand2_1 flag_set (.A(take), .B(many), .Y(set_n));
  sg13g2_nand2_1 flag_keep (.A(err_lanes), .B(error_clear_n), .Y(keep_n));
  sg13g2_nand2_1 flag_next (.A(set_n), .B(keep_n), .Y(next));
  sg13g2_sdfrbpq_1 flag (.CLK(clock), .RESET_B(reset_n), .D(next), .SCD(scan_in), .SCE(scan_enable), .Q(err_lanes));

  // status word bit 22
  sg13g2_and2_1 status_gate (.A(status_select), .B(err_lanes), .X(status_bit));
  sg13g2_or2_1 status_merge (.A(fifo_word_22_in), .B(status_bit), .X(fifo_word_22));

endmodule
