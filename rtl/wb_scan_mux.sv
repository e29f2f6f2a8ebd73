// Scan output multiplexer

module wb_scan_mux (
  input  logic functional_data,
  input  logic chain_tail,
  input  logic test_mode,
  output logic pad_data
);

  (* keep *)
  sg13g2_mux2_1 u_mux (
    .X (pad_data),
    .A0(functional_data),
    .A1(chain_tail),
    .S (test_mode)
  );

endmodule
