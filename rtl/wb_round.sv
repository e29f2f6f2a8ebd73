// Beam sample rounding

module wb_round (
  input  logic [25:2] beam_sum,
  input  logic [25:2] beam_carry,
  output logic [19:0] beam_sample
);

  logic [25:2] rounded;

  // Add half a step, then drop the remaining four fraction bits
  assign rounded     = beam_sum + beam_carry + 24'd8;
  assign beam_sample = rounded[25:6];

endmodule
