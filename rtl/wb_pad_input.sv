// Input pad wrapper

module wb_pad_input (
  input  wire  pad,
  output logic core_data
);

  wire pad_net;

  // Reach the kit pin through a local net
  // The kit model declares the pad pin inout, and simulators refuse an
  // input port wired straight to it.
  assign pad_net = pad;

  // Leave the supply pins to the layout flow
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadIn u_pad (
    .pad(pad_net),
    .p2c(core_data)
  );
  /* verilator lint_on PINMISSING */

endmodule
