// Echo SRAM read port

module wb_echo_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [3:0]  frame_slot,
  input  logic        frame_sample,
  input  logic [8:0]  pointer_even,
  input  logic [8:0]  pointer_odd,
  input  logic        gate_even,
  input  logic        gate_odd,
  output logic [8:0]  read_address,
  output logic        read_enable,
  input  logic [31:0] read_data,
  output logic [11:0] sample_even,
  output logic [11:0] sample_odd
);

  logic address_slot;
  logic address_clk;
  logic even_clk;
  logic odd_clk;

  // Launch the even channel, then the odd one, unless its aperture is shut
  assign address_slot = frame_sample && ((frame_slot[3] && gate_even) || (frame_slot[0] && gate_odd));

  wb_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (address_slot),
    .test_enable(scan_enable),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
    end else begin
      read_address <= frame_slot[3] ? pointer_even : pointer_odd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= address_slot;
    end
  end

  // Capture each half at the macro
  wb_clock_gate u_even_gate (
    .clk        (clk),
    .enable     (frame_slot[1]),
    .test_enable(scan_enable),
    .gated_clk  (even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_even <= '0;
    end else begin
      sample_even <= read_data[11:0];
    end
  end

  wb_clock_gate u_odd_gate (
    .clk        (clk),
    .enable     (frame_slot[2]),
    .test_enable(scan_enable),
    .gated_clk  (odd_clk)
  );

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_odd <= '0;
    end else begin
      sample_odd <= read_data[27:16];
    end
  end

endmodule
