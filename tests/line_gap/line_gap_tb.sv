// Line boundary monitor

`timescale 1ps/1ps

module line_gap_tb;

  whitebeam_tb bench ();

  longint samples = 0;
  longint idle = 0;
  longint rise_time = 0;
  longint leave_time = 0;
  logic first_valid;

  // Count from the judged reset on
  always @(negedge bench.rst_n) begin
    samples = 0;
    idle = 0;
  end

  always @(posedge bench.out_clk) begin
    first_valid = bench.out_valid;
    rise_time = $time;
  end

  // Report each run of idle frames between two samples
  // The first half of a frame is on the pins from 1.5 core cycles before its
  // rising out_clk edge, which is when the sample counts as gone.
  always @(negedge bench.out_clk) begin
    if (bench.armed && bench.rst_n === 1'b1) begin
      if (first_valid === 1'b1 && bench.out_valid === 1'b1) begin
        if (idle > 0 && samples > 0)
          $display("line_gap: %0d idle frames after sample %0d, which left at %0d ps", idle, samples,
                   leave_time);
        samples++;
        idle = 0;
        leave_time = rise_time - 3 * bench.core_half;
      end else if (first_valid === 1'b0 && bench.out_valid === 1'b0) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
  end

endmodule
