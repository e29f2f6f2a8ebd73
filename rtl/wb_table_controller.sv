// Delay table controller

module wb_table_controller (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             line_tag,
  input  logic             line_active,
  input  logic             running_set,
  input  logic [12:0]      running_length,
  input  logic             pending_valid,
  input  logic             pending_set,
  input  logic [12:0]      pending_length,
  input  logic [8:0]       pending_base_address,
  input  logic             pending_consumed,
  input  logic             write_request,
  input  logic [8:0]       write_address,
  input  logic [3:0][2:0]  fifo_count,
  output logic [8:0]       table_address,
  output logic             table_enable,
  output logic             table_write,
  input  logic [31:0]      table_read_data,
  output logic [3:0][1:0]  push,
  output logic [1:0][13:0] push_entry,
  output logic             push_tag,
  output logic [3:0]       header_load,
  output logic [8:0]       header_start,
  output logic [12:0]      header_threshold,
  output logic [9:0]       header_weight,
  output logic [3:0]       running_exhausted,
  output logic [3:0]       pending_prepared,
  output logic [3:0]       pending_done
);

  logic [3:0]      fetch_tag;
  logic [3:0][5:0] fetch_word;
  logic [3:0]      fetch_done;
  logic [3:0]      in_flight;
  logic [3:0]      header_loaded;
  logic [3:0]      refill_request;
  logic [3:0]      header_request;
  logic [3:0]      switch_list;
  logic            refill_grant;
  logic            header_grant;
  logic [1:0]      grant_channel;
  logic [8:0]      grant_address;

  logic            issue_valid;
  logic            issue_header;
  logic [1:0]      issue_channel;
  logic            issue_tag;
  logic            issue_last;
  logic            access_valid;
  logic            access_header;
  logic [1:0]      access_channel;
  logic            access_tag;
  logic            access_last;
  logic            capture_valid;
  logic            capture_header;
  logic [1:0]      capture_channel;
  logic            capture_tag;
  logic            capture_last;
  logic [31:0]     read_word;
  logic            capture_clk;

  logic [12:0]     capture_length;
  logic            marker_first;
  logic            marker_second;
  logic [1:0]      entry_count;
  logic            list_end;

  // Find who wants the port
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      refill_request[c] = !in_flight[c] && !fetch_done[c] && fifo_count[c] <= 3'd3
                       && (fetch_tag[c] != line_tag || line_active);
      header_request[c] = pending_valid && !header_loaded[c] && !in_flight[c];
      switch_list[c]    = pending_valid && !in_flight[c] && fetch_tag[c] == line_tag
                       && (fetch_done[c] || !line_active);
    end
  end

  // Grant writes, then refills, then headers
  always_comb begin
    refill_grant  = 1'b0;
    header_grant  = 1'b0;
    grant_channel = 2'd0;
    grant_address = '0;
    if (!write_request) begin
      for (int c = 3; c >= 0; c--) begin
        if (header_request[c]) begin
          header_grant  = 1'b1;
          grant_channel = 2'(c);
          grant_address = {pending_set, 2'(c), 6'd0};
        end
      end
      for (int c = 3; c >= 0; c--) begin
        if (refill_request[c]) begin
          refill_grant  = 1'b1;
          header_grant  = 1'b0;
          grant_channel = 2'(c);
          grant_address = {(fetch_tag[c] == line_tag) ? running_set : pending_set, 2'(c), fetch_word[c]};
        end
      end
    end
  end

  // Drive the port from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_address <= '0;
      table_enable  <= 1'b0;
      table_write   <= 1'b0;
    end else begin
      table_address <= write_request ? write_address : grant_address;
      table_enable  <= write_request | refill_grant | header_grant;
      table_write   <= write_request;
    end
  end

  // Track each read to its data
  assign issue_valid = table_enable & !table_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_header    <= 1'b0;
      issue_channel   <= '0;
      issue_tag       <= 1'b0;
      issue_last      <= 1'b0;
      access_valid    <= 1'b0;
      access_header   <= 1'b0;
      access_channel  <= '0;
      access_tag      <= 1'b0;
      access_last     <= 1'b0;
      capture_valid   <= 1'b0;
      capture_header  <= 1'b0;
      capture_channel <= '0;
      capture_tag     <= 1'b0;
      capture_length  <= '0;
      capture_last    <= 1'b0;
    end else begin
      issue_header    <= header_grant;
      issue_channel   <= grant_channel;
      issue_tag       <= fetch_tag[grant_channel];
      issue_last      <= fetch_word[grant_channel] == 6'd63;
      access_valid    <= issue_valid;
      access_header   <= issue_header;
      access_channel  <= issue_channel;
      access_tag      <= issue_tag;
      access_last     <= issue_last;
      capture_valid   <= access_valid;
      capture_header  <= access_header;
      capture_channel <= access_channel;
      capture_tag     <= access_tag;
      capture_length  <= (access_tag == line_tag) ? running_length : pending_length;
      capture_last    <= access_last;
    end
  end

  // Capture the read data at the macro
  wb_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (access_valid),
    .test_enable(scan_enable),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= table_read_data;
    end
  end

  // Stop at the first entry at or past the line length
  // The length is picked a cycle early. Should the pending line begin in
  // between, its length moves to the running line unchanged.
  assign marker_first  = read_word[15:3] >= capture_length;
  assign marker_second = read_word[31:19] >= capture_length;
  assign list_end      = marker_first | marker_second | capture_last;

  always_comb begin
    if (marker_first) begin
      entry_count = 2'd0;
    end else if (marker_second) begin
      entry_count = 2'd1;
    end else begin
      entry_count = 2'd2;
    end
  end

  // Hand the word to its channel
  assign push_entry[0] = read_word[15:2];
  assign push_entry[1] = read_word[31:18];
  assign push_tag      = capture_tag;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      push[c]        = (capture_valid && !capture_header && capture_channel == 2'(c)) ? entry_count : 2'd0;
      header_load[c] = capture_valid && capture_header && capture_channel == 2'(c);
    end
  end

  // Start one set early so that the first step lands on base plus delay
  assign header_start     = pending_base_address + read_word[31:23] - 9'd1;
  assign header_threshold = read_word[22:10];
  assign header_weight    = read_word[9:0];

  // Follow each channel's list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_tag     <= '0;
      fetch_word    <= '0;
      fetch_done    <= '0;
      in_flight     <= '0;
      header_loaded <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (switch_list[c]) begin
          fetch_tag[c]  <= !line_tag;
          fetch_word[c] <= 6'd1;
          fetch_done[c] <= 1'b0;
        end else if (refill_grant && grant_channel == 2'(c)) begin
          fetch_word[c] <= fetch_word[c] + 6'd1;
        end else if (capture_valid && !capture_header && capture_channel == 2'(c)) begin
          fetch_done[c] <= list_end;
        end
        if ((refill_grant || header_grant) && grant_channel == 2'(c)) begin
          in_flight[c] <= 1'b1;
        end else if (capture_valid && capture_channel == 2'(c)) begin
          in_flight[c] <= 1'b0;
        end
        if (pending_consumed) begin
          header_loaded[c] <= 1'b0;
        end else if (header_load[c]) begin
          header_loaded[c] <= 1'b1;
        end
      end
    end
  end

  // Report each channel's list state
  assign running_exhausted = (fetch_tag ^ {4{line_tag}}) | fetch_done;
  assign pending_prepared  = header_loaded & (fetch_tag ^ {4{line_tag}});
  assign pending_done      = fetch_done & (fetch_tag ^ {4{line_tag}});

endmodule
