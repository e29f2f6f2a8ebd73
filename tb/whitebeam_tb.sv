// Whitebeam-RBF chip testbench

`timescale 1ps/1ps

module whitebeam_tb;

  // Opcodes and frame kinds of the case files
  localparam int OP_CLOCK = 1;
  localparam int OP_RESET = 2;
  localparam int OP_ADC = 3;
  localparam int OP_PACKET = 4;
  localparam int OP_CORE_CLOCK = 5;
  localparam int OP_SYNC = 6;
  localparam int OP_CUT = 7;
  localparam int OP_MARK = 8;
  localparam int OP_BIST_CHECK = 9;
  localparam int OP_END = 10;

  localparam int KIND_SAMPLE = 1;
  localparam int KIND_MARKER = 2;
  localparam int KIND_SEGMENT_END = 3;
  localparam int KIND_REPEAT = 5;

  localparam longint ADC_DRIVE_PS = 2500;
  localparam longint CMD_DRIVE_PS = 5000;
  localparam longint WATCHDOG_PS = 100_000_000;
  localparam int MAX_FAILURES = 8;
  localparam int PROGRESS_FRAMES = 1000;

  typedef struct {
    int code;
    longint time_ps;
    longint a;
    longint b;
    longint c;
    longint d;
  } op_t;

  typedef struct {
    int kind;
    int value;
    int segment;
    int line;
    int depth;
    int flags;
  } frame_t;

  // Chip pins
  logic adc_clk = 1'b0;
  logic adc_frame = 1'b0;
  logic [47:0] adc_data = '0;
  logic cmd_clk = 1'b0;
  logic cmd_valid = 1'b0;
  logic [7:0] cmd_data = '0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic test_bist_en = 1'b0;
  wire out_clk;
  wire out_valid;
  wire [9:0] out_data;
  wire test_bist_done;

  whitebeam dut (
    .adc_clk(adc_clk),
    .adc_frame(adc_frame),
    .adc_data(adc_data),
    .cmd_clk(cmd_clk),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_bist_en(test_bist_en),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .test_bist_done(test_bist_done)
  );

  // Case data
  op_t control_ops[$];
  op_t adc_ops[$];
  op_t packet_ops[$];
  op_t reset_ops[$];
  frame_t expected[$];
  string test_name;
  string case_dir;
  bit loaded = 1'b0;
  bit armed = 1'b0;
  longint reset_fall_time = 0;
  int failures = 0;
  longint end_time = 0;
  longint core_half = 4348;
  longint core_start = 0;
  longint adc_half = 10417;
  longint adc_start = 0;
  longint cmd_half = 20000;
  longint cmd_start = 0;
  int bist_result = 32'h01000;

  // Clock and monitor state
  bit core_enable = 1'b1;
  longint adc_edge = -1;
  longint cmd_edge = -1;
  longint core_cycles = 0;
  longint cycles_since_release = 0;
  bit bist_mode = 1'b0;
  longint bist_done_cycle = -1;
  int frame_index = 0;
  int frames_seen = 0;
  int repeat_count = 0;
  bit half_pending = 1'b0;
  logic first_valid;
  logic [9:0] first_data;
  longint frame_cycle;
  longint previous_out_cycle = -1;
  longint last_out_edge = -1;
  longint measure_start = -1;
  longint measure_end = -1;
  int measure_samples = 0;
  int measure_idle = 0;
  bit measuring = 1'b0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL [%0.3f us] %s", $realtime / 1.0e6, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %0d failures, stopping", failures);
      $finish;
    end
  endfunction

  // Sample patterns, repeated bit for bit by the case generator
  function automatic int unsigned mix32(int unsigned x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [11:0] sample(int pattern, longint index, int channel);
    int unsigned hash;
    int unsigned pair_hash;
    logic [11:0] value;
    hash = mix32(int'(index << 4) | channel);
    pair_hash = mix32(int'((index & ~64'd1) << 4) | channel);
    case (pattern)
      0: value = hash[11:0];
      1: value = index[0] ? ~pair_hash[11:0] : pair_hash[11:0];
      2: begin
        if (index % 4 < 2) value = index % 4 == 0 ? 12'h800 : 12'h7ff;
        else value = hash[0] ? 12'h800 : 12'h7ff;
      end
      3: value = 12'((index & 64'h7f) - 64 + 256 * channel);
      default: begin
        fail($sformatf("unknown sample pattern %0d", pattern));
        value = '0;
      end
    endcase
    return value;
  endfunction

  function automatic logic [47:0] lanes(int pattern, longint index, int first_channel);
    return {sample(pattern, index, first_channel + 3), sample(pattern, index, first_channel + 2),
            sample(pattern, index, first_channel + 1), sample(pattern, index, first_channel)};
  endfunction

  function automatic logic [47:0] filler(longint seed);
    int unsigned high;
    int unsigned low;
    high = mix32(int'(seed) ^ 32'h5bd1e995);
    low = mix32(int'(seed) + 32'h1234567);
    return {high[15:0], low};
  endfunction

  function automatic logic [7:0] filler_byte(longint seed);
    int unsigned hash;
    hash = mix32(int'(seed) ^ 32'h2545f491);
    return hash[7:0];
  endfunction

  // Load the case
  task automatic read_ops(string path);
    int fd;
    int count;
    string text;
    op_t op;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(text, fd) > 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//") continue;
      count = $sscanf(text, "%d %d %d %d %h %h", op.code, op.time_ps, op.a, op.b, op.c, op.d);
      if (count != 6) begin
        fail($sformatf("unparsed line in %s: %s", path, text));
        break;
      end
      case (op.code)
        OP_CLOCK: begin
          case (op.a)
            0: begin core_half = op.b; core_start = op.c; end
            1: begin adc_half = op.b; adc_start = op.c; end
            2: begin cmd_half = op.b; cmd_start = op.c; end
            default: fail($sformatf("unknown clock %0d", op.a));
          endcase
        end
        OP_ADC: adc_ops.push_back(op);
        OP_PACKET: packet_ops.push_back(op);
        OP_RESET: reset_ops.push_back(op);
        OP_END: begin
          end_time = op.time_ps;
          control_ops.push_back(op);
        end
        default: control_ops.push_back(op);
      endcase
    end
    $fclose(fd);
  endtask

  task automatic read_expected(string path);
    int fd;
    int count;
    string text;
    frame_t entry;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(text, fd) > 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//") continue;
      count = $sscanf(text, "%d %h %d %d %d %d", entry.kind, entry.value, entry.segment, entry.line,
                      entry.depth, entry.flags);
      if (count != 6) begin
        fail($sformatf("unparsed line in %s: %s", path, text));
        break;
      end
      expected.push_back(entry);
    end
    $fclose(fd);
  endtask

  initial begin
    real period_ns;
    longint plusarg_half;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    read_ops({case_dir, "/", test_name, ".ops"});
    read_expected({case_dir, "/", test_name, ".expect"});
    if ($value$plusargs("bist_result=%h", bist_result))
      $display("expecting self-test result %05h", bist_result);

    // Apply the core period given on the command line
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      plusarg_half = longint'(period_ns * 500.0 + 0.5);
      if (plusarg_half != core_half)
        $display("note: core_clk half period %0d ps from +period_ns, the case assumes %0d ps",
                 plusarg_half, core_half);
      core_half = plusarg_half;
    end

    // Start only a complete case
    if (failures > 0 || control_ops.size() == 0 || control_ops[$].code != OP_END) begin
      $display("BENCH FAIL case '%s' could not be loaded", test_name);
      $finish;
    end else begin
      $display("case %s: %0d control ops, %0d ADC ops, %0d packets, %0d expected entries, ends at %0.1f us",
               test_name, control_ops.size(), adc_ops.size(), packet_ops.size(), expected.size(),
               end_time / 1.0e6);
      loaded = 1'b1;
    end
  end

  // Clocks
  initial begin
    wait (loaded);
    #(core_start);
    forever begin
      core_clk = core_enable;
      #(core_half);
      core_clk = 1'b0;
      #(core_half);
    end
  end

  initial begin
    wait (loaded);
    #(adc_start);
    forever begin
      adc_clk = 1'b1;
      #(adc_half);
      adc_clk = 1'b0;
      #(adc_half);
    end
  end

  initial begin
    wait (loaded);
    #(cmd_start);
    forever begin
      cmd_clk = 1'b1;
      #(cmd_half);
      cmd_clk = 1'b0;
      #(cmd_half);
    end
  end

  always @(posedge adc_clk) adc_edge++;
  always @(posedge cmd_clk) cmd_edge++;

  // ADC driver
  task automatic adc_cycle(logic frame, logic [47:0] rise_word, logic [47:0] fall_word);
    @(posedge adc_clk);
    #(ADC_DRIVE_PS);
    adc_frame = frame;
    adc_data = rise_word;
    @(negedge adc_clk);
    #(ADC_DRIVE_PS);
    adc_data = fall_word;
  endtask

  task automatic adc_idle_until(longint cycle);
    if (adc_edge + 1 > cycle) fail($sformatf("ADC op for cycle %0d comes too late", cycle));
    while (adc_edge + 1 < cycle) adc_cycle(1'b0, filler(2 * adc_edge + 2), filler(2 * adc_edge + 3));
  endtask

  initial begin
    op_t op;
    longint cycle;
    longint index;
    int pattern;
    logic second_frame;
    wait (loaded);
    foreach (adc_ops[i]) begin
      op = adc_ops[i];
      cycle = op.a;
      index = op.d & 64'hffff_ffff;
      pattern = int'((op.d >> 32) & 64'hff);
      second_frame = op.d[40];
      for (longint s = 0; s < op.b; s++) begin
        adc_idle_until(cycle);
        adc_cycle(1'b1, lanes(pattern, index, 0), lanes(pattern, index, 4));
        adc_cycle(second_frame, lanes(pattern, index, 8), lanes(pattern, index, 12));
        index++;
        cycle += 2 + op.c;
      end
    end
    forever adc_cycle(1'b0, filler(2 * adc_edge + 2), filler(2 * adc_edge + 3));
  end

  // Command driver
  task automatic cmd_cycle(logic valid, logic [7:0] value);
    @(posedge cmd_clk);
    #(CMD_DRIVE_PS);
    cmd_valid = valid;
    cmd_data = value;
  endtask

  initial begin
    op_t op;
    logic [127:0] payload;
    wait (loaded);
    foreach (packet_ops[i]) begin
      op = packet_ops[i];
      payload = {op.c, op.d};

      // Drive each byte in the cycle before the edge that samples it
      if (cmd_edge + 1 > op.a - 1) fail($sformatf("packet for edge %0d comes too late", op.a));
      while (cmd_edge + 1 < op.a - 1) cmd_cycle(1'b0, filler_byte(cmd_edge));
      for (int b = 0; b < int'(op.b); b++) cmd_cycle(1'b1, payload[127 - 8 * b -: 8]);
      cmd_cycle(1'b0, filler_byte(cmd_edge));
    end
    forever cmd_cycle(1'b0, filler_byte(cmd_edge));
  end

  // Reset driver
  initial begin
    op_t op;
    wait (loaded);
    foreach (reset_ops[i]) begin
      op = reset_ops[i];
      if (op.time_ps < $time) fail($sformatf("reset at %0d ps comes too late", op.time_ps));
      else #(op.time_ps - $time);
      rst_n = 1'b0;
      armed = !op.b[1];
      reset_fall_time = $time;
      if (op.b[1])
        $display("[%0.3f us] power-on reset, outputs are judged from the next reset on", $realtime / 1.0e6);
      else if (op.b[0])
        $display("[%0.3f us] reset asserted for %0.1f ns, memory self-test selected", $realtime / 1.0e6,
                 (op.a - $time) / 1.0e3);
      else
        $display("[%0.3f us] reset asserted for %0.1f ns", $realtime / 1.0e6, (op.a - $time) / 1.0e3);
      #1000;
      test_bist_en = op.b[0];
      bist_mode = op.b[0];
      bist_done_cycle = -1;
      repeat_count = 0;
      #(op.a - $time);
      rst_n = 1'b1;
    end
  end

  // Core cycle counts
  always @(posedge core_clk) begin
    core_cycles++;
    cycles_since_release++;
  end

  always @(posedge rst_n) cycles_since_release = 0;

  // Pins held in reset
  always @(posedge core_clk) begin
    if (rst_n === 1'b0 && armed && $time > reset_fall_time + 1000) begin
      if (out_valid !== 1'b0 || out_data !== 10'd0 || out_clk !== 1'b0)
        fail($sformatf("outputs not cleared in reset: out_clk %b out_valid %b out_data %h",
                       out_clk, out_valid, out_data));
      if (test_bist_done !== 1'b0) fail("test_bist_done not cleared in reset");
    end
  end

  // Self-test done flag
  always @(posedge core_clk) begin
    if (rst_n === 1'b1 && armed) begin
      if (!bist_mode && test_bist_done !== 1'b0) fail("test_bist_done set in normal operation");
      if (bist_mode && bist_done_cycle < 0 && test_bist_done === 1'b1) begin
        bist_done_cycle = cycles_since_release;
        $display("[%0.3f us] test_bist_done rose %0d core cycles after reset", $realtime / 1.0e6,
                 bist_done_cycle);
      end
      if (bist_mode && bist_done_cycle >= 0 && test_bist_done !== 1'b1) fail("test_bist_done fell");
    end
  end

  // Output frames
  always @(posedge out_clk) begin
    if (rst_n === 1'b1 && armed) begin
      if (previous_out_cycle >= 0 && core_cycles - previous_out_cycle != 4)
        fail($sformatf("out_clk period of %0d core cycles", core_cycles - previous_out_cycle));
      previous_out_cycle = core_cycles;
      first_valid = out_valid;
      first_data = out_data;
      frame_cycle = core_cycles;
      half_pending = 1'b1;
    end
  end

  always @(negedge rst_n) begin
    half_pending = 1'b0;
    previous_out_cycle = -1;
    last_out_edge = -1;
  end

  // Output timing, half a core cycle after each out_clk edge
  always @(out_clk) begin
    if (rst_n === 1'b1) last_out_edge = $time;
  end

  always @(out_valid or out_data) begin
    if (rst_n === 1'b1 && armed && last_out_edge >= 0 && $time - last_out_edge != core_half)
      fail($sformatf("out_valid or out_data changed %0d ps after an out_clk edge, not %0d ps",
                     $time - last_out_edge, core_half));
  end

  always @(negedge out_clk) begin
    if (rst_n === 1'b1 && half_pending) begin
      half_pending = 1'b0;
      check_frame(first_valid, first_data, out_valid, out_data);
    end
  end

  function automatic string describe(frame_t entry);
    if (entry.kind == KIND_SAMPLE)
      return $sformatf("sample %05h of line %0d depth %0d", entry.value, entry.line, entry.depth);
    if (entry.kind == KIND_MARKER) return $sformatf("marker of line %0d", entry.line);
    if (entry.kind == KIND_REPEAT) return $sformatf("self-test result %05h", bist_result);
    return $sformatf("end of segment %0d", entry.segment);
  endfunction

  function automatic void skip_segment_ends();
    while (frame_index < expected.size() && expected[frame_index].kind == KIND_SEGMENT_END)
      frame_index++;
  endfunction

  function automatic void check_frame(logic valid_rise, logic [9:0] data_rise, logic valid_fall,
                                      logic [9:0] data_fall);
    int kind;
    logic [19:0] value;
    string seen;
    frame_t entry;

    // Classify the frame
    if (valid_rise === 1'b1 && valid_fall === 1'b1) begin
      kind = KIND_SAMPLE;
      value = {data_fall, data_rise};
      seen = $sformatf("sample %05h", value);
    end else if (valid_rise === 1'b1 && data_rise === 10'd0 && valid_fall === 1'b0 && data_fall === 10'd0) begin
      kind = KIND_MARKER;
      value = '0;
      seen = "marker";
    end else if (valid_rise === 1'b0 && data_rise === 10'd0 && valid_fall === 1'b0 && data_fall === 10'd0) begin
      if (bist_mode && repeat_count > 0) fail("idle frame after the self-test result");
      if (measuring) measure_idle++;
      return;
    end else begin
      fail($sformatf("malformed frame: rising edge %b %h, falling edge %b %h", valid_rise, data_rise,
                     valid_fall, data_fall));
      return;
    end

    // Match it against the model
    frames_seen++;
    if (frames_seen % PROGRESS_FRAMES == 0)
      $display("[%0.3f us] %0d frames checked", $realtime / 1.0e6, frames_seen);
    skip_segment_ends();
    if (frame_index >= expected.size()) begin
      fail($sformatf("unexpected %s after the last expected frame", seen));
      return;
    end
    entry = expected[frame_index];
    if (entry.kind == KIND_REPEAT) begin
      if (kind != KIND_SAMPLE || value != bist_result[19:0])
        fail($sformatf("expected %s, got %s", describe(entry), seen));
      else if (test_bist_done !== 1'b1)
        fail("self-test result frame before test_bist_done");
      repeat_count++;
      return;
    end
    if (kind != entry.kind || (kind == KIND_SAMPLE && value != entry.value[19:0])) begin
      fail($sformatf("frame %0d of segment %0d: expected %s, got %s", frame_index, entry.segment,
                     describe(entry), seen));
    end
    frame_index++;

    // Measure back-to-back lines
    if (entry.flags[0]) begin
      measuring = 1'b1;
      measure_start = frame_cycle;
    end
    if (measuring && kind == KIND_SAMPLE) measure_samples++;
    if (entry.flags[1]) begin
      measuring = 1'b0;
      measure_end = frame_cycle;
    end
  endfunction

  // Segment checks
  function automatic void close_segment(int segment, bit cut);
    int missing = 0;
    skip_segment_ends();
    while (frame_index < expected.size() && expected[frame_index].segment <= segment) begin
      if (expected[frame_index].kind == KIND_SAMPLE || expected[frame_index].kind == KIND_MARKER) begin
        if (!cut && missing == 0)
          fail($sformatf("segment %0d: missing %s", segment, describe(expected[frame_index])));
        missing++;
      end
      frame_index++;
    end
    if (cut)
      $display("[%0.3f us] segment %0d cut by reset, %0d frames still owed were dropped", $realtime / 1.0e6,
               segment, missing);
    else if (missing > 0)
      fail($sformatf("segment %0d: %0d frames missing", segment, missing));
    else
      $display("[%0.3f us] segment %0d complete, %0d frames checked so far", $realtime / 1.0e6, segment,
               frames_seen);
  endfunction

  // Control sequence
  initial begin
    op_t op;
    wait (loaded);
    foreach (control_ops[i]) begin
      op = control_ops[i];
      if (op.time_ps < $time) fail($sformatf("control op %0d at %0d ps comes too late", op.code, op.time_ps));
      else #(op.time_ps - $time);
      case (op.code)
        OP_CORE_CLOCK: begin
          core_enable = op.a[0];
          $display("[%0.3f us] core_clk %s", $realtime / 1.0e6, op.a[0] ? "started" : "stopped");
        end
        OP_SYNC: close_segment(int'(op.a), 1'b0);
        OP_CUT: close_segment(int'(op.a), 1'b1);
        OP_MARK: begin
          case (op.a)
            1: $display("FIGURE virus_start_ns %0.1f", $realtime / 1.0e3);
            2: $display("FIGURE virus_end_ns %0.1f", $realtime / 1.0e3);
            default: fail($sformatf("unknown mark %0d", op.a));
          endcase
        end
        OP_BIST_CHECK: begin
          if (bist_done_cycle < 0) fail("test_bist_done never rose");
          else if (bist_done_cycle > op.b + 2)
            fail($sformatf("test_bist_done rose after %0d core cycles, bound %0d", bist_done_cycle, op.b + 2));
          if (repeat_count < 8) fail($sformatf("only %0d self-test result frames", repeat_count));
          $display("[%0.3f us] self-test done after %0d core cycles, %0d result frames of %05h",
                   $realtime / 1.0e6, bist_done_cycle, repeat_count, bist_result);
        end
        OP_END: begin
          close_segment(int'(op.a), 1'b0);
          $display("FIGURE cycles %0d", core_cycles);
          if (measure_end > measure_start && measure_samples > 0) begin
            $display("%0d samples and %0d idle frames between the first and last measured sample",
                     measure_samples, measure_idle);
            $display("FIGURE cycles_per_set %0.3f", real'(measure_end + 4 - measure_start) / measure_samples);
          end
          if (failures == 0 && frame_index >= expected.size()) $display("BENCH PASS");
          else $display("BENCH FAIL %0d failures", failures);
          $finish;
          break;
        end
        default: fail($sformatf("unknown control op %0d", op.code));
      endcase
    end
  end

  // Watchdog
  initial begin
    wait (loaded);
    #(end_time + WATCHDOG_PS);
    $display("BENCH FAIL watchdog at %0.3f us", $realtime / 1.0e6);
    $finish;
  end

endmodule
