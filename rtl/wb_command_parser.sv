// Command packet parser

module wb_command_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        bist_mode,
  input  logic        core_ready,
  input  logic        cmd_valid,
  input  logic [7:0]  cmd_data,
  output logic        push,
  output logic [1:0]  push_type,
  output logic [42:0] push_payload
);

  localparam logic [1:0] TYPE_NONE     = 2'd0;
  localparam logic [1:0] TYPE_REGISTER = 2'd1;
  localparam logic [1:0] TYPE_TABLE    = 2'd2;
  localparam logic [1:0] TYPE_LINE     = 2'd3;

  logic        sampled_valid;
  logic [7:0]  sampled_data;
  logic        previous_valid;
  logic        port_open;
  logic        packet_start;
  logic [1:0]  packet_type;
  logic [1:0]  start_type;
  logic [2:0]  byte_index;
  logic [2:0]  last_index;
  logic        packet_byte;
  logic        packet_end;
  logic        payload_clk;
  logic [42:0] payload;

  // Sample the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_valid  <= 1'b0;
      sampled_data   <= '0;
      previous_valid <= 1'b0;
    end else begin
      sampled_valid  <= cmd_valid;
      sampled_data   <= cmd_data;
      previous_valid <= sampled_valid;
    end
  end

  // Open once the core is ready and cmd_valid is seen low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else if (core_ready & ~bist_mode & ~sampled_valid) begin
      port_open <= 1'b1;
    end
  end

  // Decode the first byte
  assign packet_start = port_open & sampled_valid & ~previous_valid;

  always_comb begin
    case (sampled_data)
      8'h01:   start_type = TYPE_REGISTER;
      8'h02:   start_type = TYPE_TABLE;
      8'h03:   start_type = TYPE_LINE;
      default: start_type = TYPE_NONE;
    endcase
  end

  // Find the last byte of the packet
  always_comb begin
    case (packet_type)
      TYPE_REGISTER: last_index = 3'd3;
      TYPE_TABLE:    last_index = 3'd6;
      default:       last_index = 3'd4;
    endcase
  end

  assign packet_byte = sampled_valid & ~packet_start & (packet_type != TYPE_NONE);
  assign packet_end  = packet_byte & (byte_index == last_index);

  // Track the packet
  // A low cmd_valid ends the packet, so a short packet is dropped, and after
  // the last byte the type is cleared so that extra bytes are ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_type <= TYPE_NONE;
      byte_index  <= '0;
    end else if (packet_start) begin
      packet_type <= start_type;
      byte_index  <= 3'd1;
    end else if (~sampled_valid | packet_end) begin
      packet_type <= TYPE_NONE;
      byte_index  <= '0;
    end else if (packet_byte) begin
      byte_index <= byte_index + 3'd1;
    end
  end

  // Shift in the payload bytes
  // Only the low 43 bits are kept, since the table address above bit 10
  // has no meaning.
  wb_clock_gate u_payload_gate (
    .clk        (clk),
    .enable     (packet_byte),
    .test_enable(scan_enable),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= '0;
    end else begin
      payload <= {payload[34:0], sampled_data};
    end
  end

  // Push the finished packet
  // The payload holds still for two cycles after the last byte, because a
  // new packet needs a low cmd_valid first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push      <= 1'b0;
      push_type <= TYPE_NONE;
    end else begin
      push <= packet_end;
      if (packet_end) begin
        push_type <= packet_type;
      end
    end
  end

  // Arrange the payload for the core
  always_comb begin
    push_payload = '0;
    case (push_type)
      TYPE_REGISTER: push_payload[23:0] = payload[23:0];
      TYPE_TABLE:    push_payload       = payload[42:0];
      default:       push_payload[25:0] = {payload[31], payload[24:0]};
    endcase
  end

endmodule
