// Beam sample rounding

module wb_round (
  input  logic [25:0] beam_sum,
  output logic [19:0] beam_sample
);

  // Add half a step, then drop six bits
  assign beam_sample = beam_sum[25:6] + 20'(beam_sum[5]);

endmodule
