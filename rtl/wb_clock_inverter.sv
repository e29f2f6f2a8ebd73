// Clock inverter wrapper

module wb_clock_inverter (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_inv_4 u_inverter (
    .Y(clk_out),
    .A(clk_in)
  );

endmodule
