// Beamformer core

module wb_core #(
  parameter int MULTIPLIERS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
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
  output logic [9:0]       out_data,
  output logic             out_bist_done
);

  logic [3:0]  frame_slot;

  logic [12:0] line_length;
  logic [15:0] channel_mask;
  logic        line_start;
  logic        line_start_set;
  logic [8:0]  line_start_largest;
  logic [15:0] line_start_base;
  logic [3:0]  table_write_request;
  logic [8:0]  table_write_address;
  logic [31:0] write_data;

  logic        line_tag;
  logic        line_active;
  logic [12:0] depth_count;
  logic        frame_sample;
  logic        frame_begin;
  logic        frame_marker;
  logic        running_set;
  logic [12:0] running_length;
  logic [15:0] running_mask;
  logic        pending_valid;
  logic        pending_set;
  logic [12:0] pending_length;
  logic [8:0]  pending_base_address;
  logic        pending_consumed;

  logic [15:0][2:0]  fifo_count;
  logic [15:0][1:0]  push;
  logic [3:0][1:0][13:0] push_entry;
  logic [3:0]        push_tag;
  logic [15:0]       header_load;
  logic [3:0][8:0]   header_start;
  logic [3:0][12:0]  header_threshold;
  logic [3:0][9:0]   header_weight;
  logic [15:0]       running_exhausted;
  logic [15:0]       pending_prepared;
  logic [15:0]       pending_done;
  logic [15:0]       head_current;
  logic [15:0]       head_next;
  logic [15:0][8:0]  read_pointer;
  logic [15:0]       gate_early;
  logic [15:0]       gate;
  logic [15:0][9:0]  weight;
  logic              channels_ok;
  logic              channels_ready;

  logic [7:0][11:0]  sample_even;
  logic [7:0][11:0]  sample_odd;
  logic [15:0][21:0] product;
  logic [25:2]       beam_sum;
  logic [25:2]       beam_carry;
  logic [19:0]       beam_sample;

  // Commands
  wb_command_dispatch u_command_dispatch (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_enable        (scan_enable),
    .bist_mode          (bist_mode),
    .decision_cycle     (frame_slot[0]),
    .command_available  (command_available),
    .command_type       (command_type),
    .command_payload    (command_payload),
    .command_take       (command_take),
    .line_active        (line_active),
    .running_set        (running_set),
    .pending_valid      (pending_valid),
    .pending_set        (pending_set),
    .line_length        (line_length),
    .channel_mask       (channel_mask),
    .line_start         (line_start),
    .line_start_set     (line_start_set),
    .line_start_largest (line_start_largest),
    .line_start_base    (line_start_base),
    .table_write_request(table_write_request),
    .table_write_address(table_write_address),
    .table_write_data   (write_data)
  );

  assign table_write_data = {4{write_data}};

  // Line sequencing
  wb_line_control u_line_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .decision_cycle      (frame_slot[0]),
    .sets_written        (sets_written),
    .line_start          (line_start),
    .line_start_set      (line_start_set),
    .line_start_largest  (line_start_largest),
    .line_start_base     (line_start_base),
    .line_length         (line_length),
    .channel_mask        (channel_mask),
    .channels_ok         (channels_ok),
    .channels_ready      (channels_ready),
    .line_tag            (line_tag),
    .line_active         (line_active),
    .depth_count         (depth_count),
    .frame_sample        (frame_sample),
    .frame_begin         (frame_begin),
    .frame_marker        (frame_marker),
    .running_set         (running_set),
    .running_length      (running_length),
    .running_mask        (running_mask),
    .pending_valid       (pending_valid),
    .pending_set         (pending_set),
    .pending_length      (pending_length),
    .pending_base_address(pending_base_address),
    .pending_consumed    (pending_consumed)
  );

  // Reduce the channel states
  assign channels_ok    = &(head_current | running_exhausted);
  assign channels_ready = &(pending_prepared & ~head_current & (head_next | pending_done));

  // Quads
  for (genvar q = 0; q < 4; q++) begin : gen_quad

    wb_table_controller u_table_controller (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_enable         (scan_enable),
      .line_tag            (line_tag),
      .line_active         (line_active),
      .running_set         (running_set),
      .running_length      (running_length),
      .pending_valid       (pending_valid),
      .pending_set         (pending_set),
      .pending_length      (pending_length),
      .pending_base_address(pending_base_address),
      .pending_consumed    (pending_consumed),
      .write_request       (table_write_request[q]),
      .write_address       (table_write_address),
      .fifo_count          (fifo_count[4*q +: 4]),
      .table_address       (table_address[q]),
      .table_enable        (table_enable[q]),
      .table_write         (table_write[q]),
      .table_read_data     (table_read_data[q]),
      .push                (push[4*q +: 4]),
      .push_entry          (push_entry[q]),
      .push_tag            (push_tag[q]),
      .header_load         (header_load[4*q +: 4]),
      .header_start        (header_start[q]),
      .header_threshold    (header_threshold[q]),
      .header_weight       (header_weight[q]),
      .running_exhausted   (running_exhausted[4*q +: 4]),
      .pending_prepared    (pending_prepared[4*q +: 4]),
      .pending_done        (pending_done[4*q +: 4])
    );

  end

  // Channels
  for (genvar c = 0; c < 16; c++) begin : gen_channel

    wb_channel u_channel (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_enable     (scan_enable),
      .frame_slot      (frame_slot),
      .line_tag        (line_tag),
      .line_active     (line_active),
      .depth_count     (depth_count),
      .frame_sample    (frame_sample),
      .frame_begin     (frame_begin),
      .mask            (running_mask[c]),
      .push            (push[c]),
      .push_entry      (push_entry[c/4]),
      .push_tag        (push_tag[c/4]),
      .header_load     (header_load[c]),
      .header_start    (header_start[c/4]),
      .header_threshold(header_threshold[c/4]),
      .header_weight   (header_weight[c/4]),
      .fifo_count      (fifo_count[c]),
      .head_current    (head_current[c]),
      .head_next       (head_next[c]),
      .read_pointer    (read_pointer[c]),
      .gate_early      (gate_early[c]),
      .gate            (gate[c]),
      .weight          (weight[c])
    );

  end

  // Echo reads and weighting, one pair of channels per echo SRAM
  for (genvar k = 0; k < 8; k++) begin : gen_pair

    wb_echo_reader u_echo_reader (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_enable (scan_enable),
      .frame_slot  (frame_slot),
      .frame_sample(frame_sample),
      .pointer_even(read_pointer[2*k]),
      .pointer_odd (read_pointer[2*k + 1]),
      .gate_even   (gate_early[2*k]),
      .gate_odd    (gate_early[2*k + 1]),
      .read_address(echo_read_address[k]),
      .read_enable (echo_read_enable[k]),
      .read_data   (echo_read_data[k]),
      .sample_even (sample_even[k]),
      .sample_odd  (sample_odd[k])
    );

    wb_apodization #(
      .MULTIPLIERS(MULTIPLIERS)
    ) u_apodization (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_enable (scan_enable),
      .frame_slot  (frame_slot),
      .sample_even (sample_even[k]),
      .sample_odd  (sample_odd[k]),
      .gate_even   (gate[2*k]),
      .gate_odd    (gate[2*k + 1]),
      .weight_even (weight[2*k]),
      .weight_odd  (weight[2*k + 1]),
      .product_even(product[2*k]),
      .product_odd (product[2*k + 1])
    );

  end

  // Beam sum
  wb_adder_tree u_adder_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_enable(scan_enable),
    .frame_slot (frame_slot),
    .product    (product),
    .beam_sum   (beam_sum),
    .beam_carry (beam_carry)
  );

  wb_round u_round (
    .beam_sum   (beam_sum),
    .beam_carry (beam_carry),
    .beam_sample(beam_sample)
  );

  // Output bus
  wb_output_formatter u_output_formatter (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .bist_mode   (bist_mode),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .frame_sample(frame_sample),
    .frame_marker(frame_marker),
    .beam_sample (beam_sample),
    .frame_slot  (frame_slot),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_bist_done(out_bist_done)
  );

endmodule
