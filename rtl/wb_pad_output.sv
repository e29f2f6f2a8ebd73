// Output pad wrapper

module wb_pad_output (
  input  logic core_data,
  output wire  pad
);

  // Leave the supply pins to the layout flow
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadOut30mA u_pad (
    .pad(pad),
    .c2p(core_data)
  );
  /* verilator lint_on PINMISSING */

endmodule
