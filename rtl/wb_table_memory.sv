// Table SRAM wrapper

module wb_table_memory (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_data
);

  logic read_enable;
  logic write_enable;
  logic bist_access;

  // Decode the port controls
  assign read_enable  = enable & ~write;
  assign write_enable = enable & write;
  assign bist_access  = bist_write | bist_read;

  // Share the functional clock with the BIST clock pin, as on the echo SRAMs
  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write_enable),
    .A_REN      (read_enable),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (read_data),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_access),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN (bist_data),
    .A_BIST_BM  ({32{1'b1}})
  );

endmodule
