// Command clock-crossing FIFO

module wb_command_fifo (
  input  logic        scan_enable,
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [1:0]  write_type,
  input  logic [42:0] write_payload,
  output logic        core_ready,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        available,
  output logic [1:0]  read_type,
  output logic [42:0] read_payload,
  input  logic        take
);

  logic [3:0]        write_gray;
  logic [3:0]        write_binary;
  logic [3:0]        write_binary_next;
  logic [3:0]        read_gray_synced;
  logic              full;
  logic              write_accept;
  logic [7:0]        entry_clk;
  logic [7:0][44:0]  entries;

  logic [3:0]        read_gray;
  logic [3:0]        read_binary;
  logic [3:0]        read_binary_next;
  logic [3:0]        write_gray_synced;
  logic              empty;
  logic              head_load;
  logic              ready_flag;

  // Convert the write pointer to binary
  for (genvar i = 0; i < 4; i++) begin : g_write_binary
    assign write_binary[i] = ^write_gray[3:i];
  end

  assign write_binary_next = write_binary + 4'd1;

  // Compare against the read pointer
  assign full         = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign write_accept = write_enable & ~full;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray <= '0;
    end else if (write_accept) begin
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store one entry per gated clock
  for (genvar e = 0; e < 8; e++) begin : g_entry
    wb_clock_gate u_entry_gate (
      .clk        (write_clk),
      .enable     (write_accept & (write_binary[2:0] == e)),
      .test_enable(scan_enable),
      .gated_clk  (entry_clk[e])
    );

    logic [44:0] entry;

    always_ff @(posedge entry_clk[e] or negedge write_rst_n) begin
      if (!write_rst_n) begin
        entry <= '0;
      end else begin
        entry <= {write_type, write_payload};
      end
    end

    assign entries[e] = entry;
  end

  // Exchange the pointers
  wb_sync #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk     (write_clk),
    .rst_n   (write_rst_n),
    .data_in (read_gray),
    .data_out(read_gray_synced)
  );

  wb_sync #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk     (read_clk),
    .rst_n   (read_rst_n),
    .data_in (write_gray),
    .data_out(write_gray_synced)
  );

  // Tell the write side that the core is out of reset
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      ready_flag <= 1'b0;
    end else begin
      ready_flag <= 1'b1;
    end
  end

  wb_sync #(
    .WIDTH(1)
  ) u_core_ready_sync (
    .clk     (write_clk),
    .rst_n   (write_rst_n),
    .data_in (ready_flag),
    .data_out(core_ready)
  );

  // Convert the read pointer to binary
  for (genvar i = 0; i < 4; i++) begin : g_read_binary
    assign read_binary[i] = ^read_gray[3:i];
  end

  assign read_binary_next = read_binary + 4'd1;
  assign empty            = (read_gray == write_gray_synced);

  // Refill the head register
  // The head is a register in the core domain, so the core never reads an
  // entry straight from the write clock domain.
  assign head_load = ~empty & (~available | take);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_gray    <= '0;
      available    <= 1'b0;
      read_type    <= '0;
      read_payload <= '0;
    end else if (head_load) begin
      read_gray    <= read_binary_next ^ (read_binary_next >> 1);
      available    <= 1'b1;
      read_type    <= entries[read_binary[2:0]][44:43];
      read_payload <= entries[read_binary[2:0]][42:0];
    end else if (take) begin
      available <= 1'b0;
    end
  end

endmodule
