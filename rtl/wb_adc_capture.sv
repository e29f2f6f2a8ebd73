// ADC capture and set assembly

module wb_adc_capture (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  bist_mode,
  input  logic                  adc_frame,
  input  logic [47:0]           adc_data,
  output logic                  set_valid,
  output logic [7:0][23:0]      set_words
);

  logic        rise_frame;
  logic [47:0] rise_data;
  logic        aligned_frame;
  logic [47:0] aligned_rise_data;
  logic [47:0] aligned_fall_data;
  logic        second_cycle;
  logic        first_cycle;
  logic        first_half_clk;
  logic [47:0] first_rise_data;
  logic [47:0] first_fall_data;

  // Capture rising-edge data on the falling edge
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_frame <= 1'b0;
      rise_data  <= '0;
    end else begin
      rise_frame <= adc_frame;
      rise_data  <= adc_data;
    end
  end

  // Capture falling-edge data and retime to the rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_frame     <= 1'b0;
      aligned_rise_data <= '0;
      aligned_fall_data <= '0;
    end else begin
      aligned_frame     <= rise_frame;
      aligned_rise_data <= rise_data;
      aligned_fall_data <= adc_data;
    end
  end

  // Classify the aligned cycle
  assign first_cycle = aligned_frame & ~second_cycle & ~bist_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_cycle <= 1'b0;
    end else begin
      second_cycle <= first_cycle;
    end
  end

  // Hold the first cycle of a set
  wb_clock_gate u_first_half_gate (
    .clk        (clk),
    .enable     (first_cycle),
    .test_enable(scan_enable),
    .gated_clk  (first_half_clk)
  );

  always_ff @(posedge first_half_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_rise_data <= '0;
      first_fall_data <= '0;
    end else begin
      first_rise_data <= aligned_rise_data;
      first_fall_data <= aligned_fall_data;
    end
  end

  // Pair the lanes into echo words
  // Both halves stay in their registers until the edge after second_cycle
  // rises, so the writer can store them on that edge without a copy.
  assign set_valid = second_cycle;

  for (genvar k = 0; k < 2; k++) begin : g_pair
    assign set_words[k]     = first_rise_data[24*k +: 24];
    assign set_words[k + 2] = first_fall_data[24*k +: 24];
    assign set_words[k + 4] = aligned_rise_data[24*k +: 24];
    assign set_words[k + 6] = aligned_fall_data[24*k +: 24];
  end

endmodule
