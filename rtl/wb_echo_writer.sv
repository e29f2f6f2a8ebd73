// Echo buffer writer

module wb_echo_writer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  set_valid,
  input  logic [7:0][23:0]      set_words,
  output logic                  write_enable,
  output logic [8:0]            write_address,
  output logic [7:0][31:0]      write_data,
  output logic [15:0]           pointer_gray
);

  logic [15:0] sets_written;

  // Count the sets written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sets_written <= '0;
    end else if (set_valid) begin
      sets_written <= sets_written + 16'd1;
    end
  end

  // Publish the count one edge after the write
  // The count steps on the write edge itself, so the Gray register shows
  // a set only once the SRAM has stored it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_gray <= '0;
    end else begin
      pointer_gray <= sets_written ^ (sets_written >> 1);
    end
  end

  // Write set n to address n mod 512
  assign write_enable  = set_valid;
  assign write_address = sets_written[8:0];

  // Place channel 2k in bits 11:0 and channel 2k+1 in bits 27:16
  for (genvar k = 0; k < 8; k++) begin : g_word
    assign write_data[k] = {4'b0000, set_words[k][23:12], 4'b0000, set_words[k][11:0]};
  end

endmodule
