// Scan input tap

module wb_scan_tap (
  input  logic pad_data,
  input  logic test_mode,
  output logic scan_data
);

  // Pass the pad only in scan mode
  // The gate keeps the ADC input off the chain heads' scan pins in the
  // functional modes, where it would otherwise form a path to other clocks.
  (* keep *)
  sg13g2_and2_1 u_gate (
    .X(scan_data),
    .A(pad_data),
    .B(test_mode)
  );

endmodule
