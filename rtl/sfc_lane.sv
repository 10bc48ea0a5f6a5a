module sfc_lane (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               read_valid,
  input  logic               read_update,
  input  logic [8:0]         read_addr,
  input  logic [5:0]         read_phase,
  input  logic               read_polarity,

  input  logic               table_select,
  input  logic               table_write,
  input  logic [8:0]         table_addr,
  input  logic [31:0]        table_wdata,

  input  logic               bist_en,
  input  logic               bist_men,
  input  logic               bist_we,
  input  logic               bist_re,
  input  logic [8:0]         bist_addr,
  input  logic [31:0]        bist_wdata,

  input  logic signed [20:0] level_delta,
  input  logic signed [21:0] slope_delta,
  output logic [5:0]         update_phase,
  output logic               update_polarity,

  output logic signed [22:0] term,
  output logic [31:0]        port_a_rdata,
  output logic [31:0]        port_b_rdata,
  output logic               write_valid,
  output logic [8:0]         write_addr
);

  localparam int HELD = 13;

  function automatic logic [15:0] saturate(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'h7fff;
    end
    if (value < -23'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic        update_we;
  logic [8:0]  update_addr;
  logic [31:0] update_data;

  logic        port_a_men;
  logic        port_a_ren;
  logic [31:0] write_data;

  logic        previous_valid;
  logic [8:0]  previous_addr;
  logic [31:0] previous_data;

  logic        read_valid_q;
  logic        read_update_q;
  logic [8:0]  read_addr_q;
  logic [5:0]  read_phase_q;
  logic        read_polarity_q;
  logic        bypass;

  logic [31:0]     held_word [HELD];
  logic [8:0]      held_addr [HELD];
  logic [HELD-1:0] held_update;
  logic [5:0]      held_phase [HELD-1];
  logic [HELD-2:0] held_polarity;
  logic            held_valid;
  logic [31:0]     forwarded [HELD-1];

  logic signed [15:0] level;
  logic signed [15:0] slope;
  logic signed [22:0] product;
  logic signed [23:0] magnitude;
  logic signed [22:0] signed_term;

  logic signed [22:0] level_sum;
  logic signed [22:0] slope_sum;

  // port a: table access or update write
  always_comb begin
    port_a_men = update_we | table_select;
    port_a_ren = table_select & ~table_write;
    write_valid = update_we | (table_select & table_write);
    write_addr = table_select ? table_addr : update_addr;
    write_data = table_select ? table_wdata : update_data;
  end

  sfc_bank u_bank (
    .clk        (clk),
    .a_men      (port_a_men),
    .a_wen      (write_valid),
    .a_ren      (port_a_ren),
    .a_addr     (write_addr),
    .a_din      (write_data),
    .a_dout     (port_a_rdata),
    .b_men      (read_valid),
    .b_ren      (read_valid),
    .b_addr     (read_addr),
    .b_dout     (port_b_rdata),
    .bist_en    (bist_en),
    .bist_a_men (bist_men),
    .bist_a_wen (bist_we),
    .bist_a_ren (bist_re),
    .bist_a_addr(bist_addr),
    .bist_a_din (bist_wdata),
    .bist_b_men (bist_men),
    .bist_b_ren (bist_re),
    .bist_b_addr(bist_addr)
  );

  // write of the previous edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      previous_addr <= write_addr;
      previous_data <= write_data;
    end
  end

  // lookup in flight to the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_update_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
      read_update_q <= read_update;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= read_addr;
    read_phase_q <= read_phase;
    read_polarity_q <= read_polarity;
  end

  // the bank returns the old word when a write meets the read, so a write on
  // the read edge is taken from the previous-write register instead
  assign bypass = previous_valid & (previous_addr == read_addr_q);

  // held words from capture to update
  always_comb begin
    for (int j = 0; j < HELD - 1; j++) begin
      forwarded[j] = held_word[j];
    end

    // stage 0 is captured unpatched so that the lane term leaves out a write
    // after the read edge. that write is applied on the way to stage 1.
    if (previous_valid && previous_addr == held_addr[0]) begin
      forwarded[0] = previous_data;
    end

    for (int j = 0; j < HELD - 1; j++) begin
      if (write_valid && write_addr == held_addr[j]) begin
        forwarded[j] = write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    held_word[0] <= bypass ? previous_data : port_b_rdata;
    held_addr[0] <= read_addr_q;
    held_phase[0] <= read_phase_q;
    held_polarity[0] <= read_polarity_q;

    for (int j = 1; j < HELD; j++) begin
      held_word[j] <= forwarded[j-1];
      held_addr[j] <= held_addr[j-1];
    end

    for (int j = 1; j < HELD - 1; j++) begin
      held_phase[j] <= held_phase[j-1];
      held_polarity[j] <= held_polarity[j-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_update <= '0;
    end else begin
      held_valid <= read_valid_q;
      held_update <= {held_update[HELD-2:0], read_update_q};
    end
  end

  // lane term
  always_comb begin
    level = $signed(held_word[0][31:16]);
    slope = $signed(held_word[0][15:0]);
    product = $signed({1'b0, held_phase[0]}) * slope;
    magnitude = (24'(level) <<< 6) + 24'(product);
    signed_term = 23'(held_polarity[0] ? -magnitude : magnitude);
  end

  // reset to zero because the replica adds this register while the lane
  // clock is stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term <= '0;
    end else if (held_valid) begin
      term <= signed_term;
    end else begin
      term <= '0;
    end
  end

  // update write
  assign update_phase = held_phase[HELD-2];
  assign update_polarity = held_polarity[HELD-2];

  always_comb begin
    level_sum = 23'($signed(held_word[HELD-1][31:16])) + 23'(level_delta);
    slope_sum = 23'($signed(held_word[HELD-1][15:0])) + 23'(slope_delta);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_we <= 1'b0;
    end else begin
      update_we <= held_update[HELD-1];
    end
  end

  always_ff @(posedge clk) begin
    if (held_update[HELD-1]) begin
      update_addr <= held_addr[HELD-1];
      update_data <= {saturate(level_sum), saturate(slope_sum)};
    end
  end

  // updates are never pending while the table is open; checked once a reset has acted, since
  // the core reset reaches the channels a few edges after power-up
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && table_select) begin
      assert (!(read_update || read_update_q || (|held_update) || update_we));
    end
  end

endmodule
