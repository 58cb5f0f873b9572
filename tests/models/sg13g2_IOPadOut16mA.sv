// Output pad model, 16 mA

module sg13g2_IOPadOut16mA (
  input  logic c2p,
  output logic pad
);

  assign pad = c2p;

endmodule
