// Aperture gate and weighting

module wb_apodization #(
  parameter int MULTIPLIERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [3:0]  frame_slot,
  input  logic [11:0] sample_even,
  input  logic [11:0] sample_odd,
  input  logic        gate_even,
  input  logic        gate_odd,
  input  logic [9:0]  weight_even,
  input  logic [9:0]  weight_odd,
  output logic [21:0] product_even,
  output logic [21:0] product_odd
);

  logic [11:0] operand_even;
  logic [11:0] operand_odd;

  // Zero the closed channels
  assign operand_even = gate_even ? sample_even : '0;
  assign operand_odd  = gate_odd  ? sample_odd  : '0;

  if (MULTIPLIERS == 16) begin : gen_per_channel

    logic [1:0][16:0] partial_even;
    logic [1:0][16:0] partial_odd;
    logic             partial_clk;
    logic             product_clk;

    // Multiply by each weight half
    wb_clock_gate u_partial_gate (
      .clk        (clk),
      .enable     (frame_slot[3]),
      .test_enable(scan_enable),
      .gated_clk  (partial_clk)
    );

    always_ff @(posedge partial_clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_even <= '0;
        partial_odd  <= '0;
      end else begin
        partial_even[0] <= $signed(operand_even) * $signed({1'b0, weight_even[4:0]});
        partial_even[1] <= $signed(operand_even) * $signed({1'b0, weight_even[9:5]});
        partial_odd[0]  <= $signed(operand_odd) * $signed({1'b0, weight_odd[4:0]});
        partial_odd[1]  <= $signed(operand_odd) * $signed({1'b0, weight_odd[9:5]});
      end
    end

    // Join the halves
    wb_clock_gate u_product_gate (
      .clk        (clk),
      .enable     (frame_slot[0]),
      .test_enable(scan_enable),
      .gated_clk  (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_even <= '0;
        product_odd  <= '0;
      end else begin
        product_even <= {partial_even[1], 5'd0} + {{5{partial_even[0][16]}}, partial_even[0]};
        product_odd  <= {partial_odd[1], 5'd0} + {{5{partial_odd[0][16]}}, partial_odd[0]};
      end
    end

  end else begin : gen_shared

    logic [11:0]      operand;
    logic [9:0]       weight;
    logic [1:0][16:0] partial;
    logic [21:0]      product;
    logic             partial_clk;
    logic             product_clk;
    logic             hold_clk;

    // Take the even channel first, the odd one a cycle later
    assign operand = frame_slot[3] ? operand_odd : operand_even;
    assign weight  = frame_slot[3] ? weight_odd  : weight_even;

    // Multiply by each weight half
    wb_clock_gate u_partial_gate (
      .clk        (clk),
      .enable     (frame_slot[2] | frame_slot[3]),
      .test_enable(scan_enable),
      .gated_clk  (partial_clk)
    );

    always_ff @(posedge partial_clk or negedge rst_n) begin
      if (!rst_n) begin
        partial <= '0;
      end else begin
        partial[0] <= $signed(operand) * $signed({1'b0, weight[4:0]});
        partial[1] <= $signed(operand) * $signed({1'b0, weight[9:5]});
      end
    end

    // Join the halves
    wb_clock_gate u_product_gate (
      .clk        (clk),
      .enable     (frame_slot[3] | frame_slot[0]),
      .test_enable(scan_enable),
      .gated_clk  (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product <= '0;
      end else begin
        product <= {partial[1], 5'd0} + {{5{partial[0][16]}}, partial[0]};
      end
    end

    // Hold the even product for alignment
    wb_clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (frame_slot[0]),
      .test_enable(scan_enable),
      .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_even <= '0;
      end else begin
        product_even <= product;
      end
    end

    assign product_odd = product;

  end

endmodule
