// IOVdd supply pad model

module sg13g2_IOPadIOVdd ();
endmodule
