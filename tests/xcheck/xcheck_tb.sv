// Unknown output check after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_HALF = 4.348ns;
  localparam realtime ADC_HALF = 10.417ns;
  localparam realtime CMD_HALF = 20ns;
  localparam int MAX_FAILURES = 10;

  // Chip pins, all unknown until the bench drives them
  logic adc_clk = 1'b0;
  logic adc_frame = 1'b0;
  logic [47:0] adc_data = '0;
  logic cmd_clk = 1'b0;
  logic cmd_valid = 1'b0;
  logic [7:0] cmd_data = '0;
  logic core_clk = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic test_bist_en = 1'b0;
  wire out_clk;
  wire out_valid;
  wire [9:0] out_data;
  wire test_bist_done;

  whitebeam dut (
    .adc_clk(adc_clk),
    .adc_frame(adc_frame),
    .adc_data(adc_data),
    .cmd_clk(cmd_clk),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_bist_en(test_bist_en),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .test_bist_done(test_bist_done)
  );

  bit clocks_on = 1'b0;
  bit checking = 1'b0;
  int failures = 0;
  int checks = 0;
  string phase = "power-up";

  function automatic void fail(string message);
    failures++;
    $display("XCHECK FAIL [%0.3f us] %s: %s", $realtime / 1000.0, phase, message);
    if (failures >= MAX_FAILURES) begin
      $display("XCHECK FAIL %0d failures, stopping", failures);
      $finish;
    end
  endfunction

  // Clocks
  always begin
    #(CORE_HALF);
    if (clocks_on) core_clk = ~core_clk;
  end

  always begin
    #(ADC_HALF);
    if (clocks_on) adc_clk = ~adc_clk;
  end

  always begin
    #(CMD_HALF);
    if (clocks_on) cmd_clk = ~cmd_clk;
  end

  // Control outputs, at every core_clk edge
  always @(core_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown({out_clk, out_valid, test_bist_done}))
        fail($sformatf("out_clk %b out_valid %b test_bist_done %b", out_clk, out_valid, test_bist_done));
    end
  end

  // Data outputs in idle halves, at every out_clk edge
  always @(out_clk) begin
    if (checking && out_valid === 1'b0 && out_data !== 10'd0)
      fail($sformatf("out_data %b with out_valid low", out_data));
  end

  // Count the frames that carry out_valid, so that a silent line fails
  int valid_frames = 0;
  always @(posedge out_clk) begin
    if (checking && out_valid === 1'b1) valid_frames++;
  end

  // Reset state with the clocks stopped
  task automatic check_reset_state();
    if ({out_clk, out_valid, out_data, test_bist_done} !== 13'd0)
      fail($sformatf("in reset: out_clk %b out_valid %b out_data %b test_bist_done %b", out_clk, out_valid,
                     out_data, test_bist_done));
  endtask

  task automatic send(input logic [7:0] bytes[]);
    foreach (bytes[i]) begin
      @(posedge cmd_clk);
      #5ns;
      cmd_valid = 1'b1;
      cmd_data = bytes[i];
    end
    @(posedge cmd_clk);
    #5ns;
    cmd_valid = 1'b0;
  endtask

  task automatic send_sets(int count);
    for (int s = 0; s < 2 * count; s++) begin
      @(posedge adc_clk);
      #2ns;
      adc_frame = s % 2 == 0;
      adc_data = {4{12'(s * 37)}};
      @(negedge adc_clk);
      #2ns;
      adc_data = {4{12'(s * 53)}};
    end
    @(posedge adc_clk);
    #2ns;
    adc_frame = 1'b0;
  endtask

  // Reset from unknown pins with the clocks stopped, then run
  task automatic reset_chip(bit bist);
    phase = bist ? "reset into self-test" : "reset";
    clocks_on = 1'b0;
    checking = 1'b0;
    #5ns;
    rst_n = 1'b0;
    test_bist_en = bist;
    #60ns;
    check_reset_state();
    checking = 1'b1;
    clocks_on = 1'b1;
    #100ns;
    rst_n = 1'b1;
    $display("[%0.3f us] xcheck: %s released", $realtime / 1000.0, phase);
  endtask

  initial begin
    $display("[%0.3f us] xcheck: start", $realtime / 1000.0);

    // Idle frames after a reset from unknown state
    reset_chip(1'b0);
    phase = "idle";
    #2us;

    // One line of eight depths on channel 0, with table writes and sets
    phase = "line";
    send('{8'h01, 8'h00, 8'h00, 8'h08});
    for (int c = 0; c < 16; c++) begin
      logic [15:0] address = 16'(c << 6);
      send('{8'h02, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'(c == 0)});
      address[0] = 1'b1;
      send('{8'h02, address[15:8], address[7:0], 8'hff, 8'hf8, 8'hff, 8'hf8});
    end
    send_sets(24);
    send('{8'h03, 8'h00, 8'h00, 8'h00, 8'h02});
    #3us;
    $display("[%0.3f us] xcheck: %0d frames with out_valid in the line", $realtime / 1000.0, valid_frames);
    if (valid_frames != 8) fail($sformatf("%0d frames with out_valid, the line has 8 depths", valid_frames));

    // Self-test from a second reset
    reset_chip(1'b1);
    phase = "self-test";
    #20us;
    $display("[%0.3f us] xcheck: %0d checks, %0d failures", $realtime / 1000.0, checks, failures);
    if (failures == 0 && checks > 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
