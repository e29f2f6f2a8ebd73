// Memory self-test

module wb_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             bist_mode,
  output logic [8:0]       bist_address,
  output logic [31:0]      bist_data,
  output logic [1:0]       group_write,
  output logic [1:0]       group_read,
  input  logic [7:0][31:0] echo_read_data,
  input  logic [3:0][31:0] table_read_data,
  output logic             done,
  output logic [11:0]      fail
);

  logic        bist_clk;
  logic        running;
  logic        finished;
  logic        group;
  logic        checkerboard;
  logic [2:0]  element;
  logic        write_phase;
  logic [8:0]  address;

  logic        element_pair;
  logic        element_down;
  logic        operation_read;
  logic        operation_write;
  logic        data_value;
  logic        pattern_even;
  logic        pattern_odd;
  logic        element_last_address;
  logic        element_end;
  logic        sweep_end;

  logic        data_even;
  logic        data_odd;
  logic [1:0]  check_first;
  logic [1:0]  check_second;
  logic        expect_even_first;
  logic        expect_odd_first;
  logic        expect_even_second;
  logic        expect_odd_second;
  logic [11:0] capture_clk;
  logic [11:0] mismatch;

  // Stop the clock once the test is over or never runs
  wb_clock_gate u_bist_gate (
    .clk        (clk),
    .enable     (bist_mode & ~done),
    .test_enable(scan_enable),
    .gated_clk  (bist_clk)
  );

  // Decode the March C- element
  // Elements 1 to 4 read and then write each address, elements 0 and 5
  // make one access, and elements 3 and 4 run downward.
  assign element_pair    = (element != 3'd0) & (element != 3'd5);
  assign element_down    = (element == 3'd3) | (element == 3'd4);
  assign operation_read  = running & (element != 3'd0) & ~write_phase;
  assign operation_write = running & (element != 3'd5) & (write_phase | (element == 3'd0));

  always_comb begin
    case (element)
      3'd1:    data_value = write_phase;
      3'd2:    data_value = ~write_phase;
      3'd3:    data_value = write_phase;
      3'd4:    data_value = ~write_phase;
      default: data_value = 1'b0;
    endcase
  end

  // Form the background
  assign pattern_even = data_value ^ (checkerboard & address[0]);
  assign pattern_odd  = data_value ^ (checkerboard & ~address[0]);

  // Step the address, element, background and group
  assign element_last_address = element_down ? (address == 9'd0) : (address == 9'd511);
  assign element_end          = element_last_address & (write_phase | ~element_pair);
  assign sweep_end            = element_end & (element == 3'd5);

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      finished     <= 1'b0;
      group        <= 1'b0;
      checkerboard <= 1'b0;
      element      <= '0;
      write_phase  <= 1'b0;
      address      <= '0;
    end else if (!running) begin
      running <= bist_mode & ~finished;
    end else if (element_end) begin
      write_phase <= 1'b0;
      element     <= sweep_end ? 3'd0 : element + 3'd1;
      address     <= ((element == 3'd2) | (element == 3'd3)) ? 9'd511 : 9'd0;
      if (sweep_end) begin
        checkerboard <= ~checkerboard;
        if (checkerboard) begin
          group <= ~group;
          if (group) begin
            running  <= 1'b0;
            finished <= 1'b1;
          end
        end
      end
    end else if (element_pair & ~write_phase) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= 1'b0;
      address     <= element_down ? address - 9'd1 : address + 9'd1;
    end
  end

  // Issue the access to the active group
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_address <= '0;
      data_even    <= 1'b0;
      data_odd     <= 1'b0;
      group_write  <= '0;
      group_read   <= '0;
    end else begin
      bist_address <= address;
      data_even    <= pattern_even;
      data_odd     <= pattern_odd;
      group_write  <= {group & operation_write, ~group & operation_write};
      group_read   <= {group & operation_read, ~group & operation_read};
    end
  end

  assign bist_data = {16{data_odd, data_even}};

  // Follow each read to its compare
  // A read issued in cycle t is done by the SRAM at t+1, captured at t+2
  // and compared in the cycle after.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_first        <= '0;
      check_second       <= '0;
      expect_even_first  <= 1'b0;
      expect_odd_first   <= 1'b0;
      expect_even_second <= 1'b0;
      expect_odd_second  <= 1'b0;
    end else begin
      check_first        <= group_read;
      check_second       <= check_first;
      expect_even_first  <= data_even;
      expect_odd_first   <= data_odd;
      expect_even_second <= expect_even_first;
      expect_odd_second  <= expect_odd_first;
    end
  end

  // Capture and compare each read port
  // Even SRAMs of either kind form group 0 and odd ones group 1.
  for (genvar m = 0; m < 12; m++) begin : g_check
    logic [31:0] read_data;
    logic [31:0] captured;

    if (m < 8) begin : g_echo
      assign read_data = echo_read_data[m];
    end else begin : g_table
      assign read_data = table_read_data[m - 8];
    end

    wb_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (check_first[m % 2]),
      .test_enable(scan_enable),
      .gated_clk  (capture_clk[m])
    );

    always_ff @(posedge capture_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= read_data;
      end
    end

    assign mismatch[m] = |(captured ^ {16{expect_odd_second, expect_even_second}});
  end

  // Keep the fail flags and the done flag
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      for (int m = 0; m < 12; m++) begin
        if (check_second[m % 2] & mismatch[m]) begin
          fail[m] <= 1'b1;
        end
      end
      if (finished & ~(|group_read) & ~(|check_first) & ~(|check_second)) begin
        done <= 1'b1;
      end
    end
  end

endmodule
