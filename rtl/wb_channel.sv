// Delay channel

module wb_channel (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic [3:0]       frame_slot,
  input  logic             line_tag,
  input  logic             line_active,
  input  logic [12:0]      depth_count,
  input  logic             frame_sample,
  input  logic             frame_begin,
  input  logic             mask,
  input  logic [1:0]       push,
  input  logic [1:0][13:0] push_entry,
  input  logic             push_tag,
  input  logic             header_load,
  input  logic [8:0]       header_start,
  input  logic [12:0]      header_threshold,
  input  logic [9:0]       header_weight,
  output logic [2:0]       fifo_count,
  output logic             head_current,
  output logic             head_next,
  output logic [8:0]       read_pointer,
  output logic             gate_early,
  output logic             gate,
  output logic [9:0]       weight
);

  logic [4:0][14:0] slot;
  logic [7:0][14:0] slot_view;
  logic [4:0]       slot_write;
  logic [2:0]       read_slot;
  logic [3:0]       write_sum;
  logic [2:0]       write_slot;
  logic [2:0]       second_slot;
  logic [14:0]      head;
  logic             head_valid;
  logic             step;
  logic             step_lower;
  logic             stale;
  logic             pop;
  logic             check_cycle;
  logic             step_cycle;
  logic             begin_load;
  logic             weight_load;
  logic [8:0]       pending_start;
  logic [12:0]      pending_threshold;
  logic [9:0]       pending_weight;
  logic [12:0]      threshold;
  logic [1:0]       pointer_increment;
  logic             header_clk;
  logic             pointer_clk;
  logic             threshold_clk;
  logic             weight_clk;

  // Check the head a cycle after the decision, step a cycle later
  assign check_cycle = frame_slot[1];
  assign step_cycle  = frame_slot[2];
  assign begin_load  = check_cycle & frame_begin;
  assign weight_load = frame_slot[0] & frame_begin;

  // Entry FIFO of five, so that the next line's first word fits beside the
  // last three entries of the running line
  // The head is read through eight places, so that the three slot numbers
  // never used still read defined values.
  assign slot_view   = {slot[2:0], slot};
  assign head        = slot_view[read_slot];
  assign head_valid  = fifo_count != 3'd0;
  assign write_sum   = 4'(read_slot) + 4'(fifo_count);
  assign write_slot  = (write_sum >= 4'd5) ? 3'(write_sum - 4'd5) : write_sum[2:0];
  assign second_slot = (write_slot == 3'd4) ? 3'd0 : write_slot + 3'd1;

  // Tell the running line's entries from the next line's
  assign head_current = head_valid & (head[14] == line_tag);
  assign head_next    = head_valid & (head[14] != line_tag);

  // Note whether the head entry is due at this frame's depth
  // The head cannot change between the check and the step of a sample frame,
  // because only the flush of an ended line or a push into an exhausted list
  // touches it there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step       <= 1'b0;
      step_lower <= 1'b0;
    end else if (check_cycle) begin
      step       <= frame_sample & head_current & (head[13:1] < depth_count);
      step_lower <= head[0];
    end
  end

  // Flush what an ended line left behind, one entry every other cycle
  // The flag is registered to keep the tag broadcast off the pointer path, and
  // it is cleared by its own pop so that it never judges a head it has not seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else begin
      stale <= head_current & !line_active & !stale;
    end
  end

  assign pop = (step_cycle & step) | stale;

  for (genvar i = 0; i < 5; i++) begin : gen_slot

    logic        slot_clk;
    logic [14:0] slot_entry;

    assign slot_write[i] = (push != 2'd0 && write_slot == 3'(i))
                         || (push == 2'd2 && second_slot == 3'(i));

    wb_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (slot_write[i]),
      .test_enable(scan_enable),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_entry <= '0;
      end else if (write_slot == 3'(i)) begin
        slot_entry <= {push_tag, push_entry[0]};
      end else begin
        slot_entry <= {push_tag, push_entry[1]};
      end
    end

    assign slot[i] = slot_entry;

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot  <= '0;
      fifo_count <= '0;
    end else begin
      read_slot  <= (pop && read_slot == 3'd4) ? 3'd0 : read_slot + 3'(pop);
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  // Hold the pending line's header
  wb_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (header_load),
    .test_enable(scan_enable),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_start     <= '0;
      pending_threshold <= '0;
      pending_weight    <= '0;
    end else begin
      pending_start     <= header_start;
      pending_threshold <= header_threshold;
      pending_weight    <= header_weight;
    end
  end

  // Step the read pointer
  always_comb begin
    if (!step) begin
      pointer_increment = 2'd1;
    end else if (step_lower) begin
      pointer_increment = 2'd0;
    end else begin
      pointer_increment = 2'd2;
    end
  end

  wb_clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (begin_load | (step_cycle & frame_sample)),
    .test_enable(scan_enable),
    .gated_clk  (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (check_cycle) begin
      read_pointer <= pending_start;
    end else begin
      read_pointer <= read_pointer + 9'(pointer_increment);
    end
  end

  // Take the threshold with the start pointer
  wb_clock_gate u_threshold_gate (
    .clk        (clk),
    .enable     (begin_load),
    .test_enable(scan_enable),
    .gated_clk  (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= pending_threshold;
    end
  end

  // Switch the weight once the last line's final sample has been weighted
  wb_clock_gate u_weight_gate (
    .clk        (clk),
    .enable     (weight_load),
    .test_enable(scan_enable),
    .gated_clk  (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
    end else begin
      weight <= pending_weight;
    end
  end

  // Open the aperture, then hold it for the multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_early <= 1'b0;
      gate       <= 1'b0;
    end else if (step_cycle) begin
      gate_early <= mask & (threshold < depth_count);
    end else if (check_cycle) begin
      gate <= gate_early;
    end
  end

endmodule
