`timescale 1ns/10ps

module scan_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 16;
  parameter real PERIOD = 40.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             result_file;
  int                result;

  // shift mode, every other input held low
`ifdef TOP_RAMUS
  ramus_sfc dut (
    .clk           (clk),
    .aclk          (clk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .evt_valid     ('0),
    .evt_polarity  ('0),
    .evt_phase     ('0),
    .adc_strobe    (1'b0),
    .adc_sample    ('0),
    .corr_valid    (),
    .corr_sample   (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_mode    (1'b0),
    .mbist_done    (),
    .mbist_fail    ()
  );
`else
  sfc_channel dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bc_valid     (1'b0),
    .bc_slot      ('0),
    .bc_active    ('0),
    .bc_age       ('0),
    .bc_phase     ('0),
    .bc_polarity  ('0),
    .bc_any       ('0),
    .smp_sample   ('0),
    .cfg_enable   (1'b0),
    .cfg_freeze   (1'b0),
    .cfg_mu       ('0),
    .cfg_drop     ('0),
    .corr_valid   (),
    .corr_sample  (),
    .tbl_req      (1'b0),
    .tbl_we       (1'b0),
    .tbl_lane     ('0),
    .tbl_addr     ('0),
    .tbl_wdata    ('0),
    .tbl_ack      (),
    .tbl_rdata    (),
    .bist_active  (1'b0),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_we      (1'b0),
    .bist_re      (1'b0),
    .bist_addr    ('0),
    .bist_invert  (1'b0),
    .bist_checker (1'b0),
    .bist_clear   (1'b0),
    .bist_end     (1'b0),
    .bist_done    (),
    .bist_fail    ()
  );
`endif

  // scan_out is recorded in the low phase, where the next scan_in bit is applied
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("result=%s", result_file)) begin
      $display("BENCH ERROR +pattern and +result are needed");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    result = $fopen(result_file, "w");
    if (result == 0) begin
      $display("BENCH ERROR cannot write %s", result_file);
      $finish;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4);
      $fdisplay(result, "%b", scan_out);
      scan_in = pattern[cycle];
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
    $fclose(result);
    $display("BENCH END after %0d cycles", CYCLES);
    $finish;
  end

endmodule
