// Product adder tree

module wb_adder_tree (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_enable,
  input  logic [3:0]        frame_slot,
  input  logic [15:0][21:0] product,
  output logic [25:2]       beam_sum,
  output logic [25:2]       beam_carry
);

  logic [3:0][22:0] quad_sum;
  logic [3:0][23:1] quad_carry;
  logic [3:0][22:0] quad_sum_next;
  logic [3:0][23:1] quad_carry_next;
  logic [7:0][25:0] beam_term;
  logic [25:2]      beam_sum_next;
  logic [25:2]      beam_carry_next;
  logic             quad_clk;
  logic             beam_clk;

  // Add three terms into a sum and a carry word
  function automatic logic [51:0] compress(input logic [25:0] first, input logic [25:0] second,
                                           input logic [25:0] third);
    logic [25:0] sum;
    logic [25:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Keep each quad as a sum and a carry word
  // Each word alone may overflow a quad's range even where their sum does not,
  // so both are widened again before the next sum. The bits left out are
  // copies of the top bit kept or, at the carry's low end, always zero.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [3:0][25:0] term;
      logic [51:0]      first;
      logic [51:0]      second;
      for (int i = 0; i < 4; i++) begin
        term[i] = {{4{product[4*q + i][21]}}, product[4*q + i]};
      end
      first              = compress(term[0], term[1], term[2]);
      second             = compress(first[25:0], first[51:26], term[3]);
      quad_sum_next[q]   = second[22:0];
      quad_carry_next[q] = second[49:27];
    end
  end

  wb_clock_gate u_quad_gate (
    .clk        (clk),
    .enable     (frame_slot[1]),
    .test_enable(scan_enable),
    .gated_clk  (quad_clk)
  );

  always_ff @(posedge quad_clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_sum   <= '0;
      quad_carry <= '0;
    end else begin
      quad_sum   <= quad_sum_next;
      quad_carry <= quad_carry_next;
    end
  end

  // Compress the eight quad words to two
  // Only bits from 2 up are kept, because the carry word's two low bits are
  // always zero, so the sum's two low bits never reach the rounded sample.
  always_comb begin
    logic [51:0] level_a;
    logic [51:0] level_b;
    logic [51:0] level_c;
    logic [51:0] level_d;
    logic [51:0] level_e;
    logic [51:0] level_f;
    for (int q = 0; q < 4; q++) begin
      beam_term[2*q]     = {{3{quad_sum[q][22]}}, quad_sum[q]};
      beam_term[2*q + 1] = {{2{quad_carry[q][23]}}, quad_carry[q], 1'b0};
    end
    level_a         = compress(beam_term[0], beam_term[1], beam_term[2]);
    level_b         = compress(beam_term[3], beam_term[4], beam_term[5]);
    level_c         = compress(level_a[25:0], level_a[51:26], level_b[25:0]);
    level_d         = compress(level_b[51:26], beam_term[6], beam_term[7]);
    level_e         = compress(level_c[25:0], level_c[51:26], level_d[25:0]);
    level_f         = compress(level_e[25:0], level_e[51:26], level_d[51:26]);
    beam_sum_next   = level_f[25:2];
    beam_carry_next = level_f[51:28];
  end

  wb_clock_gate u_beam_gate (
    .clk        (clk),
    .enable     (frame_slot[2]),
    .test_enable(scan_enable),
    .gated_clk  (beam_clk)
  );

  always_ff @(posedge beam_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_sum   <= '0;
      beam_carry <= '0;
    end else begin
      beam_sum   <= beam_sum_next;
      beam_carry <= beam_carry_next;
    end
  end

endmodule
