module sfc_channel_ctrl #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic                         sample_start,
  input  logic [LANES-1:0]             lane_any,
  input  logic                         update_start,
  output logic [LANES-1:0]             lane_clk,
  output logic                         update_clk,

  input  logic                         tbl_req,
  input  logic                         tbl_we,
  input  logic [1:0]                   tbl_lane,
  input  logic [8:0]                   tbl_addr,
  input  logic [31:0]                  tbl_wdata,
  output logic                         tbl_ack,
  output logic [31:0]                  tbl_rdata,

  output logic [LANES-1:0]             table_select,
  output logic                         table_write,
  output logic [8:0]                   table_addr,
  output logic [31:0]                  table_wdata,

  input  logic                         bist_active,
  input  logic                         bist_en,
  input  logic                         bist_men,
  input  logic                         bist_we,
  input  logic                         bist_re,
  input  logic [8:0]                   bist_addr,
  input  logic                         bist_invert,
  input  logic                         bist_checker,
  input  logic                         bist_clear,
  input  logic                         bist_end,
  output logic                         bist_done,
  output logic [LANES-1:0]             bist_fail,

  output logic                         march_active,
  output logic                         march_en,
  output logic                         march_men,
  output logic                         march_we,
  output logic                         march_re,
  output logic [8:0]                   march_addr,
  output logic [31:0]                  march_wdata,

  input  logic [LANES-1:0][31:0]       port_a_rdata,
  input  logic [LANES-1:0][31:0]       port_b_rdata
);

  function automatic logic [31:0] background(input logic odd, input logic checkerboard, input logic invert);
    logic [31:0] word;
    word = checkerboard ? (odd ? 32'haaaaaaaa : 32'h55555555) : 32'h0;
    return word ^ {32{invert}};
  endfunction

  logic                table_valid;
  logic [1:0]          table_lane;
  logic                access_valid;
  logic [1:0]          access_lane;
  logic                access_read;
  logic [LANES-1:0]    access_select;

  logic [LANES-1:0]    any_current;
  logic [LANES-1:0]    any_previous;
  logic [LANES-1:0]    any_oldest;
  logic [LANES-1:0]    lane_enable;
  logic [3:0]          update_count;
  logic                update_enable;

  logic                march_clear;
  logic                march_end;
  logic                march_invert;
  logic                march_checker;

  logic                check;
  logic [31:0]         expected;
  logic                end_delayed;
  logic                check_q;
  logic                end_delayed_q;
  logic [31:0]         expected_q;
  logic [LANES-1:0][31:0] rdata_a_q;
  logic [LANES-1:0][31:0] rdata_b_q;
  logic                end_aligned;
  logic [LANES-1:0][3:0] mismatch_a;
  logic [LANES-1:0][3:0] mismatch_b;

  // table access input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= tbl_req;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req) begin
      table_write <= tbl_we;
      table_lane <= tbl_lane;
      table_addr <= tbl_addr;
      table_wdata <= tbl_wdata;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      table_select[l] = table_valid && table_lane == 2'(l);
    end
  end

  // bank access and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      access_valid <= table_valid;
      tbl_ack <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (table_valid) begin
      access_lane <= table_lane;
      access_read <= ~table_write;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      access_select[l] = access_valid && access_lane == 2'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && access_read) begin
      tbl_rdata <= port_a_rdata[access_lane];
    end
  end

  // writers seen by each lane in the last three snapshots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_current <= '0;
      any_previous <= '0;
      any_oldest <= '0;
    end else if (sample_start) begin
      any_current <= lane_any;
      any_previous <= any_current;
      any_oldest <= any_previous;
    end
  end

  // the snapshot term is taken from the input register so that the read
  // edge of slot 0 is clocked
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_enable[l] = (sample_start & lane_any[l]) | any_current[l] | any_previous[l] | any_oldest[l] | table_select[l] | access_select[l] | march_active;
    end
  end

  // residual and deltas of slots 0 to 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
    end else if (update_start) begin
      update_count <= 4'd8;
    end else if (update_count != 4'd0) begin
      update_count <= update_count - 4'd1;
    end
  end

  assign update_enable = update_start | (update_count != 4'd0) | march_active;

  // clock gates
  for (genvar l = 0; l < LANES; l++) begin : g_lane_gate
    sfc_clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (lane_enable[l]),
      .test_enable(test_mode),
      .gated_clk  (lane_clk[l])
    );
  end

  sfc_clock_gate u_update_gate (
    .clk        (clk),
    .enable     (update_enable),
    .test_enable(test_mode),
    .gated_clk  (update_clk)
  );

  // march input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      march_active <= 1'b0;
      march_en <= 1'b0;
      march_men <= 1'b0;
      march_we <= 1'b0;
      march_re <= 1'b0;
      march_clear <= 1'b0;
      march_end <= 1'b0;
    end else begin
      march_active <= bist_active;
      march_en <= bist_en;
      march_men <= bist_men;
      march_we <= bist_we;
      march_re <= bist_re;
      march_clear <= bist_clear;
      march_end <= bist_end;
    end
  end

  always_ff @(posedge clk) begin
    march_addr <= bist_addr;
    march_invert <= bist_invert;
    march_checker <= bist_checker;
  end

  assign march_wdata = background(march_addr[0], march_checker, march_invert);

  // compare both ports with the expected word. The bank outputs are first
  // captured in plain registers, so that the compare starts from a flop and
  // not from the bank's 6.9 ns clock-to-output at the slow corner (placement
  // run of the trial netlist: -0.112 ns on the direct compare).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 1'b0;
      check_q <= 1'b0;
      end_delayed <= 1'b0;
      end_delayed_q <= 1'b0;
      end_aligned <= 1'b0;
      mismatch_a <= '0;
      mismatch_b <= '0;
    end else begin
      check <= march_en & march_men & march_re;
      check_q <= check;
      end_delayed <= march_end;
      end_delayed_q <= end_delayed;
      end_aligned <= end_delayed_q;
      for (int l = 0; l < LANES; l++) begin
        for (int g = 0; g < 4; g++) begin
          mismatch_a[l][g] <= check_q && rdata_a_q[l][8*g +: 8] != expected_q[8*g +: 8];
          mismatch_b[l][g] <= check_q && rdata_b_q[l][8*g +: 8] != expected_q[8*g +: 8];
        end
      end
    end
  end

  // the capture registers load only in a compare cycle
  always_ff @(posedge clk) begin
    expected <= march_wdata;
    if (check) begin
      rdata_a_q <= port_a_rdata;
      rdata_b_q <= port_b_rdata;
      expected_q <= expected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (march_clear) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= bist_done | end_aligned;
      for (int l = 0; l < LANES; l++) begin
        bist_fail[l] <= bist_fail[l] | (|mismatch_a[l]) | (|mismatch_b[l]);
      end
    end
  end

endmodule
