module sfc_regs #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  req,
  input  logic                  req_write,
  input  logic [15:2]           req_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]           req_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]            req_wstrb,
  output logic                  ack,
  output logic [1:0]            ack_resp,
  output logic [31:0]           ack_rdata,

  input  logic                  strobe,
  input  logic                  early_strobe,
  input  logic                  drained,

  output logic [3:0]            cfg_enable,
  output logic [3:0]            cfg_freeze,
  output logic [3:0][3:0]       cfg_mu,
  output logic [3:0][3:0]       cfg_drop,
  output logic                  cfg_pending,
  output logic [3:0]            channel_active,

  output logic [3:0]            tbl_req,
  output logic [3:0]            table_busy,
  output logic                  table_open_access,
  input  logic [3:0]            tbl_ack,
  input  logic [3:0][31:0]      tbl_rdata,

  input  logic                  march_busy,
  input  logic                  march_done,
  input  logic                  march_fail,
  input  logic [3:0]            march_channel_done,
  input  logic [3:0][LANES-1:0] march_channel_fail,
  output logic                  march_start
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;
  localparam logic [31:0] BLOCK_ID = 32'h5346_4331;
  localparam logic [31:0] BLOCK_PARAM = {16'd0, 8'd17, 4'd4, 1'b0, 3'(LANES)};

  logic [3:0]       set_enable;
  logic [3:0]       set_freeze;
  logic [3:0][3:0]  set_mu;
  logic [3:0][3:0]  set_drop;
  logic [3:0]       dirty;
  logic [3:0]       seen_enable;
  logic [3:0][5:0]  tail;
  logic             error;

  logic             table_wait;
  logic [1:0]       table_channel;

  logic             request;
  logic             in_table;
  logic             channel_reg;
  logic [1:0]       channel;
  logic             lane_ok;
  logic [3:0]       table_open;
  logic             access_start;
  logic             start_request;
  logic             start_allowed;
  logic [1:0]       resp;
  logic [31:0]      rdata;
  logic [3:0]       cfg_write;
  logic [3:0]       apply;
  logic [3:0]       enable_next;
  logic [3:0][31:0] cfg_word;
  logic [3:0][31:0] state_word;
  logic [3:0]       channel_pass;

  // An open table access holds the top's clock gate open until its channel answers
  // (sfc_clock_reset), also once the AXI reset has withdrawn its request, so that it ends in its
  // channel as an undisturbed one does. Its answer then meets a low req and is cleared by
  // ack && !req. After its reset the slave needs a new address handshake, which takes longer than
  // the rest of the access, so no other request is waiting when the access ends.
  assign table_open_access = table_wait;

  // address decode
  assign request = req && !ack && !table_wait;
  assign in_table = req_addr[15];
  assign channel_reg = req_addr[15:6] == 10'd4 && !req_addr[3];
  assign channel = in_table ? req_addr[14:13] : req_addr[5:4];
  assign lane_ok = 32'(req_addr[12:11]) < LANES;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign table_open[c] = (!cfg_enable[c] || cfg_freeze[c]) && drained && !march_busy;
    assign table_busy[c] = table_wait && table_channel == c;
    assign cfg_write[c] = request && req_write && channel_reg && !req_addr[2] && channel == c;
    assign apply[c] = !table_busy[c] && !march_busy && (strobe || drained);
    assign enable_next[c] = apply[c] ? set_enable[c] : cfg_enable[c];
    assign channel_active[c] = tail[c] != 6'd32;
    assign channel_pass[c] = march_channel_done[c] && !(|march_channel_fail[c]);

    always_comb begin
      cfg_word[c] = '0;
      cfg_word[c][0] = set_enable[c];
      cfg_word[c][1] = set_freeze[c];
      cfg_word[c][7:4] = set_mu[c];
      cfg_word[c][11:8] = set_drop[c];
      state_word[c] = '0;
      state_word[c][0] = cfg_enable[c];
      state_word[c][1] = cfg_freeze[c];
      state_word[c][2] = drained;
      state_word[c][3] = table_open[c];
      state_word[c][7:4] = cfg_mu[c];
      state_word[c][11:8] = cfg_drop[c];
      state_word[c][16] = march_channel_done[c];
      state_word[c][17 +: LANES] = march_channel_fail[c];
    end
  end

  assign start_request = request && req_write && !in_table && req_addr[14:2] == 13'd3 && req_wstrb[0] && req_wdata[0];
  assign start_allowed = !(|cfg_enable) && drained && !(|table_busy) && !march_busy;
  assign march_start = start_request && start_allowed;
  assign access_start = request && in_table && lane_ok && table_open[channel] && (!req_write || &req_wstrb);

  // response
  always_comb begin
    resp = OKAY;
    rdata = '0;
    if (in_table) begin
      if (!lane_ok) begin
        resp = DECERR;
      end else begin
        resp = SLVERR;
      end
    end else if (channel_reg) begin
      rdata = req_addr[2] ? state_word[channel] : cfg_word[channel];
    end else begin
      case (req_addr[14:2])
        13'd0: rdata = BLOCK_ID;
        13'd1: rdata = BLOCK_PARAM;
        13'd2: rdata = {24'd0, channel_pass, 1'b0, march_fail, march_done, march_busy};
        13'd3: resp = start_request && !start_allowed ? SLVERR : OKAY;
        13'd4: rdata = {31'd0, error};
        default: resp = DECERR;
      endcase
    end
  end

  // handshake and table access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      table_wait <= 1'b0;
      tbl_req <= '0;
    end else begin
      tbl_req <= '0;
      if (ack && !req) begin
        ack <= 1'b0;
      end
      if (request && !access_start) begin
        ack <= 1'b1;
      end
      if (access_start) begin
        table_wait <= 1'b1;
        tbl_req[channel] <= 1'b1;
      end
      if (table_wait && tbl_ack[table_channel]) begin
        table_wait <= 1'b0;
        ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request && !access_start) begin
      ack_resp <= resp;
      ack_rdata <= rdata;
    end
    if (access_start) begin
      table_channel <= channel;
    end
    if (table_wait && tbl_ack[table_channel]) begin
      ack_resp <= OKAY;
      ack_rdata <= tbl_rdata[table_channel];
    end
  end

  // configuration, written and in effect
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_enable <= '0;
      set_freeze <= '0;
      set_mu <= '0;
      set_drop <= '0;
      dirty <= '0;
      cfg_enable <= '0;
      cfg_freeze <= '0;
      cfg_mu <= '0;
      cfg_drop <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (cfg_write[c] && req_wstrb[0]) begin
          set_enable[c] <= req_wdata[0];
          set_freeze[c] <= req_wdata[1];
          set_mu[c] <= req_wdata[7:4];
        end
        if (cfg_write[c] && req_wstrb[1]) begin
          set_drop[c] <= req_wdata[11:8];
        end
        if (cfg_write[c]) begin
          dirty[c] <= 1'b1;
        end else if (apply[c]) begin
          dirty[c] <= 1'b0;
        end
        if (apply[c]) begin
          cfg_enable[c] <= set_enable[c];
          cfg_freeze[c] <= set_freeze[c];
          cfg_mu[c] <= set_mu[c];
          cfg_drop[c] <= set_drop[c];
        end
      end
    end
  end

  assign cfg_pending = |dirty;

  // cycles since the channel last took a sample, which keep its gate open for the pending updates
  // the first disabled sample also restarts the count, so the channel reads its new configuration with slot 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_enable <= '0;
      tail <= {4{6'd32}};
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (strobe) begin
          seen_enable[c] <= enable_next[c];
        end
        if (strobe && (enable_next[c] || seen_enable[c])) begin
          tail[c] <= 6'd2;
        end else if (tail[c] != 6'd32) begin
          tail[c] <= tail[c] + 6'd1;
        end
      end
    end
  end

  // early strobe flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (early_strobe) begin
      error <= 1'b1;
    end else if (request && req_write && !in_table && req_addr[14:2] == 13'd4 && req_wstrb[0] && req_wdata[0]) begin
      error <= 1'b0;
    end
  end

endmodule
