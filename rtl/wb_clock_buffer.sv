// Clock buffer wrapper

module wb_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_4 u_buffer (
    .X(clk_out),
    .A(clk_in)
  );

endmodule
