// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int DOMAINS = 3;
  localparam int MAX_CYCLES = 16384;
  localparam realtime QUARTER = 10ns;

  // Chip pins
  logic adc_clk = 1'b0;
  logic adc_frame = 1'b0;
  logic [47:0] adc_data = '0;
  logic cmd_clk = 1'b0;
  logic cmd_valid = 1'b0;
  logic [7:0] cmd_data = '0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic test_scan_en = 1'b1;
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

  // Shift plan from the script
  int cycles;
  int domain_of[CHAINS];
  bit head_falls[CHAINS];
  bit tail_falls[CHAINS];
  logic [CHAINS-1:0] pattern[MAX_CYCLES];
  string seen[CHAINS];

  function automatic string bit_text(logic value);
    if (value === 1'b1) return "1";
    if (value === 1'b0) return "0";
    return "x";
  endfunction

  task automatic set_clock(int domain, logic level);
    case (domain)
      0: core_clk = level;
      1: adc_clk = level;
      2: cmd_clk = level;
      default: $fatal(1, "unknown clock domain %0d", domain);
    endcase
  endtask

  // Sample and drive the chains of one domain after one clock edge
  task automatic sample_and_drive(int domain, int n, bit after_fall);
    for (int k = 0; k < CHAINS; k++) begin
      if (domain_of[k] != domain) continue;
      if (tail_falls[k] == after_fall) seen[k] = {seen[k], bit_text(out_data[k])};
      if (head_falls[k] != after_fall) adc_data[k] = pattern[n][k];
    end
  endtask

  // Shift every chain of one domain, one cycle of 40 ns at a time
  task automatic shift_domain(int domain, string name);
    $display("[%0.3f us] scan shift: %0d cycles on %s", $realtime / 1000.0, cycles, name);
    for (int n = 0; n < cycles; n++) begin
      sample_and_drive(domain, n, 1'b1);
      #(QUARTER);
      set_clock(domain, 1'b1);
      #(QUARTER);
      sample_and_drive(domain, n, 1'b0);
      #(QUARTER);
      set_clock(domain, 1'b0);
      #(QUARTER);
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (domain_of[k] == domain) $display("SCAN OUT %0d %s", k, seen[k]);
    end
  endtask

  initial begin
    string pattern_file;

    // Read the plan
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "scan shift: +cycles missing or out of range");
    if (!$value$plusargs("pattern=%s", pattern_file)) $fatal(1, "scan shift: +pattern missing");
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("domain_%0d=%%d", k), domain_of[k])) domain_of[k] = -1;
      if ($value$plusargs($sformatf("head_falls_%0d=%%d", k), value)) head_falls[k] = value[0];
      if ($value$plusargs($sformatf("tail_falls_%0d=%%d", k), value)) tail_falls[k] = value[0];
      seen[k] = "";
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    // Reset every flip-flop through rst_n with the clocks low
    $display("[%0.3f us] scan shift: reset in scan mode", $realtime / 1000.0);
    #100ns;
    rst_n = 1'b1;
    #100ns;

    // Shift the chains of each clock in turn
    shift_domain(0, "core_clk");
    shift_domain(1, "adc_clk");
    shift_domain(2, "cmd_clk");
    $display("[%0.3f us] scan shift: done", $realtime / 1000.0);
    $finish;
  end

endmodule
