// Pad models for the equivalence check

// The check reads the kit's pad cells as boxes, whose outputs are free, so a
// constant on a top input would not reach the logic behind its pad. These
// models pass each signal through, and the supply pads carry no signal.

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (
  input  wire c2p,
  output wire pad
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
