`timescale 1ns/100fs

module sfc_tb;

  localparam int CHANNELS = 4;
  localparam int LATENCY_LIMIT = 20;
  localparam int LATE_LIMIT = 40;
  localparam int AXI_TIMEOUT = 1000;
  localparam int MARCH_TIMEOUT = 100000;
  localparam int WATCHDOG_CYCLES = 3000000;
  localparam int MAX_ERRORS = 50;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] PARAM_ADDR = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] MBIST_ADDR = 16'h000C;
  localparam logic [31:0] ID_VALUE = 32'h5346_4331;

  // clocks
  real period_ns = 8.695;
  real half_ns;
  real skew_ns;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  bit aclk_edge = 1'b0;

  function automatic real read_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = 8.695;
    return value;
  endfunction

  // an aclk rising edge comes with every other clk rising edge
  initial begin
    period_ns = read_period();
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns);
      aclk_edge = 1'b1;
      aclk = 1'b1;
      clk = 1'b1;
      #(half_ns);
      clk = 1'b0;
      #(half_ns);
      aclk_edge = 1'b0;
      aclk = 1'b0;
      clk = 1'b1;
      #(half_ns);
      clk = 1'b0;
    end
  end

  // device under test
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic [31:0] evt_valid = '0;
  logic [31:0] evt_polarity = '0;
  logic [191:0] evt_phase = '0;
  logic adc_strobe = 1'b0;
  logic [39:0] adc_sample = '0;
  logic [3:0] corr_valid;
  logic [47:0] corr_sample;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic mbist_mode = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  ramus_sfc dut (
    .clk          (clk),
    .aclk         (aclk),
    .rst_n        (rst_n),
    .aresetn      (aresetn),
    .evt_valid    (evt_valid),
    .evt_polarity (evt_polarity),
    .evt_phase    (evt_phase),
    .adc_strobe   (adc_strobe),
    .adc_sample   (adc_sample),
    .corr_valid   (corr_valid),
    .corr_sample  (corr_sample),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_mode   (mbist_mode),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // error reporting
  int errors = 0;
  int unsigned cycle = 0;
  string test_name;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors == MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fatal(string text);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      OKAY: return "OKAY";
      2'd1: return "EXOKAY";
      SLVERR: return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  function automatic logic [15:0] cfg_addr(int channel);
    return 16'h0100 + 16'(channel * 16);
  endfunction

  function automatic logic [15:0] state_addr(int channel);
    return 16'h0104 + 16'(channel * 16);
  endfunction

  function automatic logic [15:0] table_addr(int channel, int lane, int word);
    return 16'h8000 | 16'(channel << 13) | 16'(lane << 11) | 16'(word << 2);
  endfunction

  // cycle k starts at clk edge k
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) fatal("watchdog expired");
  end

  // corrected sample checks
  typedef struct {
    int unsigned strobe_cycle;
    logic [11:0] value;
    int line;
  } expected_t;

  expected_t expected_q [CHANNELS][$];
  bit monitor_on = 1'b0;
  int latency_max = 0;
  bit load_started = 1'b0;
  bit load_ended = 1'b0;
  int unsigned load_start_cycle = 0;
  int unsigned load_end_cycle = 0;
  int interval_sum = 0;
  int interval_count = 0;
  int unsigned last_output_cycle [CHANNELS];
  bit have_last_output [CHANNELS];

  function automatic bit in_load(int unsigned strobe_cycle);
    return load_started && strobe_cycle >= load_start_cycle &&
           (!load_ended || strobe_cycle < load_end_cycle);
  endfunction

  function automatic bit queues_empty();
    for (int c = 0; c < CHANNELS; c++)
      if (expected_q[c].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_corrected();
    for (int c = 0; c < CHANNELS; c++) begin
      logic [11:0] got;
      got = corr_sample[12*c +: 12];
      if (corr_valid[c] === 1'b1) begin
        if (expected_q[c].size() == 0) begin
          fail($sformatf("channel %0d sent %03h with no sample expected", c, got));
        end else begin
          expected_t want;
          int latency;
          want = expected_q[c].pop_front();
          latency = int'(cycle - want.strobe_cycle);
          if (got !== want.value)
            fail($sformatf("channel %0d sent %03h, expected %03h (strobe in cycle %0d, vector line %0d)",
                           c, got, want.value, want.strobe_cycle, want.line));
          if (latency > latency_max) latency_max = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("channel %0d latency %0d cycles exceeds %0d (vector line %0d)",
                           c, latency, LATENCY_LIMIT, want.line));
          if (in_load(want.strobe_cycle)) begin
            if (have_last_output[c]) begin
              interval_sum += int'(cycle - last_output_cycle[c]);
              interval_count++;
            end
            have_last_output[c] = 1'b1;
            last_output_cycle[c] = cycle;
          end
        end
      end else if (corr_valid[c] !== 1'b0) begin
        fail($sformatf("corr_valid[%0d] is unknown", c));
      end
      while (expected_q[c].size() != 0 && cycle - expected_q[c][0].strobe_cycle > LATE_LIMIT) begin
        fail($sformatf("channel %0d never sent %03h (strobe in cycle %0d, vector line %0d)",
                       c, expected_q[c][0].value, expected_q[c][0].strobe_cycle, expected_q[c][0].line));
        void'(expected_q[c].pop_front());
      end
    end
  endfunction

  // mbist pins stay low until the march ends, then hold
  bit march_watch = 1'b0;
  bit march_done_seen = 1'b0;
  bit march_fail_expected = 1'b0;
  bit march_fail_reported = 1'b0;

  // a wrong mbist_fail is reported once for each march
  function automatic void check_march_pins();
    logic want_fail;
    want_fail = march_fail_expected && mbist_done === 1'b1;
    if (mbist_fail !== want_fail && !march_fail_reported) begin
      fail($sformatf("mbist_fail is %b, expected %b", mbist_fail, want_fail));
      march_fail_reported = 1'b1;
    end
    if (march_done_seen && mbist_done !== 1'b1) fail("mbist_done fell after the march ended");
    if (mbist_done === 1'b1) march_done_seen = 1'b1;
  endfunction

  // outputs are sampled in the middle of the cycle, where every zero-delay model has settled
  always @(negedge clk) begin
    if (monitor_on) check_corrected();
    if (march_watch) check_march_pins();
  end

  logic snap_awready;
  logic snap_wready;
  logic snap_arready;
  logic snap_bvalid;
  logic [1:0] snap_bresp;
  logic snap_rvalid;
  logic [1:0] snap_rresp;
  logic [31:0] snap_rdata;
  logic snap_rst_n;
  logic snap_aresetn;

  // reset bookkeeping
  int core_hold = 0;
  int axi_hold = 0;
  bit core_low_1 = 1'b0;
  bit core_low_2 = 1'b0;
  bit core_low_3 = 1'b0;
  bit core_low_4 = 1'b0;
  bit axi_low_1 = 1'b0;
  bit axi_low_2 = 1'b0;
  bit core_effect = 1'b0;
  bit axi_effect = 1'b0;
  bit core_effect_ring [1024];
  int unsigned aclk_parity = 0;
  real edge_ns = 0.0;
  bit check_on = 1'b0;

  // axi master
  typedef enum int {MASTER_IDLE, MASTER_PENDING, MASTER_BUSY, MASTER_DONE, MASTER_ABANDONED} master_state_t;

  master_state_t master_state = MASTER_IDLE;
  bit m_write;
  logic [15:0] m_addr;
  logic [31:0] m_wdata;
  logic [3:0] m_strb;
  bit m_aw_done;
  bit m_w_done;
  bit m_ar_done;
  bit m_accepted;
  int unsigned m_launch_cycle;
  int unsigned m_raise_cycle;
  int unsigned m_accept_cycle;
  int unsigned m_done_cycle;
  logic [1:0] m_resp;
  logic [31:0] m_rdata;

  // a read and a write driven together by run_pair_sweep, outside the master
  bit pair_busy = 1'b0;

  function automatic bit master_active();
    return master_state == MASTER_PENDING || master_state == MASTER_BUSY;
  endfunction

  function automatic void master_sample();
    bit write_open;
    bit read_open;
    write_open = master_state == MASTER_BUSY && m_write && m_accepted;
    read_open = master_state == MASTER_BUSY && !m_write && m_accepted;
    // between aresetn and its effect the slave may still present the response of an abandoned transfer
    if (check_on && !pair_busy && !axi_effect && !axi_low_1 && !axi_low_2) begin
      if (snap_bvalid === 1'b1 && !write_open) fail("s_axi_bvalid high with no write outstanding");
      if (snap_rvalid === 1'b1 && !read_open) fail("s_axi_rvalid high with no read outstanding");
    end
    if (master_state != MASTER_BUSY) return;
    if (m_write) begin
      if (s_axi_bready && snap_bvalid === 1'b1 && write_open) begin
        m_resp = snap_bresp;
        m_done_cycle = cycle;
        master_state = MASTER_DONE;
      end
      if (s_axi_awvalid && snap_awready === 1'b1) m_aw_done = 1'b1;
      if (s_axi_wvalid && snap_wready === 1'b1) m_w_done = 1'b1;
      if (m_aw_done && m_w_done && !m_accepted) begin
        m_accepted = 1'b1;
        m_accept_cycle = cycle;
      end
    end else begin
      if (s_axi_rready && snap_rvalid === 1'b1 && read_open) begin
        m_resp = snap_rresp;
        m_rdata = snap_rdata;
        m_done_cycle = cycle;
        master_state = MASTER_DONE;
      end
      if (s_axi_arvalid && snap_arready === 1'b1) begin
        m_ar_done = 1'b1;
        if (!m_accepted) begin
          m_accepted = 1'b1;
          m_accept_cycle = cycle;
        end
      end
    end
  endfunction

  function automatic void master_release();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  function automatic void master_drive();
    case (master_state)
      MASTER_PENDING: begin
        if (m_write) begin
          s_axi_awaddr = m_addr;
          s_axi_wdata = m_wdata;
          s_axi_wstrb = m_strb;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          s_axi_bready = 1'b1;
        end else begin
          s_axi_araddr = m_addr;
          s_axi_arvalid = 1'b1;
          s_axi_rready = 1'b1;
        end
        m_raise_cycle = cycle;
        master_state = MASTER_BUSY;
      end
      MASTER_BUSY: begin
        s_axi_awvalid = m_write && !m_aw_done;
        s_axi_wvalid = m_write && !m_w_done;
        s_axi_arvalid = !m_write && !m_ar_done;
      end
      default: if (!pair_busy) master_release();
    endcase
  endfunction

  // an aresetn makes the master drop its valids and forget the transfer
  function automatic void master_abandon();
    master_release();
    if (master_active()) master_state = MASTER_ABANDONED;
  endfunction

  function automatic void check_slave_in_reset();
    if ((core_effect || axi_effect) &&
        (snap_awready !== 1'b0 || snap_wready !== 1'b0 || snap_arready !== 1'b0))
      fail($sformatf("AXI ready high while a reset is in effect (core %0d, axi %0d): aw %0b w %0b ar %0b",
                     core_effect, axi_effect, snap_awready, snap_wready, snap_arready));
    if (axi_effect && (snap_bvalid !== 1'b0 || snap_rvalid !== 1'b0))
      fail("AXI response valid while aresetn is in effect");
  endfunction

  // outputs are taken at the falling edge, inputs change just after the rising edge
  task automatic next_cycle();
    bit at_aclk;
    @(negedge clk);
    snap_awready = s_axi_awready;
    snap_wready = s_axi_wready;
    snap_arready = s_axi_arready;
    snap_bvalid = s_axi_bvalid;
    snap_bresp = s_axi_bresp;
    snap_rvalid = s_axi_rvalid;
    snap_rresp = s_axi_rresp;
    snap_rdata = s_axi_rdata;
    snap_rst_n = rst_n;
    snap_aresetn = aresetn;
    @(posedge clk);
    at_aclk = aclk_edge;
    edge_ns = $realtime;
    #(skew_ns);

    // the core reset is in effect from the fourth edge after the first one that samples it
    // low, and aresetn from the second
    core_effect = core_low_4;
    core_low_4 = core_low_3;
    core_low_3 = core_low_2;
    core_low_2 = core_low_1;
    core_low_1 = !snap_rst_n;
    core_effect_ring[cycle % 1024] = core_effect;
    if (at_aclk) begin
      aclk_parity = cycle % 2;
      axi_effect = axi_low_2;
      axi_low_2 = axi_low_1;
      axi_low_1 = !snap_aresetn;
      if (check_on) check_slave_in_reset();
      master_sample();
    end

    rst_n = core_hold == 0;
    if (core_hold > 0) core_hold--;
    aresetn = axi_hold == 0;
    if (axi_hold > 0) axi_hold--;

    if (!aresetn) master_abandon();
    else if (at_aclk) master_drive();
  endtask

  task automatic quiet_cycle();
    next_cycle();
    evt_valid = '0;
    adc_strobe = 1'b0;
  endtask

  task automatic idle(int count);
    repeat (count) quiet_cycle();
  endtask

  // axi transfers
  function automatic void master_launch(bit write, logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
    if (master_active()) fatal("AXI transfer launched while another is in progress");
    m_write = write;
    m_addr = addr;
    m_wdata = data;
    m_strb = strb;
    m_aw_done = 1'b0;
    m_w_done = 1'b0;
    m_ar_done = 1'b0;
    m_accepted = 1'b0;
    m_resp = 2'bxx;
    m_rdata = 'x;
    m_launch_cycle = cycle;
    master_state = MASTER_PENDING;
  endfunction

  task automatic master_wait();
    while (master_active()) begin
      quiet_cycle();
      if (cycle - m_launch_cycle > AXI_TIMEOUT)
        fatal($sformatf("AXI %s at %04h got no response within %0d cycles",
                        m_write ? string'("write") : string'("read"), m_addr, AXI_TIMEOUT));
    end
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    master_launch(1'b1, addr, data, strb);
    master_wait();
    if (master_state != MASTER_DONE) fatal($sformatf("AXI write at %04h was abandoned", addr));
    resp = m_resp;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    master_launch(1'b0, addr, '0, '0);
    master_wait();
    if (master_state != MASTER_DONE) fatal($sformatf("AXI read at %04h was abandoned", addr));
    data = m_rdata;
    resp = m_resp;
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] want, input string what);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== want)
      fail($sformatf("%s: write %04h <- %08h (strobes %h) answered %s, expected %s",
                     what, addr, data, strb, resp_name(resp), resp_name(want)));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] want_data, input logic [31:0] mask,
                             input logic [1:0] want, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== want)
      fail($sformatf("%s: read %04h answered %s, expected %s", what, addr, resp_name(resp), resp_name(want)));
    else if ((data & mask) !== (want_data & mask))
      fail($sformatf("%s: read %04h returned %08h, expected %08h under mask %08h",
                     what, addr, data, want_data, mask));
  endtask

  // identification
  int lanes = 4;

  task automatic read_identity();
    logic [31:0] data;
    logic [1:0] resp;
    expect_read(ID_ADDR, ID_VALUE, '1, OKAY, "ID");
    axi_read(PARAM_ADDR, data, resp);
    if (resp !== OKAY) fail($sformatf("PARAM read answered %s", resp_name(resp)));
    lanes = int'(data[2:0]);
    if (lanes != 3 && lanes != 4) begin
      fail($sformatf("PARAM reports %0d lanes", lanes));
      lanes = 4;
    end
    if (data !== {16'h0000, 8'd17, 4'd4, 4'(lanes)})
      fail($sformatf("PARAM reads %08h, expected %08h", data, {16'h0000, 8'd17, 4'd4, 4'(lanes)}));
  endtask

  // vector player
  bit last_c_strobe = 1'b0;
  int unsigned last_strobe_cycle = 0;

  function automatic string trim(string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" || text[last] == " ")) last--;
    return text.substr(0, last);
  endfunction

  function automatic bit starts_with(string text, string prefix);
    if (text.len() < prefix.len()) return 1'b0;
    return text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  task automatic play_vectors(input string name, output bit saw_start, output bit saw_end);
    string path;
    string line;
    int fd;
    int line_no;
    int fields;
    int count;
    int channel;
    logic [31:0] valid;
    logic [31:0] polarity;
    logic [191:0] phase;
    logic [3:0] strobe;
    logic [39:0] adc;
    logic [11:0] value;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [3:0] strb;
    logic [3:0] want;
    logic [1:0] resp;
    string which;
    int guard;

    saw_start = 1'b0;
    saw_end = 1'b0;
    path = {"tests/cases/", name, ".vec"};
    fd = $fopen(path, "r");
    if (fd == 0) fatal({"cannot open ", path});
    line_no = 0;

    while ($fgets(line, fd) != 0) begin
      line_no++;
      line = trim(line);
      if (line.len() == 0) continue;

      if (line[0] == "#") begin
        if (starts_with(line, "# load_start")) begin
          saw_start = 1'b1;
          load_started = 1'b1;
          load_start_cycle = cycle + 1;
          $display("FIGURE load_start_ns %0.3f", edge_ns + period_ns);
        end else if (starts_with(line, "# load_end")) begin
          saw_end = 1'b1;
          load_ended = 1'b1;
          load_end_cycle = cycle + 1;
          $display("FIGURE load_end_ns %0.3f", edge_ns + period_ns);
        end
        continue;
      end

      case (line[0])
        "C": begin
          fields = $sscanf(line, "C %d %h %h %h %h %h", count, valid, polarity, phase, strobe, adc);
          if (fields != 6 || count < 1 || strobe > 1 || (strobe == 1 && count != 1))
            fatal($sformatf("%s line %0d: bad C record", path, line_no));
          repeat (count) begin
            next_cycle();
            evt_valid = valid;
            evt_polarity = polarity;
            evt_phase = phase;
            adc_strobe = strobe[0];
            adc_sample = adc;
          end
          last_c_strobe = strobe[0];
          if (strobe[0]) last_strobe_cycle = cycle;
        end

        "E": begin
          fields = $sscanf(line, "E %d %h", channel, value);
          if (fields != 2 || channel < 0 || channel >= CHANNELS)
            fatal($sformatf("%s line %0d: bad E record", path, line_no));
          if (!last_c_strobe)
            fatal($sformatf("%s line %0d: E record does not follow a strobe", path, line_no));
          expected_q[channel].push_back('{strobe_cycle: last_strobe_cycle, value: value, line: line_no});
        end

        "W": begin
          fields = $sscanf(line, "W %h %h %h %h", addr, data, strb, want);
          if (fields != 4 || want > 3) fatal($sformatf("%s line %0d: bad W record", path, line_no));
          if (core_hold != 0 || axi_hold != 0)
            fatal($sformatf("%s line %0d: AXI record inside a reset window", path, line_no));
          axi_write(addr, data, strb, resp);
          if (resp !== want[1:0])
            fail($sformatf("line %0d: write %04h <- %08h (strobes %h) answered %s, expected %s",
                           line_no, addr, data, strb, resp_name(resp), resp_name(want[1:0])));
        end

        "R": begin
          fields = $sscanf(line, "R %h %h %h %h", addr, data, mask, want);
          if (fields != 4 || want > 3) fatal($sformatf("%s line %0d: bad R record", path, line_no));
          if (core_hold != 0 || axi_hold != 0)
            fatal($sformatf("%s line %0d: AXI record inside a reset window", path, line_no));
          begin
            logic [31:0] got;
            axi_read(addr, got, resp);
            if (resp !== want[1:0])
              fail($sformatf("line %0d: read %04h answered %s, expected %s",
                             line_no, addr, resp_name(resp), resp_name(want[1:0])));
            else if ((got & mask) !== (data & mask))
              fail($sformatf("line %0d: read %04h returned %08h, expected %08h under mask %08h",
                             line_no, addr, got, data, mask));
          end
        end

        "X": begin
          fields = $sscanf(line, "X %s %d", which, count);
          if (fields != 2 || count < 1) fatal($sformatf("%s line %0d: bad X record", path, line_no));
          if (which == "core") core_hold = count;
          else if (which == "axi") axi_hold = count;
          else if (which == "both") begin
            core_hold = count;
            axi_hold = count;
          end else fatal($sformatf("%s line %0d: bad X record", path, line_no));
        end

        "I": begin
          guard = 0;
          do begin
            quiet_cycle();
            guard++;
          end while (!queues_empty() && guard < 4 * LATE_LIMIT);
          idle(40);
        end

        default: fatal($sformatf("%s line %0d: unknown record '%s'", path, line_no, line));
      endcase
    end
    $fclose(fd);

    idle(40);
    if (!queues_empty()) begin
      for (int c = 0; c < CHANNELS; c++)
        if (expected_q[c].size() != 0)
          fail($sformatf("channel %0d still expects %0d samples at the end of %s",
                         c, expected_q[c].size(), path));
    end
    if (core_hold != 0 || axi_hold != 0) fail($sformatf("%s ends inside a reset window", path));
    $display("played %0d lines of %s", line_no, path);
  endtask

  // memory bist
  task automatic wait_march();
    int unsigned start;
    start = cycle;
    while (mbist_done !== 1'b1) begin
      quiet_cycle();
      if (cycle - start > MARCH_TIMEOUT) fatal("mbist_done did not rise");
    end
    $display("march finished in cycle %0d", cycle);
  endtask

  // lanes expected to miscompare, per channel
  task automatic check_march_result(input logic [CHANNELS-1:0][3:0] want_fail = '0);
    logic [31:0] lane_mask;
    logic [3:0] passed;
    logic any_fail;
    lane_mask = ((32'd1 << lanes) - 1) << 17;
    for (int c = 0; c < CHANNELS; c++) passed[c] = (32'(want_fail[c]) << 17 & lane_mask) == '0;
    any_fail = passed != 4'hF;
    if (mbist_fail !== any_fail) fail($sformatf("mbist_fail is %b after the march, expected %b", mbist_fail, any_fail));
    expect_read(STATUS_ADDR, {24'h0, passed, 1'b0, any_fail, 2'b10}, 32'h0000_00F7, OKAY, "STATUS after the march");
    for (int c = 0; c < CHANNELS; c++)
      expect_read(state_addr(c), 32'h0001_0000 | 32'(want_fail[c]) << 17, 32'h0001_0000 | lane_mask, OKAY,
                  $sformatf("STATE%0d after the march", c));
  endtask

  // the march leaves the checkerboard background in every bank
  task automatic check_march_background();
    int words [12] = '{'h000, 'h001, 'h03E, 'h03F, 'h0AA, 'h0D5,
                       'h100, 'h155, 'h1C2, 'h1C3, 'h1FE, 'h1FF};
    for (int c = 0; c < CHANNELS; c++) begin
      for (int l = 0; l < lanes; l++)
        foreach (words[w])
          expect_read(table_addr(c, l, words[w]), words[w][0] ? 32'hAAAA_AAAA : 32'h5555_5555, '1, OKAY,
                      $sformatf("table of channel %0d lane %0d", c, l));
      if (lanes < 4) expect_read(table_addr(c, 3, 0), '0, '0, DECERR, "table lane beyond LANES");
    end
  endtask

  task automatic strobe_cycles(int count);
    repeat (count) begin
      next_cycle();
      evt_valid = '0;
      adc_strobe = 1'b1;
      idle(7);
    end
  endtask

  // the pin-started march is timed from the release of rst_n
  int unsigned core_release_cycle = 0;

  always @(posedge rst_n) core_release_cycle = cycle;

  task automatic run_mbist_pin();
    expect_read(STATUS_ADDR, 32'h0000_0001, 32'h0000_0003, OKAY, "STATUS during the march");
    expect_read(table_addr(0, 0, 0), '0, '0, SLVERR, "table read during the march");
    wait_march();
    $display("FIGURE mbist_cycles %0d", cycle - core_release_cycle);
    idle(4);
    check_march_result();
    check_march_background();
  endtask

  int unsigned march_length = 0;

  task automatic run_mbist_reg();
    int unsigned start;

    // refused while a channel is enabled
    expect_write(cfg_addr(0), 32'h0000_0001, 4'hF, OKAY, "CFG0 enable");
    expect_read(state_addr(0), 32'h0000_0005, 32'h0000_0005, OKAY, "STATE0 enabled and drained");
    expect_write(MBIST_ADDR, 32'h0000_0001, 4'hF, SLVERR, "MBIST start with channel 0 enabled");
    expect_write(cfg_addr(0), 32'h0000_0000, 4'hF, OKAY, "CFG0 disable");
    expect_read(STATUS_ADDR, 32'h0000_0000, 32'h0000_0007, OKAY, "STATUS after a refused start");
    if (mbist_done !== 1'b0) fail("mbist_done high after a refused start");

    // refused while the channels are not drained
    next_cycle();
    adc_strobe = 1'b1;
    expect_write(MBIST_ADDR, 32'h0000_0001, 4'hF, SLVERR, "MBIST start just after a strobe");
    idle(40);
    expect_read(STATUS_ADDR, 32'h0000_0000, 32'h0000_0007, OKAY, "STATUS after a refused start");
    expect_read(state_addr(0), 32'h0000_0004, 32'h0000_0007, OKAY, "STATE0 disabled and drained");

    // accepted start and accesses during the march
    // timed from the clk edge that accepts the MBIST write to the first cycle with mbist_done high
    expect_write(MBIST_ADDR, 32'h0000_0001, 4'hF, OKAY, "MBIST start");
    start = m_accept_cycle;
    expect_read(STATUS_ADDR, 32'h0000_0001, 32'h0000_0003, OKAY, "STATUS during the march");
    expect_read(MBIST_ADDR, 32'h0000_0000, '1, OKAY, "MBIST reads 0");
    expect_write(MBIST_ADDR, 32'h0000_0001, 4'hF, SLVERR, "second MBIST start during the march");
    expect_read(table_addr(1, 0, 5), '0, '0, SLVERR, "table read during the march");
    expect_write(table_addr(2, 1, 6), 32'h1234_5678, 4'hF, SLVERR, "table write during the march");
    expect_write(cfg_addr(1), 32'h0000_0031, 4'hF, OKAY, "CFG1 enable during the march");
    expect_read(cfg_addr(1), 32'h0000_0031, 32'h0000_00F3, OKAY, "CFG1 stored during the march");
    expect_read(state_addr(1), 32'h0000_0000, 32'h0000_0003, OKAY, "STATE1 disabled during the march");
    strobe_cycles(40);
    expect_read(state_addr(1), 32'h0000_0000, 32'h0000_0003, OKAY, "STATE1 disabled during the march");
    expect_read(STATUS_ADDR, 32'h0000_0001, 32'h0000_0003, OKAY, "STATUS during the march");

    wait_march();
    march_length = cycle - start;
    $display("FIGURE mbist_cycles %0d", march_length);
    idle(4);
    check_march_result();

    // the stored configuration applies once the march has ended
    expect_read(state_addr(1), 32'h0000_0035, 32'h0000_00F7, OKAY, "STATE1 after the march");
    expect_read(state_addr(0), 32'h0000_0004, 32'h0000_0007, OKAY, "STATE0 after the march");
    expect_write(cfg_addr(1), 32'h0000_0000, 4'hF, OKAY, "CFG1 disable");
    check_march_background();
  endtask

  // stuck read bits in the banks. In a faulty march every bank of channel c has one stuck bit in
  // byte group c of one port, so each lane flag depends on exactly one compare of the channel.
  task automatic check_fault_hooks();
    if (sfc_bank_fault_pkg::lost_hooks != 0)
      fail($sformatf("%0d bank fault hooks found no channel and lane", sfc_bank_fault_pkg::lost_hooks));
    for (int c = 0; c < CHANNELS; c++)
      for (int l = 0; l < lanes; l++)
        if (sfc_bank_fault_pkg::hooks[c][l] != 1)
          fail($sformatf("channel %0d lane %0d has %0d bank fault hooks", c, l, sfc_bank_fault_pkg::hooks[c][l]));
  endtask

  task automatic fault_march(input string label, input logic [CHANNELS-1:0][3:0] want_fail);
    march_watch = 1'b0;
    expect_write(MBIST_ADDR, 32'h0000_0001, 4'hF, OKAY, {label, ": MBIST start"});
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail({label, ": mbist_done or mbist_fail high while the march runs"});
    expect_read(STATUS_ADDR, 32'h0000_0001, 32'h0000_0007, OKAY, {label, ": STATUS during the march"});
    march_done_seen = 1'b0;
    march_fail_reported = 1'b0;
    march_fail_expected = want_fail != '0;
    march_watch = 1'b1;
    wait_march();
    idle(4);
    $display("%s: checking lane flags", label);
    check_march_result(want_fail);
  endtask

  task automatic run_mbist_fault();
    logic [CHANNELS-1:0][3:0] every_lane;
    logic [CHANNELS-1:0][3:0] one_lane;
    bit inject;

    // +no_fault leaves every bank whole, so the run must fail
    inject = !$test$plusargs("no_fault");
    check_fault_hooks();
    every_lane = '1;
    one_lane = '0;
    one_lane[2][1] = 1'b1;

    // port A
    sfc_bank_fault_pkg::clear_faults();
    for (int c = 0; c < CHANNELS; c++)
      for (int l = 0; l < lanes; l++) begin
        if (inject) sfc_bank_fault_pkg::stuck_a[c][l] = 32'd1 << (8 * c + l);
        sfc_bank_fault_pkg::stuck_high[c][l] = l[0];
      end
    sfc_bank_fault_pkg::apply_faults();
    fault_march("stuck bits on port A", every_lane);

    // port B, after a march that failed every lane
    sfc_bank_fault_pkg::clear_faults();
    for (int c = 0; c < CHANNELS; c++)
      for (int l = 0; l < lanes; l++)
        if (inject) sfc_bank_fault_pkg::stuck_b[c][l] = 32'd1 << (8 * c + l);
    sfc_bank_fault_pkg::apply_faults();
    fault_march("stuck bits on port B", every_lane);

    // one bank
    sfc_bank_fault_pkg::clear_faults();
    if (inject) sfc_bank_fault_pkg::stuck_b[2][1] = 32'h0000_0040;
    sfc_bank_fault_pkg::apply_faults();
    fault_march("stuck bit in channel 2 lane 1", one_lane);

    // each bank alone, on both ports and at both levels
    fault_each_lane(inject);

    // whole banks again
    sfc_bank_fault_pkg::clear_faults();
    fault_march("no fault", '0);
  endtask

  // One stuck bit in one bank per march, for every lane of every channel, so that mbist_fail and
  // each lane flag are seen to follow that bank alone. +fault_channel=c limits the sweep to one channel.
  task automatic fault_each_lane(input bit inject);
    int only;
    if (!$value$plusargs("fault_channel=%d", only)) only = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (only >= 0 && c != only) continue;
      for (int l = 0; l < lanes; l++) begin
        logic [CHANNELS-1:0][3:0] want;
        logic [31:0] stuck;
        bit port_b;
        string label;
        logic [31:0] state;
        logic [1:0] resp;
        want = '0;
        want[c][l] = 1'b1;
        stuck = 32'd1 << ((11 * c + 7 * l + 3) % 32);
        port_b = (c + l) % 2 == 1;
        label = $sformatf("lane fault channel %0d lane %0d port %s stuck at %0d", c, l,
                          port_b ? string'("B") : string'("A"), c % 2);
        sfc_bank_fault_pkg::clear_faults();
        sfc_bank_fault_pkg::stuck_high[c][l] = c[0];
        if (inject && port_b) sfc_bank_fault_pkg::stuck_b[c][l] = stuck;
        if (inject && !port_b) sfc_bank_fault_pkg::stuck_a[c][l] = stuck;
        sfc_bank_fault_pkg::apply_faults();
        fault_march(label, want);
        axi_read(state_addr(c), state, resp);
        $display("%s: mbist_fail %b, STATE%0d lane flags %04b", label, mbist_fail, c, state[20:17]);
      end
    end
  endtask

  // resets in every cycle of a transfer
  typedef enum int {RESET_CORE, RESET_AXI, RESET_BOTH} reset_kind_t;

  string kind_name [3] = '{"core", "axi", "both"};

  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 8;
  localparam logic [31:0] CFG_BEFORE = 32'h0000_0030;
  localparam logic [31:0] CFG_WRITTEN = 32'h0000_0050;

  function automatic bit is_aclk_edge(int unsigned edge_index);
    return edge_index % 2 == aclk_parity;
  endfunction

  function automatic bit core_effect_between(int unsigned first, int unsigned last);
    for (int unsigned e = first; e <= last; e++)
      if (core_effect_ring[e % 1024]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic launch_tested(bit write);
    if (write) master_launch(1'b1, cfg_addr(0), CFG_WRITTEN, 4'hF);
    else master_launch(1'b0, ID_ADDR, '0, '0);
  endtask

  task automatic measure_transfer(input bit write, output int duration);
    expect_write(cfg_addr(0), CFG_BEFORE, 4'hF, OKAY, "CFG0 set up");
    idle(4);
    launch_tested(write);
    master_wait();
    if (master_state != MASTER_DONE || m_resp !== OKAY) fatal("undisturbed transfer failed");
    duration = int'(m_done_cycle - m_raise_cycle);
  endtask

  task automatic reset_case(reset_kind_t kind, bit write, int delay);
    string label;
    int unsigned assert_cycle;
    int unsigned core_capture;
    int unsigned axi_capture;
    int unsigned target;
    bit abandoned;
    bit affected;
    logic [1:0] resp;
    logic [31:0] rdata;
    int unsigned accept_cycle;
    int unsigned done_cycle;
    logic [31:0] cfg_want;
    logic [31:0] cfg_other;
    logic [31:0] cfg_got;
    logic [1:0] probe_resp;

    label = $sformatf("%s reset at offset %0d of a %s", kind_name[kind], delay, write ? string'("write") : string'("read"));

    expect_write(cfg_addr(0), CFG_BEFORE, 4'hF, OKAY, {label, ": CFG0 set up"});
    idle(4);
    if (delay >= 0) begin
      launch_tested(write);
      while (master_state == MASTER_PENDING) quiet_cycle();
      repeat (delay) quiet_cycle();
    end else begin
      while (!is_aclk_edge(cycle - delay)) quiet_cycle();
    end

    // reset asserted in the current cycle
    assert_cycle = cycle;
    core_capture = 0;
    axi_capture = 0;
    if (kind != RESET_AXI) begin
      rst_n = 1'b0;
      core_hold = CORE_RESET_CYCLES - 1;
      core_capture = assert_cycle + CORE_RESET_CYCLES + 3;
    end
    if (kind != RESET_CORE) begin
      aresetn = 1'b0;
      axi_hold = AXI_RESET_CYCLES - 1;
      master_abandon();
      axi_capture = assert_cycle + AXI_RESET_CYCLES + 1;
      while (!is_aclk_edge(axi_capture)) axi_capture++;
      axi_capture += 4;
    end
    target = core_capture > axi_capture ? core_capture : axi_capture;
    while (!is_aclk_edge(target)) target++;

    // a negative delay raises the valid that many cycles after the reset
    if (delay < 0) begin
      repeat (-delay - 1) quiet_cycle();
      launch_tested(write);
      quiet_cycle();
      if (master_state != MASTER_BUSY || m_raise_cycle != assert_cycle - delay)
        fatal({label, ": valid not raised in the planned cycle"});
    end

    while (master_active()) begin
      quiet_cycle();
      if (cycle - m_launch_cycle > AXI_TIMEOUT) fatal({label, ": no response"});
    end
    abandoned = master_state == MASTER_ABANDONED;
    resp = m_resp;
    rdata = m_rdata;
    accept_cycle = m_accept_cycle;
    done_cycle = m_done_cycle;

    // outcome of the disturbed transfer
    affected = 1'b0;
    if (abandoned) begin
      if (kind == RESET_CORE) fail({label, ": transfer abandoned without aresetn"});
    end else begin
      if (done_cycle - accept_cycle > 900) fatal({label, ": transfer too long to judge"});
      affected = core_effect_between(accept_cycle + 1, done_cycle - 2);
      if (affected && resp !== SLVERR)
        fail($sformatf("%s: accepted in cycle %0d before the core reset, answered %s instead of SLVERR",
                       label, accept_cycle, resp_name(resp)));
      if (!affected && resp !== OKAY)
        fail($sformatf("%s: answered %s, expected OKAY", label, resp_name(resp)));
      if (!affected && !write && rdata !== ID_VALUE)
        fail($sformatf("%s: ID read returned %08h", label, rdata));
    end

    // the register outcome
    cfg_want = CFG_BEFORE;
    cfg_other = CFG_BEFORE;
    if (kind == RESET_AXI) begin
      if (write) begin
        cfg_want = CFG_WRITTEN;
        if (abandoned) cfg_other = CFG_BEFORE;
        else cfg_other = CFG_WRITTEN;
      end
    end else begin
      cfg_want = '0;
      cfg_other = '0;
      if (write && !abandoned && accept_cycle >= core_capture) begin
        cfg_want = CFG_WRITTEN;
        cfg_other = CFG_WRITTEN;
      end
    end

    // the next access is timed so that the first edge allowed to capture it samples its valid
    while (cycle + 3 < target) quiet_cycle();
    master_launch(1'b0, cfg_addr(0), '0, '0);
    master_wait();
    if (master_state != MASTER_DONE) fatal({label, ": access after the reset abandoned"});
    probe_resp = m_resp;
    cfg_got = m_rdata;
    if (probe_resp !== OKAY)
      fail($sformatf("%s: CFG0 read after the reset answered %s", label, resp_name(probe_resp)));
    else if (cfg_got !== cfg_want && cfg_got !== cfg_other)
      fail($sformatf("%s: CFG0 reads %08h after the reset, expected %08h%s", label, cfg_got, cfg_want,
                     cfg_want == cfg_other ? string'("") : $sformatf(" or %08h", cfg_other)));
    idle(2);
  endtask

  task automatic run_reset_sweep();
    int duration [2];
    int cases;
    cases = 0;
    for (int write = 0; write < 2; write++) begin
      measure_transfer(write[0], duration[write]);
      $display("undisturbed %s takes %0d cycles from valid to response", write != 0 ? string'("write") : string'("read"), duration[write]);
    end
    // the core reset alone also starts up to two cycles before the valid
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      for (int write = 0; write < 2; write++)
        for (int delay = kind == RESET_CORE ? -2 : 0; delay <= duration[write]; delay++) begin
          reset_case(reset_kind_t'(kind), write[0], delay);
          cases++;
        end
    expect_read(ID_ADDR, ID_VALUE, '1, OKAY, "ID after the reset sweep");
    expect_read(state_addr(0), 32'h0000_0004, 32'h0000_0007, OKAY, "STATE0 after the reset sweep");
    $display("reset sweep ran %0d cases", cases);
  endtask

  // a core reset in the first pass of a march keeps the table, which then holds
  // solid-background words or the words from before the march
  task automatic run_march_reset();
    int words [6] = '{'h000, 'h001, 'h0AA, 'h155, 'h1FE, 'h1FF};
    logic [31:0] preloaded;
    logic [31:0] got;
    logic [1:0] resp;
    int changed;

    for (int c = 0; c < CHANNELS; c++)
      for (int l = 0; l < lanes; l++)
        foreach (words[w])
          expect_write(table_addr(c, l, words[w]), 32'h3C3C_0000 | 32'(c << 12 | l << 10 | words[w]), 4'hF,
                       OKAY, "table word before the march");
    if (march_length == 0) fatal("march length unknown");

    // the new march clears mbist_done, so the hold check of the pins stands down
    march_watch = 1'b0;
    expect_write(MBIST_ADDR, 32'h0000_0001, 4'hF, OKAY, "MBIST start before a core reset");
    if (mbist_done !== 1'b0) fail("mbist_done high while the next march runs");
    idle(march_length / 4);
    rst_n = 1'b0;
    core_hold = CORE_RESET_CYCLES - 1;
    idle(CORE_RESET_CYCLES + 8);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("mbist_done or mbist_fail high after a core reset in the march");
    expect_read(STATUS_ADDR, 32'h0000_0000, 32'h0000_0007, OKAY, "STATUS after a core reset in the march");

    changed = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int l = 0; l < lanes; l++)
        foreach (words[w]) begin
          preloaded = 32'h3C3C_0000 | 32'(c << 12 | l << 10 | words[w]);
          axi_read(table_addr(c, l, words[w]), got, resp);
          if (resp !== OKAY)
            fail($sformatf("table of channel %0d lane %0d word %03h answered %s after the reset",
                           c, l, words[w], resp_name(resp)));
          else if (got !== preloaded && got !== '0 && got !== '1)
            fail($sformatf("table of channel %0d lane %0d word %03h reads %08h in the solid pass",
                           c, l, words[w], got));
          if (got !== preloaded) changed++;
        end
    if (changed == 0) fatal("the march wrote no word before the core reset");
    $display("%0d table words changed before the core reset in the march", changed);
  endtask

  // core reset during a table access; a negative delay runs the access undisturbed
  task automatic table_reset_case(input int channel, input bit write, input int delay, output int duration);
    string label;
    logic [15:0] target;
    logic [15:0] other;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] other_word;
    logic [31:0] got;
    logic [1:0] resp;
    bit affected;

    label = $sformatf("core reset at offset %0d of a table %s in channel %0d", delay,
                      write ? string'("write") : string'("read"), channel);
    target = table_addr(channel, channel % lanes, 'h0C3 + channel);
    other = table_addr(channel, lanes - 1 - channel % lanes, 'h13C - channel);
    old_word = 32'h1357_0000 | 32'(channel << 8) | 32'(delay & 'hFF);
    new_word = ~old_word;
    other_word = 32'h2468_0000 | 32'(channel << 12) | 32'(delay & 'hFF);
    expect_write(target, old_word, 4'hF, OKAY, {label, ": set up"});
    expect_write(other, other_word, 4'hF, OKAY, {label, ": set up"});
    idle(4);

    master_launch(write, target, new_word, 4'hF);
    while (master_state == MASTER_PENDING) quiet_cycle();
    if (delay >= 0) begin
      repeat (delay) quiet_cycle();
      rst_n = 1'b0;
      core_hold = CORE_RESET_CYCLES - 1;
    end
    while (master_active()) begin
      quiet_cycle();
      if (cycle - m_launch_cycle > AXI_TIMEOUT) fatal({label, ": no response"});
    end
    if (master_state != MASTER_DONE) fatal({label, ": transfer abandoned"});
    duration = int'(m_done_cycle - m_raise_cycle);

    // the disturbed access
    affected = delay >= 0 && core_effect_between(m_accept_cycle + 1, m_done_cycle - 2);
    if (affected && m_resp !== SLVERR)
      fail($sformatf("%s: accepted in cycle %0d before the core reset, answered %s instead of SLVERR",
                     label, m_accept_cycle, resp_name(m_resp)));
    if (!affected && m_resp !== OKAY)
      fail($sformatf("%s: answered %s, expected OKAY", label, resp_name(m_resp)));
    if (!affected && !write && m_rdata !== old_word)
      fail($sformatf("%s: read returned %08h, expected %08h", label, m_rdata, old_word));
    while (core_hold != 0 || core_effect || core_low_1 || core_low_2 || core_low_3 || core_low_4) quiet_cycle();

    // another word of the channel, then the accessed one, whole
    expect_read(other, other_word, '1, OKAY, {label, ": other word"});
    axi_read(target, got, resp);
    if (resp !== OKAY)
      fail($sformatf("%s: word read answered %s", label, resp_name(resp)));
    else if (got !== old_word && !(write && got === new_word))
      fail($sformatf("%s: word reads %08h, expected %08h%s", label, got, old_word,
                     write ? $sformatf(" or %08h", new_word) : string'("")));
    else if (write && !affected && got !== new_word)
      fail($sformatf("%s: word reads %08h after an OKAY write of %08h", label, got, new_word));
  endtask

  task automatic run_table_reset_sweep();
    int duration;
    int cases;
    cases = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int write = 0; write < 2; write++) begin
        table_reset_case(channel, write[0], -1, duration);
        for (int delay = 0; delay <= duration + 1; delay++) begin
          int ignored;
          table_reset_case(channel, write[0], delay, ignored);
          cases++;
        end
      end
    $display("table reset sweep ran %0d cases", cases);
  endtask

  // a read and a write presented in one cycle, then a core reset; a negative delay sends no reset
  task automatic pair_reset_case(input int delay, output int duration);
    string label;
    bit ar_done;
    bit aw_done;
    bit w_done;
    bit r_done;
    bit b_done;
    int unsigned raise_cycle;
    int unsigned read_accept;
    int unsigned write_accept;
    int unsigned read_done;
    int unsigned write_done;
    logic [1:0] rresp;
    logic [1:0] bresp;
    logic [31:0] rdata;
    bit affected;

    label = $sformatf("core reset %0d cycles into a read and a write presented together", delay);
    while (!is_aclk_edge(cycle + 1)) quiet_cycle();
    pair_busy = 1'b1;
    {ar_done, aw_done, w_done, r_done, b_done} = '0;
    s_axi_araddr = ID_ADDR;
    s_axi_awaddr = 16'h0010;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    {s_axi_arvalid, s_axi_awvalid, s_axi_wvalid, s_axi_rready, s_axi_bready} = '1;
    raise_cycle = cycle;

    while (!(r_done && b_done)) begin
      if (delay >= 0 && cycle - raise_cycle == delay) begin
        rst_n = 1'b0;
        core_hold = CORE_RESET_CYCLES - 1;
      end
      next_cycle();
      if (cycle - raise_cycle > AXI_TIMEOUT) fatal({label, ": no response"});
      if (!aclk_edge) continue;

      // handshakes at this edge
      if (snap_rvalid === 1'b1 && !(ar_done && !r_done)) fail({label, ": s_axi_rvalid with no read outstanding"});
      if (snap_bvalid === 1'b1 && !(aw_done && w_done && !b_done)) fail({label, ": s_axi_bvalid with no write outstanding"});
      if (s_axi_rready && snap_rvalid === 1'b1) begin
        r_done = 1'b1;
        read_done = cycle;
        rresp = snap_rresp;
        rdata = snap_rdata;
      end
      if (s_axi_bready && snap_bvalid === 1'b1 && aw_done && w_done) begin
        b_done = 1'b1;
        write_done = cycle;
        bresp = snap_bresp;
      end
      if (s_axi_arvalid && snap_arready === 1'b1) begin
        ar_done = 1'b1;
        read_accept = cycle;
      end
      if (s_axi_awvalid && snap_awready === 1'b1) aw_done = 1'b1;
      if (s_axi_wvalid && snap_wready === 1'b1) w_done = 1'b1;
      if (aw_done && w_done && s_axi_awvalid | s_axi_wvalid) write_accept = cycle;
      s_axi_arvalid = !ar_done;
      s_axi_awvalid = !aw_done;
      s_axi_wvalid = !w_done;
      s_axi_rready = !r_done;
      s_axi_bready = !b_done;
    end
    pair_busy = 1'b0;
    duration = int'(write_done - raise_cycle);

    if (write_done < read_done) fail({label, ": the write was answered before the read"});
    affected = delay >= 0 && core_effect_between(read_accept + 1, read_done - 2);
    if (affected && rresp !== SLVERR)
      fail($sformatf("%s: read accepted in cycle %0d answered %s instead of SLVERR", label, read_accept, resp_name(rresp)));
    if (!affected && (rresp !== OKAY || rdata !== ID_VALUE))
      fail($sformatf("%s: read answered %s with %08h, expected OKAY with %08h", label, resp_name(rresp), rdata, ID_VALUE));
    affected = delay >= 0 && core_effect_between(write_accept + 1, write_done - 2);
    if (affected && bresp !== SLVERR)
      fail($sformatf("%s: write accepted in cycle %0d answered %s instead of SLVERR", label, write_accept, resp_name(bresp)));
    if (!affected && bresp !== OKAY)
      fail($sformatf("%s: write answered %s, expected OKAY", label, resp_name(bresp)));
    while (core_hold != 0 || core_effect || core_low_1 || core_low_2 || core_low_3 || core_low_4) quiet_cycle();
    idle(2);
  endtask

  task automatic run_pair_sweep();
    int duration;
    int ignored;
    pair_reset_case(-1, duration);
    $display("a read and a write presented together take %0d cycles", duration);
    for (int delay = 0; delay <= duration; delay++) pair_reset_case(delay, ignored);
    expect_read(ID_ADDR, ID_VALUE, '1, OKAY, "ID after the read and write sweep");
  endtask

  // AXI reset during a table access: the cut access ends in its channel and its answer goes to no
  // later transfer. Each case is followed by a CFG write, a CFG read and a read of another word of
  // the channel, then the accessed word. A negative delay runs the access undisturbed. The reset is
  // held for the interface's minimum of 4 aclk cycles, and also sampled low on one aclk edge alone,
  // which brings the next request to the core soonest after the cut.
  localparam logic [31:0] TABLE_CFG_BEFORE = 32'h0000_0032;
  localparam logic [31:0] TABLE_CFG_AFTER = 32'h0000_0042;

  task automatic table_axi_reset_case(input int channel, input bit write, input int delay, input int reset_cycles,
                                      output int duration);
    string label;
    logic [15:0] target;
    logic [15:0] other;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] other_word;
    logic [31:0] got;
    logic [1:0] resp;
    bit abandoned;

    label = $sformatf("AXI reset of %0d cycles at offset %0d of a table %s in channel %0d", reset_cycles, delay,
                      write ? string'("write") : string'("read"), channel);
    target = table_addr(channel, (channel + 1) % lanes, 'h100 + channel);
    other = table_addr(channel, channel % lanes, 'h0A5 + channel);
    old_word = 32'hDEAD_0000 | 32'(channel << 12) | 32'(delay & 'hFF);
    new_word = ~old_word;
    other_word = 32'h5A5A_0000 | 32'(channel << 12) | 32'(delay & 'hFF);
    expect_write(cfg_addr(channel), TABLE_CFG_BEFORE, 4'hF, OKAY, {label, ": CFG set up"});
    expect_write(target, old_word, 4'hF, OKAY, {label, ": set up"});
    expect_write(other, other_word, 4'hF, OKAY, {label, ": set up"});
    idle(4);

    master_launch(write, target, new_word, 4'hF);
    while (master_active() && !m_accepted) quiet_cycle();
    if (!m_accepted) fatal({label, ": access not accepted"});
    if (delay >= 0) begin
      repeat (delay) quiet_cycle();
      aresetn = 1'b0;
      axi_hold = reset_cycles - 1;
      master_abandon();
    end
    while (master_active()) begin
      quiet_cycle();
      if (cycle - m_launch_cycle > AXI_TIMEOUT) fatal({label, ": no response"});
    end
    abandoned = master_state == MASTER_ABANDONED;
    duration = int'(m_done_cycle - m_accept_cycle);
    if (!abandoned && m_resp !== OKAY)
      fail($sformatf("%s: answered %s, expected OKAY", label, resp_name(m_resp)));
    if (!abandoned && !write && m_rdata !== old_word)
      fail($sformatf("%s: read returned %08h, expected %08h", label, m_rdata, old_word));

    // the next transfers are presented as soon as aresetn is high again at the pin, or after a reset
    // shorter than the minimum, once the slave's synchronized reset has acted
    while (axi_hold != 0) quiet_cycle();
    if (reset_cycles < AXI_RESET_CYCLES) idle(4);
    expect_write(cfg_addr(channel), TABLE_CFG_AFTER, 4'hF, OKAY, {label, ": CFG write after the reset"});
    expect_read(cfg_addr(channel), TABLE_CFG_AFTER, '1, OKAY, {label, ": CFG read after the reset"});
    expect_read(other, other_word, '1, OKAY, {label, ": other word"});
    axi_read(target, got, resp);
    if (resp !== OKAY)
      fail($sformatf("%s: word read answered %s", label, resp_name(resp)));
    else if (got !== old_word && !(write && got === new_word))
      fail($sformatf("%s: word reads %08h, expected %08h%s", label, got, old_word,
                     write ? $sformatf(" or %08h", new_word) : string'("")));
    else if (write && !abandoned && got !== new_word)
      fail($sformatf("%s: word reads %08h after an OKAY write of %08h", label, got, new_word));
  endtask

  task automatic run_table_axi_reset_sweep();
    int duration;
    int cases;
    cases = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int write = 0; write < 2; write++) begin
        table_axi_reset_case(channel, write[0], -1, AXI_RESET_CYCLES, duration);
        for (int delay = 0; delay <= duration; delay++) begin
          int ignored;
          table_axi_reset_case(channel, write[0], delay, AXI_RESET_CYCLES, ignored);
          table_axi_reset_case(channel, write[0], delay, 2, ignored);
          cases += 2;
        end
      end
    $display("table AXI reset sweep ran %0d cases", cases);
  endtask

  // two table writes to one word, the second presented as soon as the first is answered, with the
  // channel's assertions on; the word then holds the second
  task automatic run_table_rewrite();
    logic [15:0] addr;
    logic [31:0] first;
    logic [31:0] second;
    for (int c = 0; c < CHANNELS; c++)
      expect_write(cfg_addr(c), 32'h0000_0000, 4'hF, OKAY, "CFG disabled before the rewrites");
    idle(40);
    for (int c = 0; c < CHANNELS; c++)
      for (int l = 0; l < lanes; l++) begin
        addr = table_addr(c, l, 'h1F0 + c);
        first = 32'h1111_0000 | 32'(c << 8 | l);
        second = 32'h2222_0000 | 32'(c << 8 | l);
        expect_write(addr, first, 4'hF, OKAY, "first of two writes to one word");
        expect_write(addr, second, 4'hF, OKAY, "second of two writes to one word");
        expect_read(addr, second, '1, OKAY, "word after two writes");
      end
  endtask

  // run control
  task automatic finish_run();
    idle(4);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : main
    bit saw_start;
    bit saw_end;

    period_ns = read_period();
    skew_ns = period_ns / 8.0;
    if (!$value$plusargs("test=%s", test_name)) fatal("no +test= given");
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    // reset from time zero; outputs are judged only once it has acted
    mbist_mode = test_name == "mbist_pin";
    core_hold = 16;
    axi_hold = 16;
    idle(4);
    monitor_on = 1'b1;
    check_on = 1'b1;
    march_watch = test_name == "mbist_pin" || test_name == "mbist_reg";
    idle(16);

    read_identity();

    case (test_name)
      "mbist_pin": run_mbist_pin();
      "mbist_reg": begin
        run_mbist_reg();
        run_march_reset();
      end
      "mbist_fault": run_mbist_fault();
      default: begin
        if (test_name == "lanes3" && lanes != 3)
          fatal($sformatf("lanes3 run on a design with %0d lanes", lanes));
        play_vectors(test_name, saw_start, saw_end);
        if ((test_name == "full_load" || test_name == "read" || test_name == "idle") && !(saw_start && saw_end))
          fail("load_start or load_end mark missing");
        if (test_name == "full_load") begin
          if (interval_count == 0) fail("no corrected samples inside the load window");
          else $display("FIGURE sample_cycles %0.1f", real'(interval_sum) / real'(interval_count));
          $display("FIGURE latency_cycles %0d", latency_max);
        end
        if (test_name == "table") run_table_rewrite();
        if (test_name == "resets") begin
          run_reset_sweep();
          run_table_reset_sweep();
          run_pair_sweep();
          run_table_axi_reset_sweep();
        end
      end
    endcase

    finish_run();
  end

endmodule
