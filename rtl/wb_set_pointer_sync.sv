// Set pointer synchronizer

module wb_set_pointer_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] pointer_gray,
  output logic [15:0] sets_written
);

  logic [15:0] synced_gray;
  logic [15:0] binary;

  // Synchronize the Gray pointer
  wb_sync #(
    .WIDTH(16)
  ) u_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (pointer_gray),
    .data_out(synced_gray)
  );

  // Convert to binary
  for (genvar i = 0; i < 16; i++) begin : g_binary
    assign binary[i] = ^synced_gray[15:i];
  end

  // Register the count for the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sets_written <= '0;
    end else begin
      sets_written <= binary;
    end
  end

endmodule
