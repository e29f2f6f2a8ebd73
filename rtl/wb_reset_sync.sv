// Reset synchronizer

module wb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_first;
  logic stage_second;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Bypass in scan so that rst_n reaches every flop reset directly
  sg13g2_mux2_1 u_bypass (
    .X (rst_n_out),
    .A0(stage_second),
    .A1(rst_n),
    .S (test_mode)
  );

endmodule
