// Input pad model

module sg13g2_IOPadIn (
  input  logic pad,
  output logic p2c
);

  assign p2c = pad;

endmodule
