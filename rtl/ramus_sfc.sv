module ramus_sfc (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  input  logic [31:0]  evt_valid,
  input  logic [31:0]  evt_polarity,
  input  logic [191:0] evt_phase,
  input  logic         adc_strobe,
  input  logic [39:0]  adc_sample,
  output logic [3:0]   corr_valid,
  output logic [47:0]  corr_sample,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         test_mode,
  input  logic         scan_en,
  // scan_in reaches the chains when the top segments are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,
  input  logic         mbist_mode,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // must equal the default of sfc_channel
  localparam int LANES = 4;

  logic                  top_clk;
  logic [3:0]            channel_clk;
  logic                  core_rst_n;
  logic                  core_notice_n;
  logic                  axi_rst_n;
  logic                  top_enable;
  logic [3:0]            channel_enable;

  logic                  strobe;
  logic                  early_strobe;
  logic [39:0]           sample;
  logic                  drained;

  logic                  event_seen;
  logic                  bc_valid;
  logic [2:0]            bc_slot;
  logic [3:0]            bc_active;
  logic [23:0]           bc_age;
  logic [23:0]           bc_phase;
  logic [3:0]            bc_polarity;
  logic [3:0]            bc_any;

  logic                  req;
  logic                  req_write;
  logic [15:2]           req_addr;
  logic [31:0]           req_wdata;
  logic [3:0]            req_wstrb;
  logic                  ack;
  logic [1:0]            ack_resp;
  logic [31:0]           ack_rdata;

  logic [3:0]            cfg_enable;
  logic [3:0]            cfg_freeze;
  logic [3:0][3:0]       cfg_mu;
  logic [3:0][3:0]       cfg_drop;
  logic                  cfg_pending;
  logic [3:0]            channel_active;
  logic [3:0]            tbl_req;
  logic [3:0]            table_busy;
  logic                  table_open_access;
  logic [3:0]            tbl_ack;
  logic [3:0][31:0]      tbl_rdata;

  logic                  march_start;
  logic                  march_busy;
  logic                  boot_pending;
  logic                  bist_en;
  logic                  bist_men;
  logic                  bist_we;
  logic                  bist_re;
  logic [8:0]            bist_addr;
  logic                  bist_invert;
  logic                  bist_checker;
  logic                  bist_clear;
  logic                  bist_end;
  logic [3:0]            last_done;
  logic [3:0][LANES-1:0] last_fail;
  logic [3:0]            bist_done;
  logic [3:0][LANES-1:0] bist_fail;

  logic [3:0]            ch_bc_valid;
  logic [3:0][2:0]       ch_bc_slot;
  logic [3:0][3:0]       ch_bc_active;
  logic [3:0][23:0]      ch_bc_age;
  logic [3:0][23:0]      ch_bc_phase;
  logic [3:0][3:0]       ch_bc_polarity;
  logic [3:0][3:0]       ch_bc_any;
  logic [3:0][9:0]       ch_smp_sample;
  logic [3:0]            ch_cfg_enable;
  logic [3:0]            ch_cfg_freeze;
  logic [3:0][3:0]       ch_cfg_mu;
  logic [3:0][3:0]       ch_cfg_drop;
  logic [3:0]            ch_tbl_req;
  logic [3:0]            ch_tbl_we;
  logic [3:0][1:0]       ch_tbl_lane;
  logic [3:0][8:0]       ch_tbl_addr;
  logic [3:0][31:0]      ch_tbl_wdata;
  logic [3:0]            ch_bist_active;
  logic [3:0]            ch_bist_en;
  logic [3:0]            ch_bist_men;
  logic [3:0]            ch_bist_we;
  logic [3:0]            ch_bist_re;
  logic [3:0][8:0]       ch_bist_addr;
  logic [3:0]            ch_bist_invert;
  logic [3:0]            ch_bist_checker;
  logic [3:0]            ch_bist_clear;
  logic [3:0]            ch_bist_end;
  logic [3:0]            ch_corr_valid;
  logic [3:0][11:0]      ch_corr_sample;
  logic [3:0]            ch_tbl_ack;
  logic [3:0][31:0]      ch_tbl_rdata;
  logic [3:0]            ch_bist_done;
  logic [3:0][LANES-1:0] ch_bist_fail;

  // root clock gates and resets
  assign top_enable = event_seen || strobe || early_strobe || bc_valid || req != ack || !drained
                      || march_busy || boot_pending || cfg_pending;
  assign channel_enable = channel_active | table_busy | {4{march_busy}};

  sfc_clock_reset u_clock_reset (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .test_mode      (test_mode),
    .top_enable     (top_enable),
    .table_access   (table_open_access),
    .channel_enable (channel_enable),
    .top_clk        (top_clk),
    .channel_clk    (channel_clk),
    .core_rst_n     (core_rst_n),
    .core_notice_n  (core_notice_n),
    .axi_rst_n      (axi_rst_n)
  );

  sfc_sample_in u_sample_in (
    .clk          (clk),
    .top_clk      (top_clk),
    .rst_n        (core_rst_n),
    .adc_strobe   (adc_strobe),
    .adc_sample   (adc_sample),
    .strobe       (strobe),
    .early_strobe (early_strobe),
    .sample       (sample),
    .drained      (drained)
  );

  sfc_tracker u_tracker (
    .clk          (clk),
    .top_clk      (top_clk),
    .rst_n        (core_rst_n),
    .evt_valid    (evt_valid),
    .evt_polarity (evt_polarity),
    .evt_phase    (evt_phase),
    .strobe       (strobe),
    .event_seen   (event_seen),
    .bc_valid     (bc_valid),
    .bc_slot      (bc_slot),
    .bc_active    (bc_active),
    .bc_age       (bc_age),
    .bc_phase     (bc_phase),
    .bc_polarity  (bc_polarity),
    .bc_any       (bc_any)
  );

  sfc_axi_slave u_axi_slave (
    .aclk          (aclk),
    .rst_n         (axi_rst_n),
    .core_rst_n    (core_rst_n),
    .core_notice_n (core_notice_n),
    .s_axi_awaddr  (s_axi_awaddr[15:2]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr[15:2]),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_resp      (ack_resp),
    .ack_rdata     (ack_rdata)
  );

  sfc_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                (top_clk),
    .rst_n              (core_rst_n),
    .req                (req),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata[11:0]),
    .req_wstrb          (req_wstrb),
    .ack                (ack),
    .ack_resp           (ack_resp),
    .ack_rdata          (ack_rdata),
    .strobe             (strobe),
    .early_strobe       (early_strobe),
    .drained            (drained),
    .cfg_enable         (cfg_enable),
    .cfg_freeze         (cfg_freeze),
    .cfg_mu             (cfg_mu),
    .cfg_drop           (cfg_drop),
    .cfg_pending        (cfg_pending),
    .channel_active     (channel_active),
    .tbl_req            (tbl_req),
    .table_busy         (table_busy),
    .table_open_access  (table_open_access),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata),
    .march_busy         (march_busy),
    .march_done         (mbist_done),
    .march_fail         (mbist_fail),
    .march_channel_done (last_done),
    .march_channel_fail (last_fail),
    .march_start        (march_start)
  );

  sfc_mbist #(
    .LANES (LANES)
  ) u_mbist (
    .clk          (top_clk),
    .rst_n        (core_rst_n),
    .mbist_mode   (mbist_mode),
    .start        (march_start),
    .channel_done (bist_done),
    .channel_fail (bist_fail),
    .busy         (march_busy),
    .boot_pending (boot_pending),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_end     (bist_end),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .last_done    (last_done),
    .last_fail    (last_fail)
  );

  // distribution and output registers
  for (genvar c = 0; c < 4; c++) begin : g_channel
    sfc_distribution #(
      .LANES (LANES)
    ) u_distribution (
      .clk             (top_clk),
      .rst_n           (core_rst_n),
      .bc_valid        (bc_valid),
      .bc_slot         (bc_slot),
      .bc_active       (bc_active),
      .bc_age          (bc_age),
      .bc_phase        (bc_phase),
      .bc_polarity     (bc_polarity),
      .bc_any          (bc_any),
      .sample          (sample[10*c +: 10]),
      .cfg_enable      (cfg_enable[c]),
      .cfg_freeze      (cfg_freeze[c]),
      .cfg_mu          (cfg_mu[c]),
      .cfg_drop        (cfg_drop[c]),
      .tbl_req         (tbl_req[c]),
      // the slave holds address and data until the table access ends
      .tbl_we          (req_write),
      .tbl_lane        (req_addr[12:11]),
      .tbl_addr        (req_addr[10:2]),
      .tbl_wdata       (req_wdata),
      .bist_active     (march_busy),
      .bist_en         (bist_en),
      .bist_men        (bist_men),
      .bist_we         (bist_we),
      .bist_re         (bist_re),
      .bist_addr       (bist_addr),
      .bist_invert     (bist_invert),
      .bist_checker    (bist_checker),
      .bist_clear      (bist_clear),
      .bist_end        (bist_end),
      .ch_bc_valid     (ch_bc_valid[c]),
      .ch_bc_slot      (ch_bc_slot[c]),
      .ch_bc_active    (ch_bc_active[c]),
      .ch_bc_age       (ch_bc_age[c]),
      .ch_bc_phase     (ch_bc_phase[c]),
      .ch_bc_polarity  (ch_bc_polarity[c]),
      .ch_bc_any       (ch_bc_any[c]),
      .ch_smp_sample   (ch_smp_sample[c]),
      .ch_cfg_enable   (ch_cfg_enable[c]),
      .ch_cfg_freeze   (ch_cfg_freeze[c]),
      .ch_cfg_mu       (ch_cfg_mu[c]),
      .ch_cfg_drop     (ch_cfg_drop[c]),
      .ch_tbl_req      (ch_tbl_req[c]),
      .ch_tbl_we       (ch_tbl_we[c]),
      .ch_tbl_lane     (ch_tbl_lane[c]),
      .ch_tbl_addr     (ch_tbl_addr[c]),
      .ch_tbl_wdata    (ch_tbl_wdata[c]),
      .ch_bist_active  (ch_bist_active[c]),
      .ch_bist_en      (ch_bist_en[c]),
      .ch_bist_men     (ch_bist_men[c]),
      .ch_bist_we      (ch_bist_we[c]),
      .ch_bist_re      (ch_bist_re[c]),
      .ch_bist_addr    (ch_bist_addr[c]),
      .ch_bist_invert  (ch_bist_invert[c]),
      .ch_bist_checker (ch_bist_checker[c]),
      .ch_bist_clear   (ch_bist_clear[c]),
      .ch_bist_end     (ch_bist_end[c]),
      .ch_corr_valid   (ch_corr_valid[c]),
      .ch_corr_sample  (ch_corr_sample[c]),
      .ch_tbl_ack      (ch_tbl_ack[c]),
      .ch_tbl_rdata    (ch_tbl_rdata[c]),
      .ch_bist_done    (ch_bist_done[c]),
      .ch_bist_fail    (ch_bist_fail[c]),
      .corr_valid      (corr_valid[c]),
      .corr_sample     (corr_sample[12*c +: 12]),
      .tbl_ack         (tbl_ack[c]),
      .tbl_rdata       (tbl_rdata[c]),
      .bist_done       (bist_done[c]),
      .bist_fail       (bist_fail[c])
    );
  end

  // channel instances keep fixed names for the floorplan
  sfc_channel u_channel0 (
    .clk          (channel_clk[0]),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (4'b0),
    .scan_out     (scan_out[3:0]),
    .bc_valid     (ch_bc_valid[0]),
    .bc_slot      (ch_bc_slot[0]),
    .bc_active    (ch_bc_active[0]),
    .bc_age       (ch_bc_age[0]),
    .bc_phase     (ch_bc_phase[0]),
    .bc_polarity  (ch_bc_polarity[0]),
    .bc_any       (ch_bc_any[0]),
    .smp_sample   (ch_smp_sample[0]),
    .cfg_enable   (ch_cfg_enable[0]),
    .cfg_freeze   (ch_cfg_freeze[0]),
    .cfg_mu       (ch_cfg_mu[0]),
    .cfg_drop     (ch_cfg_drop[0]),
    .corr_valid   (ch_corr_valid[0]),
    .corr_sample  (ch_corr_sample[0]),
    .tbl_req      (ch_tbl_req[0]),
    .tbl_we       (ch_tbl_we[0]),
    .tbl_lane     (ch_tbl_lane[0]),
    .tbl_addr     (ch_tbl_addr[0]),
    .tbl_wdata    (ch_tbl_wdata[0]),
    .tbl_ack      (ch_tbl_ack[0]),
    .tbl_rdata    (ch_tbl_rdata[0]),
    .bist_active  (ch_bist_active[0]),
    .bist_en      (ch_bist_en[0]),
    .bist_men     (ch_bist_men[0]),
    .bist_we      (ch_bist_we[0]),
    .bist_re      (ch_bist_re[0]),
    .bist_addr    (ch_bist_addr[0]),
    .bist_invert  (ch_bist_invert[0]),
    .bist_checker (ch_bist_checker[0]),
    .bist_clear   (ch_bist_clear[0]),
    .bist_end     (ch_bist_end[0]),
    .bist_done    (ch_bist_done[0]),
    .bist_fail    (ch_bist_fail[0])
  );

  sfc_channel u_channel1 (
    .clk          (channel_clk[1]),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (4'b0),
    .scan_out     (scan_out[7:4]),
    .bc_valid     (ch_bc_valid[1]),
    .bc_slot      (ch_bc_slot[1]),
    .bc_active    (ch_bc_active[1]),
    .bc_age       (ch_bc_age[1]),
    .bc_phase     (ch_bc_phase[1]),
    .bc_polarity  (ch_bc_polarity[1]),
    .bc_any       (ch_bc_any[1]),
    .smp_sample   (ch_smp_sample[1]),
    .cfg_enable   (ch_cfg_enable[1]),
    .cfg_freeze   (ch_cfg_freeze[1]),
    .cfg_mu       (ch_cfg_mu[1]),
    .cfg_drop     (ch_cfg_drop[1]),
    .corr_valid   (ch_corr_valid[1]),
    .corr_sample  (ch_corr_sample[1]),
    .tbl_req      (ch_tbl_req[1]),
    .tbl_we       (ch_tbl_we[1]),
    .tbl_lane     (ch_tbl_lane[1]),
    .tbl_addr     (ch_tbl_addr[1]),
    .tbl_wdata    (ch_tbl_wdata[1]),
    .tbl_ack      (ch_tbl_ack[1]),
    .tbl_rdata    (ch_tbl_rdata[1]),
    .bist_active  (ch_bist_active[1]),
    .bist_en      (ch_bist_en[1]),
    .bist_men     (ch_bist_men[1]),
    .bist_we      (ch_bist_we[1]),
    .bist_re      (ch_bist_re[1]),
    .bist_addr    (ch_bist_addr[1]),
    .bist_invert  (ch_bist_invert[1]),
    .bist_checker (ch_bist_checker[1]),
    .bist_clear   (ch_bist_clear[1]),
    .bist_end     (ch_bist_end[1]),
    .bist_done    (ch_bist_done[1]),
    .bist_fail    (ch_bist_fail[1])
  );

  sfc_channel u_channel2 (
    .clk          (channel_clk[2]),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (4'b0),
    .scan_out     (scan_out[11:8]),
    .bc_valid     (ch_bc_valid[2]),
    .bc_slot      (ch_bc_slot[2]),
    .bc_active    (ch_bc_active[2]),
    .bc_age       (ch_bc_age[2]),
    .bc_phase     (ch_bc_phase[2]),
    .bc_polarity  (ch_bc_polarity[2]),
    .bc_any       (ch_bc_any[2]),
    .smp_sample   (ch_smp_sample[2]),
    .cfg_enable   (ch_cfg_enable[2]),
    .cfg_freeze   (ch_cfg_freeze[2]),
    .cfg_mu       (ch_cfg_mu[2]),
    .cfg_drop     (ch_cfg_drop[2]),
    .corr_valid   (ch_corr_valid[2]),
    .corr_sample  (ch_corr_sample[2]),
    .tbl_req      (ch_tbl_req[2]),
    .tbl_we       (ch_tbl_we[2]),
    .tbl_lane     (ch_tbl_lane[2]),
    .tbl_addr     (ch_tbl_addr[2]),
    .tbl_wdata    (ch_tbl_wdata[2]),
    .tbl_ack      (ch_tbl_ack[2]),
    .tbl_rdata    (ch_tbl_rdata[2]),
    .bist_active  (ch_bist_active[2]),
    .bist_en      (ch_bist_en[2]),
    .bist_men     (ch_bist_men[2]),
    .bist_we      (ch_bist_we[2]),
    .bist_re      (ch_bist_re[2]),
    .bist_addr    (ch_bist_addr[2]),
    .bist_invert  (ch_bist_invert[2]),
    .bist_checker (ch_bist_checker[2]),
    .bist_clear   (ch_bist_clear[2]),
    .bist_end     (ch_bist_end[2]),
    .bist_done    (ch_bist_done[2]),
    .bist_fail    (ch_bist_fail[2])
  );

  sfc_channel u_channel3 (
    .clk          (channel_clk[3]),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (4'b0),
    .scan_out     (scan_out[15:12]),
    .bc_valid     (ch_bc_valid[3]),
    .bc_slot      (ch_bc_slot[3]),
    .bc_active    (ch_bc_active[3]),
    .bc_age       (ch_bc_age[3]),
    .bc_phase     (ch_bc_phase[3]),
    .bc_polarity  (ch_bc_polarity[3]),
    .bc_any       (ch_bc_any[3]),
    .smp_sample   (ch_smp_sample[3]),
    .cfg_enable   (ch_cfg_enable[3]),
    .cfg_freeze   (ch_cfg_freeze[3]),
    .cfg_mu       (ch_cfg_mu[3]),
    .cfg_drop     (ch_cfg_drop[3]),
    .corr_valid   (ch_corr_valid[3]),
    .corr_sample  (ch_corr_sample[3]),
    .tbl_req      (ch_tbl_req[3]),
    .tbl_we       (ch_tbl_we[3]),
    .tbl_lane     (ch_tbl_lane[3]),
    .tbl_addr     (ch_tbl_addr[3]),
    .tbl_wdata    (ch_tbl_wdata[3]),
    .tbl_ack      (ch_tbl_ack[3]),
    .tbl_rdata    (ch_tbl_rdata[3]),
    .bist_active  (ch_bist_active[3]),
    .bist_en      (ch_bist_en[3]),
    .bist_men     (ch_bist_men[3]),
    .bist_we      (ch_bist_we[3]),
    .bist_re      (ch_bist_re[3]),
    .bist_addr    (ch_bist_addr[3]),
    .bist_invert  (ch_bist_invert[3]),
    .bist_checker (ch_bist_checker[3]),
    .bist_clear   (ch_bist_clear[3]),
    .bist_end     (ch_bist_end[3]),
    .bist_done    (ch_bist_done[3]),
    .bist_fail    (ch_bist_fail[3])
  );
endmodule
