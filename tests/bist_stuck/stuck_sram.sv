// SRAM models with one stuck cell

// Decide whether this instance carries the stuck cell
function automatic bit stuck_here(string path, string option);
  string pattern;
  if (!$value$plusargs({option, "=%s"}, pattern)) return 1'b0;
  for (int i = 0; i + pattern.len() <= path.len(); i++)
    if (path.substr(i, i + pattern.len() - 1) == pattern) return 1'b1;
  return 1'b0;
endfunction

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);
  logic [31:0] cells [0:511];
  bit stuck;
  int stuck_address = 77;
  int stuck_bit = 5;
  int stuck_value = 1;

  initial begin
    stuck = stuck_here($sformatf("%m"), "stuck_echo");
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    if (stuck) $display("stuck cell at address %0d bit %0d in %m", stuck_address, stuck_bit);
  end

  function automatic logic [31:0] force_cell(logic [8:0] at, logic [31:0] value);
    if (stuck && at == stuck_address[8:0]) value[stuck_bit] = stuck_value[0];
    return value;
  endfunction

  // Select the self-test pins of port A
  wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Write with bit mask, read the old word or write through
  always @(posedge a_clock) begin
    logic [31:0] word;
    if (a_enable && a_write) begin
      word = force_cell(a_address, (cells[a_address] & ~a_mask) | (a_data & a_mask));
      cells[a_address] <= word;
      if (a_read) A_DOUT <= word;
    end else if (a_enable && a_read) begin
      A_DOUT <= force_cell(a_address, cells[a_address]);
    end
  end

  // Select the self-test pins of port B
  wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  // Write with bit mask, read the old word or write through
  always @(posedge b_clock) begin
    logic [31:0] word;
    if (b_enable && b_write) begin
      word = force_cell(b_address, (cells[b_address] & ~b_mask) | (b_data & b_mask));
      cells[b_address] <= word;
      if (b_read) B_DOUT <= word;
    end else if (b_enable && b_read) begin
      B_DOUT <= force_cell(b_address, cells[b_address]);
    end
  end
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
  logic [31:0] cells [0:511];
  bit stuck;
  int stuck_address = 77;
  int stuck_bit = 5;
  int stuck_value = 1;

  initial begin
    stuck = stuck_here($sformatf("%m"), "stuck_table");
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    if (stuck) $display("stuck cell at address %0d bit %0d in %m", stuck_address, stuck_bit);
  end

  function automatic logic [31:0] force_cell(logic [8:0] at, logic [31:0] value);
    if (stuck && at == stuck_address[8:0]) value[stuck_bit] = stuck_value[0];
    return value;
  endfunction

  // Select the self-test pins of port A
  wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Write with bit mask, read the old word or write through
  always @(posedge a_clock) begin
    logic [31:0] word;
    if (a_enable && a_write) begin
      word = force_cell(a_address, (cells[a_address] & ~a_mask) | (a_data & a_mask));
      cells[a_address] <= word;
      if (a_read) A_DOUT <= word;
    end else if (a_enable && a_read) begin
      A_DOUT <= force_cell(a_address, cells[a_address]);
    end
  end
endmodule
