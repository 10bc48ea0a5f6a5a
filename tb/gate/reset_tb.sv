`timescale 1ns/10ps

module reset_tb;

  parameter real PERIOD = 8.695;
  parameter int RESET_CYCLES = 10;
  parameter int SETTLE_CYCLES = 16;
  parameter int CHECK_CYCLES = 32;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  int   failures = 0;

  always #(PERIOD / 2) clk = ~clk;
  always @(posedge clk) aclk <= ~aclk;

  // Valid strobes, AXI valid and ready, and the march status are checked. Payload that is read
  // only with its valid is not reset, so corr_sample, s_axi_rdata, s_axi_bresp, s_axi_rresp and
  // tbl_rdata are left out, as is scan_out, which is the tail of a chain in function.
`ifdef TOP_RAMUS
  localparam int CHECKED = 11;
  wire [3:0] corr_valid;
  wire       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire       mbist_done, mbist_fail;
  wire [CHECKED-1:0] checked = {mbist_fail, mbist_done, s_axi_rvalid, s_axi_arready,
                                s_axi_bvalid, s_axi_wready, s_axi_awready, corr_valid};
  string names [CHECKED] = '{"corr_valid[0]", "corr_valid[1]", "corr_valid[2]", "corr_valid[3]",
                             "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                             "s_axi_rvalid", "mbist_done", "mbist_fail"};

  ramus_sfc dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .evt_valid     ('0),
    .evt_polarity  ('0),
    .evt_phase     ('0),
    .adc_strobe    (1'b0),
    .adc_sample    ('0),
    .corr_valid    (corr_valid),
    .corr_sample   (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .mbist_mode    (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );
`else
  localparam int CHECKED = 7;
  wire       corr_valid, tbl_ack, bist_done;
  wire [3:0] bist_fail;
  wire [CHECKED-1:0] checked = {bist_done, tbl_ack, corr_valid, bist_fail};
  string names [CHECKED] = '{"bist_fail[0]", "bist_fail[1]", "bist_fail[2]", "bist_fail[3]",
                             "corr_valid", "tbl_ack", "bist_done"};

  sfc_channel dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (),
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
    .corr_valid   (corr_valid),
    .corr_sample  (),
    .tbl_req      (1'b0),
    .tbl_we       (1'b0),
    .tbl_lane     ('0),
    .tbl_addr     ('0),
    .tbl_wdata    ('0),
    .tbl_ack      (tbl_ack),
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
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );
`endif

  logic [CHECKED-1:0] bad = '0;
  int                 first [CHECKED];

  // both resets asserted from time 0 with every flop unknown, released in the low phase of clk
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (2) @(posedge aclk);
    @(negedge clk) aresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHECKED; i++) begin
        if (checked[i] !== 1'b0 && checked[i] !== 1'b1 && !bad[i]) begin
          bad[i] = 1'b1;
          first[i] = cycle;
        end
      end
    end

    for (int i = 0; i < CHECKED; i++) begin
      if (bad[i]) begin
        $display("FAIL %s unknown in check cycle %0d", names[i], first[i]);
        failures++;
      end else begin
        $display("PASS %s", names[i]);
      end
    end
    $display("BENCH END %0d of %0d outputs known", CHECKED - failures, CHECKED);
    $finish;
  end

endmodule
