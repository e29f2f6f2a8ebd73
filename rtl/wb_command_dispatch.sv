// Command dispatch

module wb_command_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        bist_mode,
  input  logic        decision_cycle,
  input  logic        command_available,
  input  logic [1:0]  command_type,
  input  logic [42:0] command_payload,
  output logic        command_take,
  input  logic        line_active,
  input  logic        running_set,
  input  logic        pending_valid,
  input  logic        pending_set,
  output logic [12:0] line_length,
  output logic [15:0] channel_mask,
  output logic        line_start,
  output logic        line_start_set,
  output logic [8:0]  line_start_largest,
  output logic [15:0] line_start_base,
  output logic [3:0]  table_write_request,
  output logic [8:0]  table_write_address,
  output logic [31:0] table_write_data
);

  logic        accept;
  logic [15:0] channel_closed;
  logic        register_write;
  logic        table_write;
  logic        set_in_use;
  logic        data_clk;

  // Take every command at once, but hold a line start over the decision cycle
  // so that it never meets the start of the pending line
  assign command_take = command_available && !(command_type == 2'd3 && decision_cycle);

  // Ignore commands during the memory self-test
  assign accept = command_take & !bist_mode;

  // Decode the packet
  assign register_write = accept && command_type == 2'd1;
  assign table_write    = accept && command_type == 2'd2;
  assign line_start     = accept && command_type == 2'd3;

  assign line_start_set     = command_payload[25];
  assign line_start_largest = command_payload[24:16];
  assign line_start_base    = command_payload[15:0];

  // Write the registers
  // Keep these two off clock gates so that they reach their reset values in
  // a simulation whose reset never falls, because lines use them unwritten.
  // CHANNEL_MASK is held inverted, so that every flop resets to zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_length    <= '0;
      channel_closed <= '0;
    end else if (register_write && command_payload[23:16] == 8'h00) begin
      line_length <= command_payload[12:0];
    end else if (register_write && command_payload[23:16] == 8'h01) begin
      channel_closed <= ~command_payload[15:0];
    end
  end

  assign channel_mask = ~channel_closed;

  // Drop table writes to a set in use
  assign set_in_use = (line_active && command_payload[42] == running_set)
                   || (pending_valid && command_payload[42] == pending_set);

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      table_write_request[t] = table_write && !set_in_use && command_payload[41:40] == 2'(t);
    end
  end

  assign table_write_address = {command_payload[42], command_payload[39:32]};

  // Register the write data beside the address
  wb_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (table_write_request != 4'd0),
    .test_enable(scan_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write_data <= '0;
    end else begin
      table_write_data <= command_payload[31:0];
    end
  end

endmodule
