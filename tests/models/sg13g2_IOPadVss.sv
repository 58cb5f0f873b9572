// Vss supply pad model

module sg13g2_IOPadVss ();
endmodule
