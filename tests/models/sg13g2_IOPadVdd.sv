// Vdd supply pad model

module sg13g2_IOPadVdd ();
endmodule
