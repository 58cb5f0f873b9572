// IOVss supply pad model

module sg13g2_IOPadIOVss ();
endmodule
