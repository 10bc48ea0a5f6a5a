module sfc_channel #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [3:0]       scan_in,
  output logic [3:0]       scan_out,

  input  logic             bc_valid,
  input  logic [2:0]       bc_slot,
  input  logic [3:0]       bc_active,
  input  logic [23:0]      bc_age,
  input  logic [23:0]      bc_phase,
  input  logic [3:0]       bc_polarity,
  input  logic [3:0]       bc_any,
  input  logic [9:0]       smp_sample,
  input  logic             cfg_enable,
  input  logic             cfg_freeze,
  input  logic [3:0]       cfg_mu,
  input  logic [3:0]       cfg_drop,

  output logic             corr_valid,
  output logic [11:0]      corr_sample,

  input  logic             tbl_req,
  input  logic             tbl_we,
  input  logic [1:0]       tbl_lane,
  input  logic [8:0]       tbl_addr,
  input  logic [31:0]      tbl_wdata,
  output logic             tbl_ack,
  output logic [31:0]      tbl_rdata,

  input  logic             bist_active,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_we,
  input  logic             bist_re,
  input  logic [8:0]       bist_addr,
  input  logic             bist_invert,
  input  logic             bist_checker,
  input  logic             bist_clear,
  input  logic             bist_end,
  output logic             bist_done,
  output logic [LANES-1:0] bist_fail
);

  logic             in_valid;
  logic [2:0]       in_slot;
  logic [3:0]       in_active;
  logic [23:0]      in_age;
  logic [23:0]      in_phase;
  logic [3:0]       in_polarity;
  logic [3:0]       in_any;
  logic             in_start;
  logic             in_last;

  logic             sample_enable;
  logic             sample_freeze;
  logic [3:0]       sample_mu;
  logic [3:0]       sample_drop;
  logic [9:0]       sample_x;
  logic             drop_first;

  logic [LANES-1:0]       read_valid;
  logic [LANES-1:0]       read_update;
  logic [LANES-1:0][8:0]  read_addr;
  logic [LANES-1:0][5:0]  read_phase;
  logic [LANES-1:0]       read_polarity;
  logic [LANES-1:0]       lane_any;

  logic [LANES-1:0]       lane_clk;
  logic                   update_clk;
  logic [LANES-1:0][22:0] lane_term;
  logic [LANES-1:0][5:0]  lane_phase;
  logic [LANES-1:0]       lane_polarity;
  logic [LANES-1:0][20:0] level_delta;
  logic [LANES-1:0][21:0] slope_delta;
  logic [LANES-1:0][31:0] port_a_rdata;
  logic [LANES-1:0][31:0] port_b_rdata;
  logic [LANES-1:0]       write_valid;
  logic [LANES-1:0][8:0]  write_addr;

  logic [LANES-1:0] table_select;
  logic             table_write;
  logic [8:0]       table_addr;
  logic [31:0]      table_wdata;

  logic             march_active;
  logic             march_en;
  logic             march_men;
  logic             march_we;
  logic             march_re;
  logic [8:0]       march_addr;
  logic [31:0]      march_wdata;

  logic             update_start;
  logic [3:0]       update_mu;

  logic             unused_scan;

  logic [LANES-1:0][6:0]      history_valid;
  logic [LANES-1:0][6:0][8:0] history_addr;

  // chains are stitched by the flow
  assign scan_out = '0;
  assign unused_scan = scan_en ^ (^scan_in);

  // broadcast input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_slot <= bc_slot;
    in_active <= bc_active;
    in_age <= bc_age;
    in_phase <= bc_phase;
    in_polarity <= bc_polarity;
    in_any <= bc_any;
  end

  assign in_start = in_valid && in_slot == 3'd0;
  assign in_last = in_valid && in_slot == 3'd7;

  // configuration and sample, held for the sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_enable <= 1'b0;
      sample_freeze <= 1'b0;
    end else if (bc_valid && bc_slot == 3'd0) begin
      sample_enable <= cfg_enable & ~bist_active;
      sample_freeze <= cfg_freeze;
    end
  end

  always_ff @(posedge clk) begin
    if (bc_valid && bc_slot == 3'd0) begin
      sample_mu <= cfg_mu;
      sample_drop <= cfg_drop;
      sample_x <= smp_sample;
    end
  end

  // writer of each lane
  assign drop_first = LANES == 3 && {1'b0, in_slot} < sample_drop;

  for (genvar l = 0; l < LANES; l++) begin : g_select
    logic [1:0] position;

    assign position = 2'(l) + 2'(drop_first);

    if (LANES == 3) begin : g_three
      assign lane_any[l] = in_any[l] | in_any[l+1];
    end else begin : g_four
      assign lane_any[l] = in_any[l];
    end

    assign read_valid[l] = in_valid & sample_enable & in_active[position];
    assign read_update[l] = read_valid[l] & ~sample_freeze;
    assign read_addr[l] = {in_slot, in_age[6*position +: 6]};
    assign read_phase[l] = in_phase[6*position +: 6];
    assign read_polarity[l] = in_polarity[position];
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sfc_lane u_lane (
      .clk            (lane_clk[l]),
      .rst_n          (rst_n),
      .read_valid     (read_valid[l]),
      .read_update    (read_update[l]),
      .read_addr      (read_addr[l]),
      .read_phase     (read_phase[l]),
      .read_polarity  (read_polarity[l]),
      .table_select   (table_select[l]),
      .table_write    (table_write),
      .table_addr     (table_addr),
      .table_wdata    (table_wdata),
      .bist_en        (march_en),
      .bist_men       (march_men),
      .bist_we        (march_we),
      .bist_re        (march_re),
      .bist_addr      (march_addr),
      .bist_wdata     (march_wdata),
      .level_delta    (level_delta[l]),
      .slope_delta    (slope_delta[l]),
      .update_phase   (lane_phase[l]),
      .update_polarity(lane_polarity[l]),
      .term           (lane_term[l]),
      .port_a_rdata   (port_a_rdata[l]),
      .port_b_rdata   (port_b_rdata[l]),
      .write_valid    (write_valid[l]),
      .write_addr     (write_addr[l])
    );
  end

  sfc_replica #(
    .LANES(LANES)
  ) u_replica (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_valid   (in_valid),
    .slot_first   (in_start),
    .slot_last    (in_last),
    .sample_enable(sample_enable),
    .sample_adapt (sample_enable & ~sample_freeze),
    .sample_mu    (sample_mu),
    .sample_x     (sample_x),
    .march_active (march_active),
    .lane_term    (lane_term),
    .corr_valid   (corr_valid),
    .corr_sample  (corr_sample),
    .update_start (update_start),
    .update_mu    (update_mu)
  );

  sfc_lms #(
    .LANES(LANES)
  ) u_lms (
    .clk          (update_clk),
    .start        (update_start),
    .corrected    (corr_sample),
    .mu           (update_mu),
    .lane_phase   (lane_phase),
    .lane_polarity(lane_polarity),
    .level_delta  (level_delta),
    .slope_delta  (slope_delta)
  );

  sfc_channel_ctrl #(
    .LANES(LANES)
  ) u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .sample_start (in_start),
    .lane_any     (lane_any),
    .update_start (update_start),
    .lane_clk     (lane_clk),
    .update_clk   (update_clk),
    .tbl_req      (tbl_req),
    .tbl_we       (tbl_we),
    .tbl_lane     (tbl_lane),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata),
    .table_select (table_select),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .bist_active  (bist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_end     (bist_end),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .march_active (march_active),
    .march_en     (march_en),
    .march_men    (march_men),
    .march_we     (march_we),
    .march_re     (march_re),
    .march_addr   (march_addr),
    .march_wdata  (march_wdata),
    .port_a_rdata (port_a_rdata),
    .port_b_rdata (port_b_rdata)
  );

  // the last seven port A writes of each lane, for the update check below
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        history_valid[l] <= {history_valid[l][5:0], write_valid[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      history_addr[l] <= {history_addr[l][5:0], write_addr[l]};
    end
  end

  // checked once a reset has acted, since the core reset reaches the channel a few edges after
  // power-up
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Two updates of one word are at least 8 cycles apart. The rule is for updates, so a table write
  // (table select on its edge) is not checked: table writes to one word may come on close edges.
  // The history holds every port A write and counts edges of the channel's gated clock. A table
  // write comes only while the table is open, before the strobe of the next adapting sample, whose
  // updates come many more than 7 edges after that strobe; and the gate is open from each adapting
  // sample's strobe until the channel is drained, past that sample's last update. So an update meets
  // only updates within 7 edges, and they lie in one open spell of the gate, where edges are cycles.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 7; i++) begin
        if (checks_armed && rst_n && write_valid[l] && history_valid[l][i]) begin
          assert (table_select[l] || write_addr[l] != history_addr[l][i]);
        end
      end
    end
  end

endmodule
