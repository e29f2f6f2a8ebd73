// Beamformer core

module wb_core #(
  parameter int MULTIPLIERS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             bist_mode,
  input  logic [15:0]      sets_written,
  input  logic             command_available,
  input  logic [1:0]       command_type,
  input  logic [42:0]      command_payload,
  output logic             command_take,
  output logic [7:0][8:0]  echo_read_address,
  output logic [7:0]       echo_read_enable,
  input  logic [7:0][31:0] echo_read_data,
  output logic [3:0][8:0]  table_address,
  output logic [3:0][31:0] table_write_data,
  output logic [3:0]       table_enable,
  output logic [3:0]       table_write,
  input  logic [3:0][31:0] table_read_data,
  input  logic             bist_done,
  input  logic [11:0]      bist_fail,
  output logic             out_clk,
  output logic             out_valid,
  output logic [9:0]       out_data
);

  // Hold every output at its reset value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_take      <= 1'b0;
      echo_read_address <= '0;
      echo_read_enable  <= '0;
      table_address     <= '0;
      table_write_data  <= '0;
      table_enable      <= '0;
      table_write       <= '0;
      out_clk           <= 1'b0;
      out_valid         <= 1'b0;
      out_data          <= '0;
    end else begin
      command_take      <= 1'b0;
      echo_read_address <= '0;
      echo_read_enable  <= '0;
      table_address     <= '0;
      table_write_data  <= '0;
      table_enable      <= '0;
      table_write       <= '0;
      out_clk           <= 1'b0;
      out_valid         <= 1'b0;
      out_data          <= '0;
    end
  end

endmodule
