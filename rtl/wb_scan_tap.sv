// Scan input tap

module wb_scan_tap (
  input  logic pad_data,
  output logic scan_data
);

  // Keep the buffer although nothing reads it until the chains are stitched
  (* keep *)
  sg13g2_buf_1 u_buffer (
    .X(scan_data),
    .A(pad_data)
  );

endmodule
