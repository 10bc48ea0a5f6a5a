package sfc_bank_fault_pkg;

  localparam int CHANNELS = 4;
  localparam int LANES = 4;

  // read data bits held at a stuck level, per channel and lane
  logic [CHANNELS-1:0][LANES-1:0][31:0] stuck_a = '0;
  logic [CHANNELS-1:0][LANES-1:0][31:0] stuck_b = '0;
  logic [CHANNELS-1:0][LANES-1:0] stuck_high = '0;

  // banks that found their place, and hooks that could not
  int hooks [CHANNELS][LANES] = '{default: '{default: 0}};
  int lost_hooks = 0;

  // the hooks act on this event only
  event changed;

  function automatic void apply_faults();
    ->changed;
  endfunction

  function automatic void clear_faults();
    stuck_a = '0;
    stuck_b = '0;
    ->changed;
  endfunction

endpackage

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire A_CLK,
  input  wire A_MEN,
  input  wire A_WEN,
  input  wire A_REN,
  input  wire [8:0] A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire A_DLY,
  input  wire [31:0] A_BM,
  input  wire A_BIST_CLK,
  input  wire A_BIST_EN,
  input  wire A_BIST_MEN,
  input  wire A_BIST_WEN,
  input  wire A_BIST_REN,
  input  wire [8:0] A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire B_CLK,
  input  wire B_MEN,
  input  wire B_WEN,
  input  wire B_REN,
  input  wire [8:0] B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire B_DLY,
  input  wire [31:0] B_BM,
  input  wire B_BIST_CLK,
  input  wire B_BIST_EN,
  input  wire B_BIST_MEN,
  input  wire B_BIST_WEN,
  input  wire B_BIST_REN,
  input  wire [8:0] B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM,
  output wire [31:0] A_DOUT,
  output wire [31:0] B_DOUT
);

  import sfc_bank_fault_pkg::*;

  wire [31:0] a_data;
  wire [31:0] b_data;
  int channel = -1;
  int lane = -1;
  logic [31:0] mask_a = '0;
  logic [31:0] mask_b = '0;
  logic level = 1'b0;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(9)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_DLY(A_DLY),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DIN(B_DIN),
    .B_DLY(B_DLY),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM),
    .A_DOUT(a_data),
    .B_DOUT(b_data)
  );

  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] inside {["0":"9"]})
        return int'(path[i + key.len()] - "0");
    return -1;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    channel = digit_after(path, "u_channel");
    lane = digit_after(path, "g_lane[");
    if (channel < 0 || channel >= CHANNELS || lane < 0 || lane >= LANES) begin
      $display("bank fault hook at %s names no channel and lane", path);
      lost_hooks++;
      channel = -1;
      lane = -1;
    end else begin
      hooks[channel][lane]++;
    end
  end

  initial forever begin
    @(changed);
    if (channel >= 0) begin
      mask_a = stuck_a[channel][lane];
      mask_b = stuck_b[channel][lane];
      level = stuck_high[channel][lane];
    end
  end

  assign A_DOUT = a_data & ~mask_a | {32{level}} & mask_a;
  assign B_DOUT = b_data & ~mask_b | {32{level}} & mask_b;

endmodule
