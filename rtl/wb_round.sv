// Beam sample rounding

module wb_round (
  input  logic [25:0] beam_sum,
  input  logic [25:0] beam_carry,
  output logic [19:0] beam_sample
);

  logic [25:0] rounded;

  // Add half a step, then drop six bits
  assign rounded     = beam_sum + beam_carry + 26'd32;
  assign beam_sample = rounded[25:6];

endmodule
