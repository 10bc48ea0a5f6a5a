module sfc_clock_reset (
  input  logic       clk,
  input  logic       aclk,
  input  logic       rst_n,
  input  logic       aresetn,
  input  logic       test_mode,
  input  logic       top_enable,
  input  logic       table_access,
  input  logic [3:0] channel_enable,
  output logic       top_clk,
  output logic [3:0] channel_clk,
  output logic       core_rst_n,
  output logic       core_notice_n,
  output logic       axi_rst_n
);

  logic       core_sync;
  logic [1:0] core_delay;
  logic       axi_sync;
  logic [3:0] channel_enable_q;

  // the raw reset is data here, so assertion and release both wait two edges
  sfc_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_sync)
  );

  sfc_sync #(
    .WIDTH (1)
  ) u_axi_sync (
    .clk   (aclk),
    .rst_n (1'b1),
    .d     (aresetn),
    .q     (axi_sync)
  );

  // the core reset acts two edges after the synchronizer, so that the aclk
  // side sees it coming and drops its ready signals before it takes effect
  always_ff @(posedge clk) begin
    core_delay <= {core_delay[0], core_sync};
  end

  assign core_notice_n = test_mode ? rst_n : core_sync & core_delay[1];
  assign core_rst_n = test_mode ? rst_n : core_delay[1];
  assign axi_rst_n = test_mode ? aresetn : axi_sync;

  // channel gate enables, beside the gates. The gates stay open while the core reset is held, so
  // the channels see clock edges through the reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      channel_enable_q <= '1;
    end else begin
      channel_enable_q <= channel_enable;
    end
  end

  // The top gate also opens while a table access is open, which req != ack in top_enable no longer
  // shows once the AXI reset has withdrawn the access's request. The OR is a kit cell beside the
  // gate, as the gate is.
  logic top_gate_enable;

  sg13g2_or2_1 u_table_access_or (
    .A (top_enable),
    .B (table_access),
    .X (top_gate_enable)
  );

  sfc_clock_gate u_top_gate (
    .clk         (clk),
    .enable      (top_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (top_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel_gate
    sfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (channel_enable_q[c]),
      .test_enable (test_mode),
      .gated_clk   (channel_clk[c])
    );
  end

endmodule
