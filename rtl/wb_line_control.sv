// Line control

module wb_line_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        decision_cycle,
  input  logic [15:0] sets_written,
  input  logic        line_start,
  input  logic        line_start_set,
  input  logic [8:0]  line_start_largest,
  input  logic [15:0] line_start_base,
  input  logic [12:0] line_length,
  input  logic [15:0] channel_mask,
  input  logic        channels_ok,
  input  logic        channels_ready,
  output logic        line_tag,
  output logic        line_active,
  output logic [12:0] depth_count,
  output logic        frame_sample,
  output logic        frame_begin,
  output logic        frame_marker,
  output logic        running_set,
  output logic [12:0] running_length,
  output logic [15:0] running_mask,
  output logic        pending_valid,
  output logic        pending_set,
  output logic [12:0] pending_length,
  output logic [8:0]  pending_base_address,
  output logic        pending_consumed
);

  logic [15:0] pending_base;
  logic        pending_too_deep;
  logic [15:0] pending_mask;
  logic [15:0] pending_need;
  logic [7:0]  pending_owed;
  logic [15:0] need_set;
  logic [7:0]  markers_due;

  logic        buffer_full;
  logic        running_written;
  logic        pending_written;
  logic        window_drop;
  logic        channels_ok_seen;
  logic        channels_ready_seen;

  logic [15:0] running_lag;
  logic [15:0] pending_lag;
  logic [15:0] base_lag;

  logic        reading;
  logic        markers_left;
  logic        consume;
  logic        accept;

  assign pending_base_address = pending_base[8:0];

  // Check the window and the line state a cycle ahead
  assign running_lag = sets_written + ~need_set;
  assign pending_lag = sets_written + ~pending_need;
  assign base_lag    = sets_written + ~pending_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full         <= 1'b0;
      running_written     <= 1'b0;
      pending_written     <= 1'b0;
      window_drop         <= 1'b0;
      channels_ok_seen    <= 1'b0;
      channels_ready_seen <= 1'b0;
      reading             <= 1'b0;
      markers_left        <= 1'b0;
    end else begin
      buffer_full         <= buffer_full | (sets_written[15:9] != 7'd0);
      running_written     <= !running_lag[15];
      pending_written     <= !pending_lag[15];
      window_drop         <= pending_too_deep
                          || (!base_lag[15] && base_lag >= 16'd496)
                          || (!buffer_full && base_lag >= sets_written);
      channels_ok_seen    <= channels_ok;
      channels_ready_seen <= channels_ready;
      reading             <= line_active && depth_count != running_length;
      markers_left        <= markers_due != 8'd0;
    end
  end

  // Decide each frame two cycles before its step
  // The line state changes only at a decision, so the registered checks above
  // are exact by the next one.
  assign consume = decision_cycle && !reading && !markers_left && pending_valid && channels_ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_tag         <= 1'b0;
      line_active      <= 1'b0;
      depth_count      <= '0;
      need_set         <= '0;
      markers_due      <= '0;
      running_set      <= 1'b0;
      running_length   <= '0;
      running_mask     <= '0;
      frame_sample     <= 1'b0;
      frame_begin      <= 1'b0;
      frame_marker     <= 1'b0;
      pending_consumed <= 1'b0;
    end else begin
      pending_consumed <= consume;
      if (decision_cycle) begin
        frame_sample <= 1'b0;
        frame_begin  <= 1'b0;
        frame_marker <= 1'b0;
        if (reading) begin
          if (running_written && channels_ok_seen) begin
            frame_sample <= 1'b1;
            depth_count  <= depth_count + 13'd1;
            need_set     <= need_set + 16'd1;
          end
        end else if (markers_left) begin
          frame_marker <= 1'b1;
          markers_due  <= markers_due - 8'd1;
          line_active  <= 1'b0;
        end else if (consume) begin
          line_tag    <= !line_tag;
          markers_due <= pending_owed;
          if (window_drop) begin
            frame_marker <= 1'b1;
            line_active  <= 1'b0;
          end else begin
            line_active    <= 1'b1;
            frame_begin    <= 1'b1;
            running_set    <= pending_set;
            running_length <= pending_length;
            running_mask   <= pending_mask;
            if (pending_length != 13'd0 && pending_written) begin
              frame_sample <= 1'b1;
              depth_count  <= 13'd1;
              need_set     <= pending_need + 16'd1;
            end else begin
              depth_count <= 13'd0;
              need_set    <= pending_need;
            end
          end
        end else begin
          line_active <= 1'b0;
        end
      end
    end
  end

  // Hold the pending line, or count the starts it turns away
  assign accept = line_start && !pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid    <= 1'b0;
      pending_set      <= 1'b0;
      pending_too_deep <= 1'b0;
      pending_base     <= '0;
      pending_length   <= '0;
      pending_mask     <= '0;
      pending_need     <= '0;
      pending_owed     <= '0;
    end else if (accept) begin
      pending_valid    <= 1'b1;
      pending_set      <= line_start_set;
      pending_too_deep <= line_start_largest > 9'd495;
      pending_base     <= line_start_base;
      pending_length   <= line_length;
      pending_mask     <= channel_mask;
      pending_need     <= line_start_base + 16'(line_start_largest);
      pending_owed     <= '0;
    end else if (consume) begin
      pending_valid <= 1'b0;
    end else if (line_start && pending_owed != 8'hff) begin
      pending_owed <= pending_owed + 8'd1;
    end
  end

endmodule
