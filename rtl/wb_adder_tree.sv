// Product adder tree

module wb_adder_tree (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_enable,
  input  logic [1:0]        frame_phase,
  input  logic [15:0][21:0] product,
  output logic [25:0]       beam_sum
);

  logic [3:0][23:0] quad_sum;
  logic [3:0][23:0] quad_next;
  logic             quad_clk;
  logic             beam_clk;

  // Sum each quad
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_next[q] = ({{2{product[4*q][21]}}, product[4*q]}
                   +  {{2{product[4*q + 1][21]}}, product[4*q + 1]})
                   + ({{2{product[4*q + 2][21]}}, product[4*q + 2]}
                   +  {{2{product[4*q + 3][21]}}, product[4*q + 3]});
    end
  end

  wb_clock_gate u_quad_gate (
    .clk        (clk),
    .enable     (frame_phase == 2'd1),
    .test_enable(scan_enable),
    .gated_clk  (quad_clk)
  );

  always_ff @(posedge quad_clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_sum <= '0;
    end else begin
      quad_sum <= quad_next;
    end
  end

  // Sum the four quads
  wb_clock_gate u_beam_gate (
    .clk        (clk),
    .enable     (frame_phase == 2'd2),
    .test_enable(scan_enable),
    .gated_clk  (beam_clk)
  );

  always_ff @(posedge beam_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_sum <= '0;
    end else begin
      beam_sum <= ({{2{quad_sum[0][23]}}, quad_sum[0]} + {{2{quad_sum[1][23]}}, quad_sum[1]})
                + ({{2{quad_sum[2][23]}}, quad_sum[2]} + {{2{quad_sum[3][23]}}, quad_sum[3]});
    end
  end

endmodule
