`timescale 1ns/1ps

module paarl_se_tb;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_COMMAND   = 16'h0008;
  localparam logic [15:0] ADDR_STATUS    = 16'h000C;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0010;
  localparam logic [15:0] ADDR_FLOOR     = 16'h0014;
  localparam logic [15:0] ADDR_GAUGE     = 16'h0018;
  localparam logic [15:0] ADDR_SCALE     = 16'h001C;
  localparam logic [15:0] ADDR_BASELINE  = 16'h8000;
  localparam logic [31:0] ID_VALUE       = 32'h5053_0400;
  localparam logic [1:0]  OKAY           = 2'd0;
  localparam logic [1:0]  SLVERR         = 2'd2;
  localparam int          SETTINGS       = 5;    // THRESHOLD, FLOOR, GAUGE, SCALE, SLOPE_GAIN

  // LIMITS FROM THE SPECIFICATION
  localparam int WINDOW_BOUND    = 200;   // core cycles, window read address to response
  localparam int READY_BOUND     = 64;    // core cycles, reset release to s_bin_tready
  localparam int INTERVAL_BOUND  = 1536;  // core cycles between last beats of full regions
  localparam int MIN_CORE_RESET  = 16;    // clk cycles
  localparam int MIN_CFG_RESET   = 8;     // cfg_clk cycles
  localparam int LAST_BIN        = 1535;

  // BENCH LIMITS
  localparam int MAX_BEATS       = 16384;
  localparam int MAX_REGIONS     = 64;
  localparam int AXI_TIMEOUT     = 400;   // cfg_clk cycles
  localparam int FRAMING_SETTLE  = 32;    // core cycles from a beat to its STATUS bit

  localparam int SINK_READY      = 0;
  localparam int SINK_RANDOM     = 1;
  localparam int SINK_AFTER_VALID = 2;
  localparam int SINK_HOLD       = 3;
  localparam int SINK_MANUAL     = 4;

  localparam int BASE_UNDEFINED  = 0;
  localparam int BASE_KNOWN      = 1;
  localparam int BASE_EITHER     = 2;

  // DESIGN PORTS
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [127:0] s_bin_tdata = '0;
  logic         s_bin_tvalid = 1'b0;
  logic         s_bin_tready;
  logic         s_bin_tlast = 1'b0;
  logic         s_bin_tuser = 1'b0;
  logic [63:0]  m_strain_tdata;
  logic         m_strain_tvalid;
  logic         m_strain_tready = 1'b0;
  logic         m_strain_tlast;
  logic [15:0]  m_strain_tuser;
  logic [15:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [15:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;

  paarl_se dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .s_bin_tdata     (s_bin_tdata),
    .s_bin_tvalid    (s_bin_tvalid),
    .s_bin_tready    (s_bin_tready),
    .s_bin_tlast     (s_bin_tlast),
    .s_bin_tuser     (s_bin_tuser),
    .m_strain_tdata  (m_strain_tdata),
    .m_strain_tvalid (m_strain_tvalid),
    .m_strain_tready (m_strain_tready),
    .m_strain_tlast  (m_strain_tlast),
    .m_strain_tuser  (m_strain_tuser),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN STATE
  string       test_name = "workload";
  string       case_root = "tests/cases";
  string       case_name = "";
  int          error_count = 0;
  int          max_errors = 1;
  int unsigned random_state = 32'h2545_f491;
  longint      watchdog_cycles = 200000;
  longint      last_progress = 0;

  function automatic void fail(string reason);
    error_count++;
    $display("BENCH FAIL %s: %s (at %0t ps, clk cycle %0d)", test_name, reason, $time, cycle);
    if (error_count >= max_errors)
      $fatal(1, "%s", reason);
  endfunction

  bit verbose = 1'b0;

  function automatic void trace(string text);
    if (verbose)
      $display("[%0d] %s", cycle, text);
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int bound);
    return int'(random_word() % bound);
  endfunction

  // CLOCKS
  // Inputs are driven a quarter period after the rising edge and everything is sampled an eighth of a
  // period before it, so the bench never races the design, in RTL or in a netlist without delays.
  real    period_ns = 9.615;
  real    scan_period_ns = 40.0;
  bit     scan_clocking = 1'b0;
  longint cycle = 0;                      // rising clk edges so far
  bit     cfg_edge_next = 1'b0;           // at sample time: the coming edge raises cfg_clk
  bit     cfg_edge_last = 1'b0;           // at drive time: the last edge raised cfg_clk
  event   sample_tick;
  event   drive_tick;

  initial begin : clock_generator
    real step;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      step = scan_clocking ? scan_period_ns : period_ns;
      #(step * 3.0 / 8.0);
      cfg_edge_next = scan_clocking || !cfg_clk;
      ->sample_tick;
      #(step / 8.0);
      clk = 1'b1;
      cfg_clk = scan_clocking ? 1'b1 : !cfg_clk;
      cycle++;
      #(step / 4.0);
      cfg_edge_last = cfg_edge_next;
      ->drive_tick;
      #(step / 4.0);
      clk = 1'b0;
      if (scan_clocking)
        cfg_clk = 1'b0;
    end
  end

  task automatic clk_cycles(int count);
    repeat (count) @(drive_tick);
  endtask

  task automatic cfg_tick();
    do @(drive_tick); while (!cfg_edge_last);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) cfg_tick();
  endtask

  // CASE FILES
  logic [143:0] in_words    [MAX_BEATS];
  logic [95:0]  out_words   [MAX_BEATS];
  logic [31:0]  cfg_words   [MAX_REGIONS * 8];
  logic [31:0]  count_words [3];
  int           in_total;
  int           out_total;
  int           case_lines;                 // out.hex lines, before any appended region
  int           region_total;
  int           in_first    [MAX_REGIONS];
  int           in_count    [MAX_REGIONS];
  int           out_first   [MAX_REGIONS];
  int           out_count   [MAX_REGIONS];
  int           beat_bin    [MAX_BEATS];    // bin index, -1 when the beat is discarded
  bit           beat_capture[MAX_BEATS];
  bit           beat_framing[MAX_BEATS];    // the beat sets the framing bit

  function automatic int beat_region(int index);
    return int'(in_words[index][143:136]);
  endfunction

  function automatic int region_kind(int region);
    return int'(cfg_words[region * 8]);
  endfunction

  function automatic logic [31:0] region_setting(int region, int index);
    return cfg_words[region * 8 + 1 + index];
  endfunction

  function automatic int region_flags(int region);
    return int'(cfg_words[region * 8 + 7]);
  endfunction

  function automatic logic [31:0] core_word(logic [127:0] data, int core);
    return data[core * 32 +: 32];
  endfunction

  task automatic load_case(string name);
    string folder;
    int region;
    int previous;
    int kind;
    bit in_region;
    int bin;
    int out_index;

    case_name = name;
    folder = {case_root, "/", name, "/"};
    for (int i = 0; i < 3; i++)
      count_words[i] = '0;
    for (int i = 0; i < MAX_BEATS; i++) begin
      in_words[i] = {8'hFF, 136'd0};
      out_words[i] = {8'hFF, 88'd0};
    end
    for (int i = 0; i < MAX_REGIONS * 8; i++)
      cfg_words[i] = '0;

    $readmemh({folder, "count.hex"}, count_words);
    in_total = int'(count_words[0]);
    out_total = int'(count_words[1]);
    case_lines = out_total;
    region_total = int'(count_words[2]);
    if (in_total <= 0 || in_total > MAX_BEATS || out_total > MAX_BEATS || region_total <= 0 || region_total > MAX_REGIONS) begin
      fail($sformatf("case %s is missing or out of range (%0d beats in, %0d out, %0d regions)", name, in_total, out_total, region_total));
      return;
    end
    $readmemh({folder, "in.hex"}, in_words);
    $readmemh({folder, "out.hex"}, out_words);
    $readmemh({folder, "cfg.hex"}, cfg_words);

    // Region tables
    for (int r = 0; r < MAX_REGIONS; r++) begin
      in_first[r] = -1;
      in_count[r] = 0;
      out_first[r] = -1;
      out_count[r] = 0;
    end
    previous = 0;
    for (int i = 0; i < in_total; i++) begin
      region = beat_region(i);
      if (region >= region_total || region < previous) begin
        fail($sformatf("case %s: input beat %0d has region id %0d out of order", name, i, region));
        return;
      end
      if (in_count[region] == 0)
        in_first[region] = i;
      in_count[region]++;
      previous = region;
    end
    previous = 0;
    for (int i = 0; i < out_total; i++) begin
      region = int'(out_words[i][95:88]);
      if (region >= region_total || region < previous) begin
        fail($sformatf("case %s: output beat %0d has region id %0d out of order", name, i, region));
        return;
      end
      if (out_count[region] == 0)
        out_first[region] = i;
      out_count[region]++;
      previous = region;
    end
    for (int r = 0; r < region_total; r++)
      if (in_count[r] != int'(cfg_words[r * 8 + 6]) || in_count[r] == 0)
        fail($sformatf("case %s: region %0d has %0d beats, cfg.hex says %0d", name, r, in_count[r], cfg_words[r * 8 + 6]));

    // Framing rules of the interface, so that the case agrees with them
    in_region = 1'b0;
    bin = 0;
    kind = 0;
    out_index = 0;
    for (int i = 0; i < in_total; i++) begin
      beat_framing[i] = 1'b0;
      if (in_words[i][128]) begin
        beat_framing[i] = in_region;
        in_region = 1'b1;
        bin = 0;
        kind = region_kind(beat_region(i));
      end else if (in_region) begin
        bin++;
      end else begin
        beat_framing[i] = 1'b1;
      end
      beat_bin[i] = in_region ? bin : -1;
      beat_capture[i] = in_region && kind == 1;
      if (in_region && kind == 0) begin
        if (out_index >= out_total || int'(out_words[out_index][95:88]) != beat_region(i)
            || out_words[out_index][80] != (in_words[i][129] || bin == LAST_BIN)) begin
          fail($sformatf("case %s: input beat %0d (bin %0d) does not match output beat %0d under the framing rules", name, i, bin, out_index));
          return;
        end
        out_index++;
      end
      if (in_region && (in_words[i][129] || bin == LAST_BIN))
        in_region = 1'b0;
    end
    if (out_index != out_total)
      fail($sformatf("case %s: %0d output beats expected from the framing rules, out.hex holds %0d", name, out_index, out_total));
    $display("case %s: %0d beats in, %0d out, %0d regions", name, in_total, out_total, region_total);
  endtask

  // MONITOR
  bit     monitor_armed = 1'b0;
  bit     bin_hs = 1'b0;
  bit     strain_hs = 1'b0;
  bit     strain_valid_seen = 1'b0;
  bit     bin_ready_seen = 1'b0;
  bit     aw_hs = 1'b0;
  bit     w_hs = 1'b0;
  bit     b_hs = 1'b0;
  bit     ar_hs = 1'b0;
  bit     r_hs = 1'b0;
  logic [1:0]  bresp_seen;
  logic [1:0]  rresp_seen;
  logic [31:0] rdata_seen;
  longint edge_number = 0;                // number of the coming clk edge
  int     cfg_edge_count = 0;             // cfg_clk rising edges, counting the coming one
  bit     rst_seen_low = 1'b1;
  bit     cfg_rst_seen_low = 1'b1;
  longint core_release_edge = 0;          // first clk edge that saw rst_n high again
  int     cfg_release_count = 0;          // first cfg_clk edge that saw cfg_rst_n high again
  int     cfg_reset_edge = 0;             // first cfg_clk edge that saw cfg_rst_n low
  longint cfg_release_edge = 0;
  longint ready_after_release = -1;       // first edge with s_bin_tready high after the last release
  bit     write_outstanding = 1'b0;
  bit     read_outstanding = 1'b0;
  bit     strict_ready = 1'b0;            // s_bin_tready must stay high
  longint ready_exempt_until = 0;
  int     ready_low_edges = 0;

  int     expected_queue[$];
  int     strain_received = 0;
  int     strain_expected_total = 0;
  longint tlast_edge[$];
  int     tlast_region[$];

  bit          offered_last = 1'b0;
  logic [63:0] offered_data;
  logic [15:0] offered_user;
  logic        offered_tlast;

  always @(sample_tick) begin : monitor
    edge_number = cycle + 1;
    bin_ready_seen = s_bin_tready === 1'b1;
    strain_valid_seen = m_strain_tvalid === 1'b1;
    bin_hs = s_bin_tvalid && bin_ready_seen;
    strain_hs = strain_valid_seen && m_strain_tready;
    aw_hs = 1'b0;
    w_hs = 1'b0;
    b_hs = 1'b0;
    ar_hs = 1'b0;
    r_hs = 1'b0;
    if (cfg_edge_next) begin
      cfg_edge_count++;
      aw_hs = s_axil_awvalid && s_axil_awready === 1'b1;
      w_hs = s_axil_wvalid && s_axil_wready === 1'b1;
      b_hs = s_axil_bvalid === 1'b1 && s_axil_bready;
      ar_hs = s_axil_arvalid && s_axil_arready === 1'b1;
      r_hs = s_axil_rvalid === 1'b1 && s_axil_rready;
      bresp_seen = s_axil_bresp;
      rresp_seen = s_axil_rresp;
      rdata_seen = s_axil_rdata;
      if (!cfg_rst_n && !cfg_rst_seen_low)
        cfg_reset_edge = cfg_edge_count;
      if (!cfg_rst_n)
        cfg_rst_seen_low = 1'b1;
      else if (cfg_rst_seen_low) begin
        cfg_rst_seen_low = 1'b0;
        cfg_release_count = cfg_edge_count;
        cfg_release_edge = edge_number;
        ready_after_release = -1;
      end
    end
    if (!rst_n)
      rst_seen_low = 1'b1;
    else if (rst_seen_low) begin
      rst_seen_low = 1'b0;
      core_release_edge = edge_number;
      ready_after_release = -1;
    end
    if (!bin_ready_seen)
      ready_low_edges++;
    if (rst_n && cfg_rst_n && bin_ready_seen && ready_after_release < 0)
      ready_after_release = edge_number;

    if (monitor_armed) begin
      check_outputs_known();
      if (!rst_n && (bin_hs || strain_hs))
        fail($sformatf("%s stream handshake while rst_n is low", bin_hs ? "bin" : "strain"));
      if (cfg_edge_next && !cfg_rst_n && (aw_hs || w_hs || ar_hs || b_hs || r_hs))
        fail($sformatf("AXI4-Lite handshake while cfg_rst_n is low (AW %b W %b B %b AR %b R %b, %0d cfg_clk edges after it fell)",
                       aw_hs, w_hs, b_hs, ar_hs, r_hs, cfg_edge_count - cfg_reset_edge));
      if (b_hs && !write_outstanding)
        fail("write response with no write outstanding");
      if (r_hs && !read_outstanding)
        fail("read response with no read outstanding");
      if (strict_ready && rst_n && cfg_rst_n && !bin_ready_seen && edge_number > ready_exempt_until)
        fail("s_bin_tready fell during back-to-back regions with the output ready");
      if (offered_last && rst_n) begin
        if (!strain_valid_seen)
          fail("m_strain_tvalid fell before its beat was taken");
        else if (m_strain_tdata !== offered_data || m_strain_tuser !== offered_user || m_strain_tlast !== offered_tlast)
          fail("strain beat changed while it waited for m_strain_tready");
      end
      if (strain_hs)
        check_strain_beat();
    end
    offered_last = rst_n && strain_valid_seen && !m_strain_tready;
    offered_data = m_strain_tdata;
    offered_user = m_strain_tuser;
    offered_tlast = m_strain_tlast;
    if (bin_hs || strain_hs || b_hs || r_hs)
      last_progress = edge_number;
  end

  function automatic void check_outputs_known();
    if (rst_n && cfg_rst_n && ($isunknown(s_bin_tready) || $isunknown(m_strain_tvalid)))
      fail("a stream control output is unknown after reset");
    if (strain_valid_seen && rst_n && $isunknown({m_strain_tdata, m_strain_tuser, m_strain_tlast}))
      fail("a strain beat holds unknown bits");
    if (cfg_edge_next && cfg_rst_n
        && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
      fail("an AXI4-Lite control output is unknown after reset");
  endfunction

  function automatic void check_strain_beat();
    int index;
    int region;
    logic [95:0] want;
    string detail;

    strain_received++;
    if (expected_queue.size() == 0) begin
      fail($sformatf("strain beat %0d arrived with none expected: data %h tuser %h tlast %b",
                     strain_received, m_strain_tdata, m_strain_tuser, m_strain_tlast));
      return;
    end
    index = expected_queue.pop_front();
    want = out_words[index];
    region = int'(want[95:88]);
    if (m_strain_tlast) begin
      tlast_edge.push_back(edge_number);
      tlast_region.push_back(region);
    end
    if (m_strain_tdata !== want[63:0] || m_strain_tuser !== want[79:64] || m_strain_tlast !== want[80]) begin
      detail = "";
      for (int core = 0; core < 4; core++)
        if (m_strain_tdata[core * 16 +: 16] !== want[core * 16 +: 16] || m_strain_tuser[core * 4 +: 4] !== want[64 + core * 4 +: 4])
          detail = {detail, $sformatf(" core %0d strain %0d flags %b, expected %0d flags %b;", core,
                    $signed(m_strain_tdata[core * 16 +: 16]), m_strain_tuser[core * 4 +: 4],
                    $signed(want[core * 16 +: 16]), want[64 + core * 4 +: 4])};
      fail($sformatf("case %s strain beat %0d (%s, region %0d bin %0d): expected data %h tuser %h tlast %b, got data %h tuser %h tlast %b;%s",
                     case_name, strain_received, index < case_lines ? $sformatf("out.hex line %0d", index + 1) : "appended region",
                     region, index - out_first[region], want[63:0], want[79:64], want[80],
                     m_strain_tdata, m_strain_tuser, m_strain_tlast, detail));
    end
  endfunction

  // STRAIN SINK
  int sink_mode = SINK_READY;
  int sink_ready_percent = 50;

  initial begin : strain_sink
    int delay;
    delay = 0;
    forever begin
      @(drive_tick);
      case (sink_mode)
        SINK_READY:
          m_strain_tready = 1'b1;
        SINK_RANDOM:
          m_strain_tready = random_below(100) < sink_ready_percent;
        SINK_AFTER_VALID:
          if (m_strain_tready) begin
            if (strain_hs)
              m_strain_tready = 1'b0;
          end else if (strain_valid_seen) begin
            if (delay == 0) begin
              m_strain_tready = 1'b1;
              delay = random_below(3);
            end else begin
              delay--;
            end
          end
        SINK_HOLD:
          m_strain_tready = 1'b0;
        default: ;
      endcase
    end
  end

  // WATCHDOG
  initial begin : watchdog
    forever begin
      clk_cycles(256);
      if (cycle > watchdog_cycles)
        fail($sformatf("watchdog: run %s passed %0d clk cycles", test_name, watchdog_cycles));
      if (cycle - last_progress > 30000)
        fail("watchdog: no handshake on any port for 30000 clk cycles");
    end
  end

  // AXI4-LITE MASTER
  // A transfer that the slave has partly taken is abandoned at a configuration reset. One that it has not
  // touched is held across the reset and must be taken on the third cfg_clk edge after release.
  int          write_ticket = 0;              // callers are served in order
  int          write_serving = 0;
  int          read_ticket = 0;
  int          read_serving = 0;
  bit          write_presented = 1'b0;
  bit          read_presented = 1'b0;
  longint      write_present_edge = 0;
  longint      read_present_edge = 0;
  int          write_aw_delay = 0;          // cfg_clk cycles from AW to W, negative for W first

  bit          write_request = 1'b0;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  logic [1:0]  write_response;
  bit          write_completed;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, output bit completed);
    int ticket;
    ticket = write_ticket++;
    wait (write_serving == ticket);
    write_address = address;
    write_data = data;
    write_strobes = strobes;
    write_request = 1'b1;
    wait (!write_request);
    response = write_response;
    completed = write_completed;
    trace($sformatf("write %h = %h: %s %0d", address, data, completed ? "response" : "abandoned", response));
    write_serving++;
  endtask

  initial begin : write_master
    forever begin
      wait (write_request);
      write_transfer(write_address, write_data, write_strobes, write_response, write_completed);
      write_request = 1'b0;
    end
  end

  task automatic write_transfer(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                output logic [1:0] response, output bit completed);
    bit aw_done;
    bit w_done;
    bit held;
    int waited;
    int aw_wait;
    int w_wait;

    aw_wait = write_aw_delay < 0 ? -write_aw_delay : 0;
    w_wait = write_aw_delay > 0 ? write_aw_delay : 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    held = 1'b0;
    completed = 1'b0;
    response = 2'bxx;
    waited = 0;
    cfg_tick();
    write_outstanding = 1'b1;
    write_presented = 1'b1;
    write_present_edge = cycle;
    forever begin
      if (!aw_done && waited >= aw_wait) begin
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
      end
      if (!w_done && waited >= w_wait) begin
        s_axil_wdata = data;
        s_axil_wstrb = strobes;
        s_axil_wvalid = 1'b1;
      end
      cfg_tick();
      waited++;
      if (!cfg_rst_n || cfg_rst_seen_low) begin
        if (aw_done || w_done) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          break;
        end
        held = 1'b1;
        waited = 0;
        continue;
      end
      if (s_axil_awvalid && aw_hs) begin
        s_axil_awvalid = 1'b0;
        aw_done = 1'b1;
        if (held && cfg_edge_count != cfg_release_count + 2)
          fail($sformatf("held write address taken on cfg_clk edge %0d after release, not the third", cfg_edge_count - cfg_release_count + 1));
      end
      if (s_axil_wvalid && w_hs) begin
        s_axil_wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (b_hs) begin
        if (!aw_done || !w_done)
          fail("write response before both address and data were taken");
        response = bresp_seen;
        completed = 1'b1;
        break;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI4-Lite write to %h got no response in %0d cfg_clk cycles", address, AXI_TIMEOUT));
        break;
      end
    end
    write_outstanding = 1'b0;
    write_presented = 1'b0;
  endtask

  bit          read_request = 1'b0;
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  int          read_latency;
  bit          read_completed;

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int latency, output bit completed);
    int ticket;
    ticket = read_ticket++;
    wait (read_serving == ticket);
    read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    response = read_response;
    latency = read_latency;
    completed = read_completed;
    trace($sformatf("read %h: %s %0d data %h latency %0d", address, completed ? "response" : "abandoned", response, data, latency));
    read_serving++;
  endtask

  initial begin : read_master
    forever begin
      wait (read_request);
      read_transfer(read_address, read_data, read_response, read_latency, read_completed);
      read_request = 1'b0;
    end
  end

  task automatic read_transfer(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                               output int latency, output bit completed);
    bit ar_done;
    bit held;
    int waited;
    longint accept_edge;

    ar_done = 1'b0;
    held = 1'b0;
    completed = 1'b0;
    response = 2'bxx;
    data = 'x;
    latency = 0;
    waited = 0;
    accept_edge = 0;
    cfg_tick();
    read_outstanding = 1'b1;
    read_presented = 1'b1;
    read_present_edge = cycle;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      cfg_tick();
      waited++;
      if (!cfg_rst_n || cfg_rst_seen_low) begin
        if (ar_done) begin
          s_axil_arvalid = 1'b0;
          break;
        end
        held = 1'b1;
        waited = 0;
        continue;
      end
      if (s_axil_arvalid && ar_hs) begin
        s_axil_arvalid = 1'b0;
        ar_done = 1'b1;
        accept_edge = edge_number;
        if (held && cfg_edge_count != cfg_release_count + 2)
          fail($sformatf("held read address taken on cfg_clk edge %0d after release, not the third", cfg_edge_count - cfg_release_count + 1));
      end
      if (r_hs) begin
        if (!ar_done)
          fail("read response before the address was taken");
        response = rresp_seen;
        data = rdata_seen;
        latency = int'(edge_number - accept_edge);
        completed = 1'b1;
        break;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of %h got no response in %0d cfg_clk cycles", address, AXI_TIMEOUT));
        break;
      end
    end
    read_outstanding = 1'b0;
    read_presented = 1'b0;
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [1:0] want);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, 4'hF, response, completed);
    if (completed && response !== want)
      fail($sformatf("write of %h to %h answered %0d, expected %0d", data, address, response, want));
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] want, logic [31:0] mask, logic [1:0] want_response);
    logic [31:0] data;
    logic [1:0] response;
    int latency;
    bit completed;
    axi_read(address, data, response, latency, completed);
    if (!completed)
      return;
    if (response !== want_response)
      fail($sformatf("read of %h answered %0d, expected %0d", address, response, want_response));
    else if (want_response == OKAY && (data & mask) !== (want & mask))
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, want, mask));
  endtask

  // SETTINGS
  logic [31:0] staging   [SETTINGS];
  logic [31:0] committed [SETTINGS];
  bit          config_started [MAX_REGIONS];
  bit          config_done    [MAX_REGIONS];
  bit          region_configured [MAX_REGIONS];
  bit          capture_done_seen = 1'b0;

  function automatic logic [31:0] setting_default(int index);
    case (index)
      0: return 32'h0000_2000;
      1: return 32'h0000_0100;
      2: return 32'h0000_0007;
      3: return 32'h0000_1000;
      default: return 32'h0000_0003;
    endcase
  endfunction

  function automatic logic [31:0] setting_mask(int index);
    case (index)
      0: return 32'h0000_FFFF;
      1: return 32'h00FF_FFFF;
      2: return 32'h0000_000F;
      3: return 32'h0000_FFFF;
      default: return 32'h0000_0007;
    endcase
  endfunction

  function automatic logic [15:0] setting_address(int index);
    return ADDR_THRESHOLD + 16'(index * 4);
  endfunction

  function automatic void settings_to_defaults();
    for (int i = 0; i < SETTINGS; i++) begin
      staging[i] = setting_default(i);
      committed[i] = setting_default(i);
    end
  endfunction

  function automatic bit settings_match(int region);
    for (int i = 0; i < SETTINGS; i++)
      if (committed[i] !== region_setting(region, i))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit needs_config(int region);
    return region_kind(region) == 1 || !settings_match(region);
  endfunction

  task automatic note_status(logic [31:0] status);
    if (status[2])
      capture_done_seen = 1'b1;
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    int latency;
    bit completed;
    axi_read(ADDR_STATUS, status, response, latency, completed);
    if (completed && response !== OKAY)
      fail($sformatf("STATUS read answered %0d", response));
    if (completed)
      note_status(status);
  endtask

  task automatic stage_settings(int region);
    for (int i = 0; i < SETTINGS; i++)
      if (staging[i] !== region_setting(region, i)) begin
        write_expect(setting_address(i), region_setting(region, i), OKAY);
        staging[i] = region_setting(region, i);
      end
  endtask

  task automatic commit_settings(logic [31:0] command);
    write_expect(ADDR_COMMAND, command, OKAY);
    if (command[0])
      for (int i = 0; i < SETTINGS; i++)
        committed[i] = staging[i];
    ready_exempt_until = cycle + 256;
  endtask

  // Capture regions commit their settings words with the arm, as both command bits may be set together.
  task automatic configure_region(int region);
    logic [31:0] status;
    bit commit;

    trace($sformatf("configure region %0d", region));
    config_started[region] = 1'b1;
    ready_exempt_until = cycle + 1000000;
    stage_settings(region);
    commit = !settings_match(region);
    if (region_kind(region) == 1) begin
      write_expect(ADDR_STATUS, 32'h0, OKAY);
      capture_done_seen = 1'b0;
      commit_settings({30'd0, 1'b1, commit});
      read_status(status);
      if (!status[1])
        fail($sformatf("STATUS %h does not show the capture armed for region %0d", status, region));
    end else if (commit) begin
      commit_settings(32'h1);
    end
    region_configured[region] = 1'b1;
    config_done[region] = 1'b1;
    ready_exempt_until = cycle + 256;
  endtask

  task automatic clear_region_configs();
    for (int r = 0; r < MAX_REGIONS; r++) begin
      config_started[r] = 1'b0;
      config_done[r] = 1'b0;
      region_configured[r] = 1'b0;
    end
  endtask

  // BASELINE IMAGE
  int          base_state [4][1536];
  logic [31:0] base_word  [4][1536];
  logic [31:0] base_new   [4][1536];

  task automatic baseline_capture_begin(int region);
    int bin;
    for (int i = in_first[region]; i < in_first[region] + in_count[region]; i++) begin
      if (!beat_capture[i])
        continue;
      bin = beat_bin[i];
      for (int core = 0; core < 4; core++) begin
        base_new[core][bin] = core_word(in_words[i][127:0], core);
        if (base_state[core][bin] == BASE_KNOWN)
          base_state[core][bin] = BASE_EITHER;
      end
    end
  endtask

  task automatic baseline_capture_end(int region);
    int bin;
    for (int i = in_first[region]; i < in_first[region] + in_count[region]; i++) begin
      if (!beat_capture[i])
        continue;
      bin = beat_bin[i];
      for (int core = 0; core < 4; core++) begin
        base_word[core][bin] = base_new[core][bin];
        base_state[core][bin] = BASE_KNOWN;
      end
    end
  endtask

  task automatic wait_capture_done(int region);
    logic [31:0] status;
    int polls;
    polls = 0;
    while (!capture_done_seen) begin
      read_status(status);
      polls++;
      if (polls > 200) begin
        fail($sformatf("STATUS never showed the capture of region %0d done", region));
        return;
      end
    end
    baseline_capture_end(region);
  endtask

  function automatic logic [15:0] baseline_address(int core, int bin);
    return ADDR_BASELINE + 16'(core * 16'h2000) + 16'(bin * 4);
  endfunction

  int window_reads = 0;
  int window_max_latency = 0;
  int core_reset_epoch = 0;

  // A read that meets a core reset may end with SLVERR, and a read of a bin under capture may give
  // either word.
  task automatic window_check(int core, int bin, output bit completed);
    logic [31:0] data;
    logic [1:0] response;
    int latency;
    int epoch;
    bit reset_met;

    epoch = core_reset_epoch;
    axi_read(baseline_address(core, bin), data, response, latency, completed);
    if (!completed)
      return;
    reset_met = epoch != core_reset_epoch || !rst_n;
    window_reads++;
    if (latency > window_max_latency)
      window_max_latency = latency;
    if (latency > WINDOW_BOUND)
      fail($sformatf("window read of core %0d bin %0d answered %0d core cycles after its address", core, bin, latency));
    if (bin > LAST_BIN) begin
      if (response !== SLVERR)
        fail($sformatf("window read of core %0d bin %0d answered %0d, expected SLVERR", core, bin, response));
      return;
    end
    if (response === SLVERR && reset_met)
      return;
    if (response !== OKAY) begin
      fail($sformatf("window read of core %0d bin %0d answered %0d, expected OKAY", core, bin, response));
      return;
    end
    case (base_state[core][bin])
      BASE_KNOWN:
        if (data !== base_word[core][bin])
          fail($sformatf("window read of core %0d bin %0d gave %h, captured %h", core, bin, data, base_word[core][bin]));
      BASE_EITHER:
        if (data !== base_word[core][bin] && data !== base_new[core][bin])
          fail($sformatf("window read of core %0d bin %0d gave %h, neither the old %h nor the new %h", core, bin, data,
                         base_word[core][bin], base_new[core][bin]));
      default: ;
    endcase
  endtask

  // BIN SOURCE
  int     gap_percent = 0;
  int     gap_before [int];                 // beat index to idle cycles ahead of it
  bit     source_abort = 1'b0;
  bit     framing_checks = 1'b0;
  bit     mid_commits = 1'b1;
  int     mid_commit_beats = 32;
  int     current_region = -1;
  int     region_accepted = 0;
  int     beats_accepted = 0;
  bit     source_running = 1'b0;
  bit     finished_flag;
  int     captures_pending = 0;

  task automatic send_beat(int index, output bit accepted);
    int gaps;
    gaps = 0;
    if (gap_before.exists(index))
      gaps = gap_before[index];
    else if (gap_percent > 0)
      while (gaps < 6 && random_below(100) < gap_percent)
        gaps++;
    if (gaps > 0) begin
      s_bin_tvalid = 1'b0;
      clk_cycles(gaps);
    end
    accepted = 1'b0;
    if (source_abort)
      return;
    s_bin_tdata = in_words[index][127:0];
    s_bin_tuser = in_words[index][128];
    s_bin_tlast = in_words[index][129];
    s_bin_tvalid = 1'b1;
    forever begin
      @(drive_tick);
      if (source_abort)
        return;
      if (bin_hs)
        break;
    end
    s_bin_tvalid = 1'b0;
    accepted = 1'b1;
    beats_accepted++;
    region_accepted++;
  endtask

  task automatic framing_check_beat(int index, output bit accepted);
    logic [31:0] status;
    read_status(status);
    if (status[3])
      fail($sformatf("STATUS framing bit set before input beat %0d", index));
    send_beat(index, accepted);
    if (!accepted)
      return;
    clk_cycles(FRAMING_SETTLE);
    read_status(status);
    if (!status[3])
      fail($sformatf("STATUS framing bit not set after input beat %0d (%s)", index,
                     in_words[index][128] ? "region started inside another" : "beat outside a region"));
    write_expect(ADDR_STATUS, 32'h0, OKAY);
    read_status(status);
    if (status[3])
      fail("STATUS framing bit still set after a write to STATUS");
  endtask

  task automatic push_expected(int region);
    for (int i = 0; i < out_count[region]; i++)
      expected_queue.push_back(out_first[region] + i);
    strain_expected_total += out_count[region];
  endtask

  bit source_request = 1'b0;
  int source_region;
  bit source_finished;

  task automatic play_region(int region, output bit finished);
    wait (!source_request);
    source_region = region;
    source_request = 1'b1;
    wait (!source_request);
    finished = source_finished;
  endtask

  initial begin : bin_source
    forever begin
      wait (source_request);
      source_running = 1'b1;
      send_region(source_region, source_finished);
      source_running = 1'b0;
      source_request = 1'b0;
    end
  end

  // Sends every beat of one region. Returns early when a reset aborts the source.
  task automatic send_region(int region, output bit finished);
    int next;
    bit accepted;
    bit mid_wanted;

    finished = 1'b0;
    next = region + 1;
    if (!config_done[region]) begin
      if (config_started[region])
        wait (config_done[region]);
      else if (needs_config(region))
        configure_region(region);
      else
        config_done[region] = 1'b1;
    end
    if (source_abort)
      return;
    trace($sformatf("region %0d starts, %0d beats", region, in_count[region]));
    push_expected(region);
    if (region_kind(region) == 1)
      baseline_capture_begin(region);
    current_region = region;
    region_accepted = 0;
    mid_wanted = mid_commits && next < region_total && (region_flags(next) & 1) != 0;
    for (int i = in_first[region]; i < in_first[region] + in_count[region]; i++) begin
      if (framing_checks && beat_framing[i])
        framing_check_beat(i, accepted);
      else
        send_beat(i, accepted);
      if (!accepted)
        return;
      if (mid_wanted && !config_started[next] && region_accepted >= mid_commit_beats)
        start_config(next);
    end
    if (region_kind(region) == 1) begin
      captures_pending++;
      fork
        begin
          wait_capture_done(region);
          captures_pending--;
        end
      join_none
    end
    if (mid_wanted && !config_started[next]) begin
      clk_cycles(8);
      start_config(next);
    end
    finished = 1'b1;
  endtask

  task automatic wait_captures();
    wait (captures_pending == 0);
  endtask

  task automatic start_config(int region);
    config_started[region] = 1'b1;
    fork
      configure_region(region);
    join_none
  endtask

  task automatic play_regions(int first, int last);
    bit finished;
    for (int r = first; r <= last; r++) begin
      play_region(r, finished);
      if (!finished)
        return;
    end
  endtask

  task automatic wait_drain(int limit, int idle);
    int waited;
    waited = 0;
    while (expected_queue.size() != 0 && waited < limit) begin
      @(drive_tick);
      waited++;
    end
    if (expected_queue.size() != 0) begin
      fail($sformatf("%0d strain beats still missing %0d clk cycles after the last input; next is out.hex line %0d",
                     expected_queue.size(), limit, expected_queue[0] + 1));
      return;
    end
    clk_cycles(idle);
  endtask

  // RESETS
  task automatic core_reset_assert();
    trace("rst_n low");
    rst_n = 1'b0;
    core_reset_epoch++;
    source_abort = 1'b1;
    strain_expected_total -= expected_queue.size();
    expected_queue.delete();
    strict_ready = 1'b0;
  endtask

  task automatic core_reset_release();
    trace("rst_n high");
    rst_n = 1'b1;
    ready_after_release = -1;
    source_abort = 1'b0;
  endtask

  task automatic cfg_reset_assert();
    trace("cfg_rst_n low");
    cfg_rst_n = 1'b0;
    settings_to_defaults();
  endtask

  task automatic cfg_reset_release();
    trace("cfg_rst_n high");
    cfg_rst_n = 1'b1;
    ready_after_release = -1;
  endtask

  // s_bin_tready must rise within READY_BOUND core cycles of the later release.
  task automatic check_ready_after_release(string what);
    longint release_edge;
    int waited;
    waited = 0;
    while (ready_after_release < 0 && waited < 4 * READY_BOUND) begin
      @(drive_tick);
      waited++;
    end
    release_edge = core_release_edge > cfg_release_edge ? core_release_edge : cfg_release_edge;
    if (ready_after_release < 0)
      fail($sformatf("s_bin_tready did not rise after %s", what));
    else if (ready_after_release - release_edge > READY_BOUND)
      fail($sformatf("s_bin_tready rose %0d clk cycles after %s, more than %0d", ready_after_release - release_edge, what, READY_BOUND));
  endtask

  task automatic power_up(int core_cycles, int config_cycles);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    settings_to_defaults();
    clear_region_configs();
    for (int core = 0; core < 4; core++)
      for (int bin = 0; bin <= LAST_BIN; bin++) begin
        base_state[core][bin] = BASE_UNDEFINED;
        base_word[core][bin] = '0;
        base_new[core][bin] = '0;
      end
    // Outputs are judged only once the resets have had time to act.
    fork
      begin
        clk_cycles(6);
        monitor_armed = 1'b1;
      end
    join_none
    fork
      begin
        clk_cycles(core_cycles);
        rst_n = 1'b1;
      end
      begin
        cfg_cycles(config_cycles);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  // FULL-SCALE REGIONS
  // The cases keep well inside the input range, so regions of full-scale bins are appended here with their
  // strain beats worked out from the arithmetic of the interface. The baseline is one word for every bin.
  localparam int DIRECTED_BINS = 48;
  localparam int CORDIC_ANGLE [16] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  logic [31:0] directed_words [4][DIRECTED_BINS];
  int          model_strain [4][DIRECTED_BINS];
  logic [3:0]  model_flags  [4][DIRECTED_BINS];

  function automatic longint wrap_signed(longint value, int bits);
    longint span;
    span = longint'(1) << bits;
    value = value & (span - 1);
    return value >= span / 2 ? value - span : value;
  endfunction

  // Two's-complement width without redundant sign bits
  function automatic int signed_width(longint value);
    longint rest;
    int width;
    rest = value < 0 ? -value - 1 : value;
    width = 1;
    while (rest != 0) begin
      rest = rest >>> 1;
      width++;
    end
    return width;
  endfunction

  function automatic void cordic(longint x_in, longint y_in, output int angle, output longint magnitude);
    longint x;
    longint y;
    longint z;
    longint x_next;
    x = x_in * 4;
    y = y_in * 4;
    z = 0;
    if (x < 0 && y >= 0) begin
      x_next = y;
      y = -x;
      z = 65536;
      x = x_next;
    end else if (x < 0) begin
      x_next = -y;
      y = x;
      z = -65536;
      x = x_next;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + CORDIC_ANGLE[i];
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - CORDIC_ANGLE[i];
      end
      x = x_next;
    end
    angle = int'(wrap_signed((z + 2) >>> 2, 16));
    magnitude = x >>> 2;
  endfunction

  function automatic void mix(logic [31:0] word, logic [31:0] base, output longint mixed_i, output longint mixed_q);
    longint xi;
    longint xq;
    longint bi;
    longint bq;
    xi = longint'($signed(word[31:16]));
    xq = longint'($signed(word[15:0]));
    bi = longint'($signed(base[31:16]));
    bq = longint'($signed(base[15:0]));
    mixed_i = (xi * bi + xq * bq + 4096) >>> 13;
    mixed_q = (xq * bi - xi * bq + 4096) >>> 13;
  endfunction

  function automatic longint full_window_amplitude(logic [31:0] word, logic [31:0] base);
    longint mixed_i;
    longint mixed_q;
    longint amplitude;
    int angle;
    mix(word, base, mixed_i, mixed_q);
    cordic(16 * mixed_i, 16 * mixed_q, angle, amplitude);
    return amplitude;
  endfunction

  function automatic void model_core(int core, int count, logic [31:0] base, logic [31:0] values [SETTINGS]);
    longint mixed_i [DIRECTED_BINS];
    longint mixed_q [DIRECTED_BINS];
    longint lag_i [DIRECTED_BINS];
    longint lag_q [DIRECTED_BINS];
    int     phase [DIRECTED_BINS];
    longint amplitude [DIRECTED_BINS];
    int     shift [DIRECTED_BINS];
    bit     low [DIRECTED_BINS];
    bit     reseed [DIRECTED_BINS];
    longint unwrapped [DIRECTED_BINS];
    longint rounded_i;
    longint rounded_q;
    longint last_i;
    longint last_q;
    longint sum_i;
    longint sum_q;
    longint lag_sum_i;
    longint lag_sum_q;
    longint unused;
    longint total;
    longint difference;
    longint product;
    int     normal;
    int     measured;
    int     error;
    int     slope;
    longint step;
    int     gauge_length;
    bit     flagged;

    // Mixer and lag product
    last_i = 0;
    last_q = 0;
    for (int n = 0; n < count; n++) begin
      mix(directed_words[core][n], base, mixed_i[n], mixed_q[n]);
      rounded_i = (mixed_i[n] + 2) >>> 2;
      rounded_q = (mixed_q[n] + 2) >>> 2;
      lag_i[n] = n == 0 ? 0 : rounded_i * last_i + rounded_q * last_q;
      lag_q[n] = n == 0 ? 0 : rounded_q * last_i - rounded_i * last_q;
      last_i = rounded_i;
      last_q = rounded_q;
    end

    // Windows, normalizer and both CORDICs
    for (int n = 0; n < count; n++) begin
      sum_i = 0;
      sum_q = 0;
      lag_sum_i = 0;
      lag_sum_q = 0;
      for (int k = (n > 15 ? n - 15 : 0); k <= n; k++) begin
        sum_i += mixed_i[k];
        sum_q += mixed_q[k];
        lag_sum_i += lag_i[k];
        lag_sum_q += lag_q[k];
      end
      normal = signed_width(lag_sum_i) > signed_width(lag_sum_q) ? signed_width(lag_sum_i) : signed_width(lag_sum_q);
      normal = normal > 23 ? normal - 23 : 0;
      cordic(sum_i, sum_q, phase[n], amplitude[n]);
      cordic(lag_sum_i >>> normal, lag_sum_q >>> normal, shift[n], unused);
      low[n] = amplitude[n] < longint'(values[1][23:0]);
    end

    // Unwrap tracker
    slope = 0;
    total = 0;
    reseed[0] = 1'b0;
    unwrapped[0] = 0;
    for (int n = 1; n < count; n++) begin
      measured = int'(wrap_signed(phase[n] - phase[n - 1], 16));
      error = int'(wrap_signed(measured - slope, 16));
      reseed[n] = (error < 0 ? -error : error) > int'(values[0][15:0]) || low[n];
      if (reseed[n]) begin
        step = shift[n];
        slope = shift[n];
      end else begin
        step = slope + error;
        slope = int'(wrap_signed(slope + (error >>> values[4][2:0]), 16));
      end
      total = (total + step) & 64'h3F_FFFF;
      unwrapped[n] = total;
    end

    // Gauge, scale and flags
    gauge_length = int'(values[2][3:0]) + 1;
    for (int n = 0; n < count; n++) begin
      difference = wrap_signed(unwrapped[n] - (n >= gauge_length ? unwrapped[n - gauge_length] : 0), 22);
      product = (difference * longint'(values[3][15:0]) + 32768) >>> 16;
      model_strain[core][n] = product > 32767 ? 32767 : product < -32768 ? -32768 : int'(product);
      flagged = 1'b0;
      for (int m = n - gauge_length + 1; m <= n; m++)
        if (m >= 0 && reseed[m])
          flagged = 1'b1;
      model_flags[core][n] = {longint'(model_strain[core][n]) != product, flagged,
                              low[n] || (n >= gauge_length && low[n - gauge_length]), n < gauge_length + 15};
    end
  endfunction

  function automatic void constant_bins(logic [31:0] words [4]);
    for (int core = 0; core < 4; core++)
      for (int n = 0; n < DIRECTED_BINS; n++)
        directed_words[core][n] = words[core];
  endfunction

  // Bins of the largest radius that keeps both parts within 16 bits, turning by a fixed step per bin
  function automatic void ramp_bins(int steps [4]);
    real turn;
    for (int core = 0; core < 4; core++)
      for (int n = 0; n < DIRECTED_BINS; n++) begin
        turn = 2.0 * 3.141592653589793 * real'(n * steps[core]) / 65536.0;
        directed_words[core][n] = {16'($rtoi($floor(32767.0 * $cos(turn) + 0.5))), 16'($rtoi($floor(32767.0 * $sin(turn) + 0.5)))};
      end
  endfunction

  // Appends a region of the directed bins to the loaded case, with its expected beats unless it is a capture
  task automatic append_region(int kind, logic [31:0] values [SETTINGS], logic [31:0] base, int count);
    int region;
    logic [63:0] data;
    logic [15:0] user;

    region = region_total;
    cfg_words[region * 8] = 32'(kind);
    for (int i = 0; i < SETTINGS; i++)
      cfg_words[region * 8 + 1 + i] = values[i];
    cfg_words[region * 8 + 6] = 32'(count);
    cfg_words[region * 8 + 7] = 32'h0;
    if (kind == 0)
      for (int core = 0; core < 4; core++)
        model_core(core, count, base, values);

    in_first[region] = in_total;
    in_count[region] = count;
    out_first[region] = kind == 0 ? out_total : -1;
    out_count[region] = kind == 0 ? count : 0;
    for (int n = 0; n < count; n++) begin
      in_words[in_total] = {8'(region), 6'd0, n == count - 1, n == 0, directed_words[3][n], directed_words[2][n],
                            directed_words[1][n], directed_words[0][n]};
      beat_bin[in_total] = n;
      beat_capture[in_total] = kind == 1;
      beat_framing[in_total] = 1'b0;
      in_total++;
      if (kind == 0) begin
        for (int core = 0; core < 4; core++) begin
          data[core * 16 +: 16] = 16'(model_strain[core][n]);
          user[core * 4 +: 4] = model_flags[core][n];
        end
        out_words[out_total] = {8'(region), 7'd0, n == count - 1, user, data};
        out_total++;
      end
    end
    region_total++;
  endtask

  // Full-scale bins against a baseline of -32768 in both parts. On the axes the floor sits exactly at the
  // full-window amplitude of core 0, then one above it, so that the magnitude is checked to the unit. The
  // diagonal (-32768, -32768) gives |S| = 2^22, the largest sum allowed. The ramps turn at full scale, and
  // the gauge of core 2 clips.
  task automatic run_full_scale();
    logic [31:0] base;
    logic [31:0] values [SETTINGS];
    longint      amplitude;
    int          first;

    base = 32'h8000_8000;
    first = region_total;
    for (int i = 0; i < SETTINGS; i++)
      values[i] = staging[i];
    constant_bins('{base, base, base, base});
    append_region(1, values, base, DIRECTED_BINS);

    constant_bins('{32'h8000_0000, 32'h0000_8000, 32'h7FFF_0000, 32'h0000_7FFF});
    amplitude = full_window_amplitude(directed_words[0][0], base);
    values = '{32'h0000_2000, 32'(amplitude), 32'h0000_000F, 32'h0000_FFFF, 32'h0000_0003};
    append_region(0, values, base, DIRECTED_BINS);
    values = '{32'h0000_0000, 32'(amplitude + 1), 32'h0000_0000, 32'h0000_8000, 32'h0000_0000};
    append_region(0, values, base, DIRECTED_BINS);

    constant_bins('{32'h8000_8000, 32'h7FFF_7FFF, 32'h7FFF_8000, 32'h8000_7FFF});
    amplitude = full_window_amplitude(directed_words[0][0], base);
    values = '{32'h0000_FFFF, 32'(amplitude), 32'h0000_0007, 32'h0000_FFFF, 32'h0000_0007};
    append_region(0, values, base, DIRECTED_BINS);

    ramp_bins('{1024, -2048, 3000, -600});
    values = '{32'h0000_2000, 32'h0000_1000, 32'h0000_000F, 32'h0000_FFFF, 32'h0000_0002};
    append_region(0, values, base, DIRECTED_BINS);

    play_regions(first, region_total - 1);
    wait_drain(4000, 64);
    wait_captures();
  endtask

  // Every run reads the ID register once.
  task automatic check_id();
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
  endtask

  task automatic finish_run();
    if (strain_received != strain_expected_total)
      fail($sformatf("%0d strain beats received, %0d expected", strain_received, strain_expected_total));
    if (error_count != 0) begin
      max_errors = error_count + 1;
      fail($sformatf("%0d errors", error_count));
    end
    $display("run %s: %0d beats in, %0d strain beats checked, %0d window reads (longest %0d core cycles), %0d clk cycles",
             test_name, beats_accepted, strain_received, window_reads, window_max_latency, cycle);
    @(drive_tick);
    $display("BENCH PASS");
    $finish;
  endtask

  // RUNS
  task automatic run_workload();
    int largest;
    int pairs;
    longint interval;

    load_case("workload");
    watchdog_cycles = 30000;
    power_up(24, 12);
    check_id();
    fork
      begin
        wait (beats_accepted > 0);
        strict_ready = 1'b1;
      end
    join_none
    play_regions(0, region_total - 1);
    strict_ready = 1'b0;
    wait_drain(4000, 64);

    // Last beats of consecutive regions that needed no setting change between them
    largest = 0;
    pairs = 0;
    for (int i = 1; i < tlast_edge.size(); i++)
      if (tlast_region[i] == tlast_region[i - 1] + 1 && !region_configured[tlast_region[i]]) begin
        interval = tlast_edge[i] - tlast_edge[i - 1];
        pairs++;
        if (interval > largest)
          largest = int'(interval);
      end
    if (pairs == 0)
      fail("no pair of back-to-back regions to measure");
    if (largest > INTERVAL_BOUND)
      fail($sformatf("last beats of back-to-back regions %0d clk cycles apart, more than %0d", largest, INTERVAL_BOUND));
    $display("FIGURE region_interval_cycles %0d", largest);
  endtask

  task automatic run_backpressure();
    load_case("short");
    watchdog_cycles = 30000;
    power_up(24, 12);
    check_id();

    // Capture with the sink holding TREADY low throughout
    sink_mode = SINK_HOLD;
    play_region(0, finished_flag);
    wait_captures();
    if (strain_received != 0)
      fail("strain beats during the capture");

    // A sink that raises TREADY only once it sees TVALID
    sink_mode = SINK_AFTER_VALID;
    play_regions(1, 2);

    // Random TREADY and input gaps, then a long stall
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 40;
    gap_percent = 25;
    play_region(3, finished_flag);
    fork
      begin
        wait (current_region == 4 && region_accepted >= 10);
        sink_mode = SINK_HOLD;
        ready_low_edges = 0;
        clk_cycles(600);
        if (ready_low_edges == 0)
          fail("s_bin_tready never fell during a 600-cycle output stall");
        sink_mode = SINK_RANDOM;
        sink_ready_percent = 70;
      end
    join_none
    gap_percent = 10;
    play_regions(4, 5);
    sink_mode = SINK_AFTER_VALID;
    play_region(6, finished_flag);
    gap_percent = 0;
    wait_drain(4000, 64);
  endtask

  // Output stutter around a macro boundary. The sink fills the output FIFO until the input stops, then
  // takes beats one at a time with 0 to 4 idle cycles between them, so the lanes advance in every phase
  // while the baseline reads cross the boundary. The hold starts early by the number of beats that the
  // FIFO and the pipeline take in after the output stops, measured once, so that the input stops a few
  // bins ahead of the boundary.
  int fill_depth = -1;

  task automatic hold_until_stopped(int region, output int taken);
    int stopped;
    int waited;
    int start;
    start = region_accepted;
    sink_mode = SINK_MANUAL;
    m_strain_tready = 1'b0;
    stopped = 0;
    waited = 0;
    while (stopped < 4 && waited < 600) begin
      @(drive_tick);
      waited++;
      stopped = bin_ready_seen ? 0 : stopped + 1;
    end
    if (stopped < 4)
      fail($sformatf("the input never stopped while the output was held (region %0d)", region));
    taken = region_accepted - start;
  endtask

  task automatic stutter(int region, int boundary, int pops, int phase);
    int taken;
    if (fill_depth < 0) begin
      wait (current_region == region && region_accepted >= 64);
      hold_until_stopped(region, fill_depth);
      sink_mode = SINK_READY;
      trace($sformatf("the input stops %0d beats after the output", fill_depth));
    end
    wait (current_region == region && region_accepted >= boundary - 6 - fill_depth);
    hold_until_stopped(region, taken);
    trace($sformatf("stutter in region %0d from bin %0d", region, region_accepted));
    for (int p = 0; p < pops; p++) begin
      m_strain_tready = 1'b1;
      @(drive_tick);
      m_strain_tready = 1'b0;
      clk_cycles((p + phase) % 5);
    end
    sink_mode = SINK_READY;
  endtask

  task automatic run_sram_stall();
    load_case("boundary");
    watchdog_cycles = 40000;
    power_up(24, 12);
    check_id();

    // Input gaps at the boundaries during the capture
    for (int bin = 500; bin < 530; bin++) begin
      gap_before[in_first[0] + bin] = bin % 4;
      gap_before[in_first[0] + bin + 512] = (bin + 1) % 4;
    end
    play_region(0, finished_flag);

    // Output stutter at both boundaries
    fork
      begin
        stutter(1, 512, 48, 0);
        stutter(1, 1024, 48, 2);
      end
    join_none
    play_region(1, finished_flag);

    // Input gaps and stutter in other phases
    for (int bin = 500; bin < 530; bin++) begin
      gap_before[in_first[2] + bin] = (bin * 3) % 5;
      gap_before[in_first[2] + bin + 512] = (bin * 3 + 1) % 5;
    end
    fork
      begin
        stutter(2, 512, 48, 1);
        stutter(2, 1024, 48, 3);
      end
    join_none
    play_region(2, finished_flag);
    wait_drain(4000, 64);
  endtask

  task automatic run_regions();
    load_case("regions");
    watchdog_cycles = 40000;
    power_up(24, 12);
    check_id();
    framing_checks = 1'b1;
    play_regions(0, region_total - 1);
    wait_drain(4000, 64);
    if (captures_pending != 0)
      fail("a capture was never seen done in STATUS");
  endtask

  bit window_reader_on = 1'b0;
  bit window_reader_idle = 1'b1;

  task automatic window_reader();
    int edge_bins[17] = '{0, 1, 255, 510, 511, 512, 513, 767, 1022, 1023, 1024, 1025, 1300, 1534, 1535, 1536, 2047};
    int step;
    int core;
    int bin;
    bit completed;
    step = 0;
    window_reader_idle = 1'b0;
    while (window_reader_on) begin
      core = step % 4;
      bin = step < 68 ? edge_bins[step / 4] : random_below(step % 7 == 0 ? 2048 : 1536);
      window_check(core, bin, completed);
      step++;
    end
    window_reader_idle = 1'b1;
  endtask

  task automatic run_window();
    load_case("regions");
    watchdog_cycles = 40000;
    power_up(24, 12);
    check_id();
    window_reader_on = 1'b1;
    fork
      window_reader();
    join_none

    // Output stalled in the middle of the long region
    fork
      begin
        wait (current_region == 1 && region_accepted >= 600);
        sink_mode = SINK_HOLD;
        clk_cycles(500);
        sink_mode = SINK_READY;
      end
    join_none
    play_regions(0, region_total - 1);
    wait_drain(4000, 64);
    window_reader_on = 1'b0;
    wait (window_reader_idle);
    if (captures_pending != 0)
      fail("a capture was never seen done in STATUS");
    if (window_reads < 100)
      fail($sformatf("only %0d window reads", window_reads));
  endtask

  // Region r2 of the basic case is cut by rst_n alone, with a window read waiting and a capture armed.
  // Region r3's settings are written partly before and partly during the reset and committed in it.
  task automatic run_reset_core();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    int latency;
    bit completed;
    bit read_done;
    logic [1:0] read_response;

    load_case("basic");
    watchdog_cycles = 40000;
    power_up(24, 12);
    check_id();
    play_regions(0, 1);
    wait_captures();

    fork
      play_region(2, finished_flag);
    join_none
    wait (current_region == 2 && region_accepted >= 30);
    write_expect(ADDR_COMMAND, 32'h2, OKAY);
    read_status(status);
    if (!status[1])
      fail($sformatf("STATUS %h does not show the capture armed", status));
    wait (region_accepted >= 60);
    write_expect(ADDR_THRESHOLD, region_setting(3, 0), OKAY);
    write_expect(ADDR_FLOOR, region_setting(3, 1), OKAY);
    staging[0] = region_setting(3, 0);
    staging[1] = region_setting(3, 1);

    // Window read of a macro that processing holds, then the reset while it waits
    wait (region_accepted >= 100);
    read_done = 1'b0;
    fork
      begin
        axi_read(baseline_address(1, 7), data, read_response, latency, completed);
        read_done = 1'b1;
      end
    join_none
    wait (read_presented);
    while (!read_done && s_axil_arvalid)
      @(drive_tick);
    clk_cycles(2);
    if (read_done)
      fail("window read of a macro in use answered before the reset");
    core_reset_assert();
    wait (read_done);
    if (read_response !== SLVERR)
      fail($sformatf("window read in flight at a core reset answered %0d, expected SLVERR", read_response));

    // Requests during the core reset
    clk_cycles(10);
    read_status(status);
    if (status[3:0] !== 4'b0001)
      fail($sformatf("STATUS %h during a core reset, expected bit 0 alone", status));
    write_expect(ADDR_COMMAND, 32'h2, SLVERR);
    read_expect(baseline_address(0, 3), 32'h0, 32'h0, SLVERR);
    write_expect(ADDR_GAUGE, region_setting(3, 2), OKAY);
    staging[2] = region_setting(3, 2);
    commit_settings(32'h1);
    write_expect(ADDR_SCALE, region_setting(3, 3), OKAY);
    write_expect(setting_address(4), region_setting(3, 4), OKAY);
    for (int i = 0; i < SETTINGS; i++)
      staging[i] = region_setting(3, i);

    // The capture bit is refused and the commit beside it still goes in, so region r3 runs on the whole set
    write_expect(ADDR_COMMAND, 32'h3, SLVERR);
    for (int i = 0; i < SETTINGS; i++)
      committed[i] = staging[i];
    read_status(status);
    if (status[3:0] !== 4'b0001)
      fail($sformatf("STATUS %h after a refused capture in core reset, expected bit 0 alone", status));
    read_expect(ADDR_THRESHOLD, region_setting(3, 0), 32'hFFFF_FFFF, OKAY);
    config_done[3] = 1'b1;
    config_started[3] = 1'b1;
    wait (!source_running);

    // Release, with a beat and a register read offered in the first cycle after it
    fork
      read_expect(ADDR_GAUGE, region_setting(3, 2), 32'hFFFF_FFFF, OKAY);
    join_none
    wait (read_presented);
    core_reset_release();
    play_region(3, finished_flag);
    check_ready_after_release("rst_n");
    read_status(status);
    if (status[0])
      fail("STATUS still shows the core in reset");
    wait_drain(4000, 64);

    // Reset with the output stalled and the FIFO full, then a clean region
    sink_mode = SINK_HOLD;
    clear_region_configs();
    fork
      play_region(1, finished_flag);
    join_none
    wait (current_region == 1 && region_accepted >= 20);
    ready_low_edges = 0;
    wait (ready_low_edges >= 4);
    core_reset_assert();
    wait (!source_running);
    clk_cycles(MIN_CORE_RESET);
    core_reset_release();
    sink_mode = SINK_READY;
    check_ready_after_release("rst_n with the output stalled");
    clear_region_configs();
    play_region(2, finished_flag);
    wait_drain(4000, 64);
    window_check(2, 200, completed);
  endtask

  // A configuration reset cuts region r2 of the basic case with a window read waiting, and region r1,
  // whose settings are the defaults, then runs on what the reset restored.
  task automatic run_reset_cfg();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    int latency;
    bit completed;
    bit first_done;
    bit first_completed;
    bit second_done;
    logic [1:0] second_response;
    logic [31:0] second_data;

    load_case("basic");
    watchdog_cycles = 40000;
    power_up(24, 12);
    check_id();
    check_register_map();

    // Reset while idle, after the map checks left other values behind
    cfg_tick();
    cfg_reset_assert();
    cfg_cycles(10);
    cfg_reset_release();
    check_ready_after_release("cfg_rst_n");
    check_defaults();

    play_region(0, finished_flag);
    wait_captures();
    if (base_word[2][9] === base_word[3][40])
      fail("the case gives the two window bins the same word");

    fork
      play_region(2, finished_flag);
    join_none
    wait (current_region == 2 && region_accepted >= 80);
    first_done = 1'b0;
    fork
      begin
        axi_read(baseline_address(2, 9), data, response, latency, first_completed);
        first_done = 1'b1;
      end
    join_none
    wait (read_presented);
    while (!first_done && s_axil_arvalid)
      @(drive_tick);
    cfg_tick();
    if (first_done)
      fail("window read of a macro in use answered before the reset");
    cfg_reset_assert();
    wait (first_done);
    if (first_completed)
      fail("window read in flight at a configuration reset was answered");

    // A read held through the reset must be taken on the third edge after release and give its own bin
    second_done = 1'b0;
    fork
      begin
        axi_read(baseline_address(3, 40), second_data, second_response, latency, completed);
        second_done = 1'b1;
      end
    join_none
    cfg_cycles(6);
    ready_low_edges = 0;
    clk_cycles(8);
    if (ready_low_edges != 8)
      fail("s_bin_tready high while the lanes' settings are stale");
    cfg_tick();
    cfg_reset_release();
    wait (second_done);
    if (second_response !== OKAY || second_data !== base_word[3][40])
      fail($sformatf("read of core 3 bin 40 after the reset answered %0d with %h, expected OKAY with %h (the cut read was core 2 bin 9, %h)",
                     second_response, second_data, base_word[3][40], base_word[2][9]));
    check_ready_after_release("cfg_rst_n");
    wait (!source_running);
    check_defaults();

    // Region r1 runs on the defaults without a write
    if (!settings_match(1))
      fail("region r1 of the basic case does not use the default settings");
    play_region(1, finished_flag);
    if (region_configured[1])
      fail("region r1 needed a write");
    play_region(3, finished_flag);
    wait_drain(4000, 64);
  endtask

  task automatic check_defaults();
    logic [31:0] status;
    for (int i = 0; i < SETTINGS; i++)
      read_expect(setting_address(i), setting_default(i), 32'hFFFF_FFFF, OKAY);
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %h after a configuration reset", status));
  endtask

  task automatic check_register_map();
    logic [1:0] response;
    bit completed;
    logic [31:0] value;

    for (int i = 0; i < SETTINGS; i++)
      read_expect(setting_address(i), setting_default(i), 32'hFFFF_FFFF, OKAY);
    read_expect(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, OKAY);
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY);

    // Reserved bits, then each byte strobe alone with the inverse of the register, so that any byte written
    // without its strobe shows
    for (int i = 0; i < SETTINGS; i++) begin
      write_expect(setting_address(i), 32'hFFFF_FFFF, OKAY);
      read_expect(setting_address(i), setting_mask(i), 32'hFFFF_FFFF, OKAY);
      value = setting_mask(i);
      for (int lane = 0; lane < 4; lane++) begin
        axi_write(setting_address(i), ~value, 4'(1 << lane), response, completed);
        if (response !== OKAY)
          fail($sformatf("write to %h with strobes %b answered %0d", setting_address(i), 4'(1 << lane), response));
        value = (value ^ (32'hFF << (8 * lane))) & setting_mask(i);
        read_expect(setting_address(i), value, 32'hFFFF_FFFF, OKAY);
      end
      write_expect(setting_address(i), 32'hFFFF_FFFF, OKAY);
    end

    // Byte strobes
    axi_write(ADDR_THRESHOLD, 32'h1234_5678, 4'b0001, response, completed);
    if (response !== OKAY)
      fail("strobed THRESHOLD write answered with an error");
    read_expect(ADDR_THRESHOLD, 32'h0000_FF78, 32'hFFFF_FFFF, OKAY);
    axi_write(ADDR_FLOOR, 32'hAABB_CCDD, 4'b0110, response, completed);
    read_expect(ADDR_FLOOR, 32'h00BB_CCFF, 32'hFFFF_FFFF, OKAY);

    // Address and data apart
    write_aw_delay = 2;
    write_expect(ADDR_GAUGE, 32'h5, OKAY);
    write_aw_delay = -3;
    write_expect(ADDR_SCALE, 32'h1234, OKAY);
    write_aw_delay = 0;
    read_expect(ADDR_GAUGE, 32'h5, 32'hFFFF_FFFF, OKAY);
    read_expect(ADDR_SCALE, 32'h1234, 32'hFFFF_FFFF, OKAY);

    // Errors
    write_expect(ADDR_ID, 32'h0, SLVERR);
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
    write_expect(ADDR_BASELINE, 32'h0, SLVERR);
    write_expect(16'h0030, 32'h1, SLVERR);
    write_expect(16'h7FFC, 32'h1, SLVERR);
    read_expect(16'h0004, 32'h0, 32'h0, SLVERR);
    read_expect(16'h0024, 32'h0, 32'h0, SLVERR);
    read_expect(16'h4000, 32'h0, 32'h0, SLVERR);
    // The two lowest address bits are ignored
    read_expect(16'h0012, 32'h0000_FF78, 32'hFFFF_FFFF, OKAY);
    write_expect(16'h001F, 32'h0000_0077, OKAY);
    read_expect(baseline_address(1, 3) + 16'h2, 32'h0, 32'h0, OKAY);
    read_expect(baseline_address(0, 1536), 32'h0, 32'h0, SLVERR);
    read_expect(baseline_address(3, 2047), 32'h0, 32'h0, SLVERR);
    read_expect(ADDR_SCALE, 32'h0077, 32'hFFFF_FFFF, OKAY);

    // A second request waits while a response is held back
    held_write(ADDR_THRESHOLD, 32'h0000_0123, ADDR_GAUGE, 32'h0000_0009);
    read_expect(ADDR_THRESHOLD, 32'h0000_0123, 32'hFFFF_FFFF, OKAY);
    read_expect(ADDR_GAUGE, 32'h0000_0009, 32'hFFFF_FFFF, OKAY);
    held_read(ADDR_THRESHOLD, 32'h0000_0123, 32'hFFFF_FFFF, ADDR_GAUGE, 32'h0000_0009);
    held_read(baseline_address(2, 600), 32'h0, 32'h0, ADDR_ID, ID_VALUE);
  endtask

  // The first request is taken, its response is held back for a few cycles with the second request offered
  // beside it, and the second must not be taken before the first response is.
  localparam int HOLD_CYCLES = 4;

  task automatic held_write(logic [15:0] first, logic [31:0] first_data, logic [15:0] second, logic [31:0] second_data);
    int waited;
    int held;

    write_outstanding = 1'b1;
    s_axil_bready = 1'b0;
    cfg_tick();
    s_axil_awaddr = first;
    s_axil_wdata = first_data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while ((s_axil_awvalid || s_axil_wvalid) && waited < AXI_TIMEOUT) begin
      cfg_tick();
      waited++;
      if (aw_hs)
        s_axil_awvalid = 1'b0;
      if (w_hs)
        s_axil_wvalid = 1'b0;
    end

    s_axil_awaddr = second;
    s_axil_wdata = second_data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    held = 0;
    while (held < HOLD_CYCLES && waited < AXI_TIMEOUT) begin
      cfg_tick();
      waited++;
      if (aw_hs || w_hs)
        fail($sformatf("write to %h taken while the response to %h was held back", second, first));
      if (s_axil_bvalid === 1'b1)
        held++;
    end
    if (s_axil_bresp !== OKAY)
      fail($sformatf("held write to %h answered %0d", first, s_axil_bresp));
    s_axil_bready = 1'b1;
    cfg_tick();
    if (!b_hs)
      fail($sformatf("held response to the write to %h was not taken", first));
    if (aw_hs || w_hs)
      fail($sformatf("write to %h taken with the response to %h", second, first));

    while ((s_axil_awvalid || s_axil_wvalid) && waited < AXI_TIMEOUT) begin
      cfg_tick();
      waited++;
      if (aw_hs)
        s_axil_awvalid = 1'b0;
      if (w_hs)
        s_axil_wvalid = 1'b0;
    end
    do begin
      cfg_tick();
      waited++;
    end while (!b_hs && waited < AXI_TIMEOUT);
    if (!b_hs || bresp_seen !== OKAY)
      fail($sformatf("write to %h after a held response answered %b %0d", second, b_hs, bresp_seen));
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    write_outstanding = 1'b0;
  endtask

  task automatic held_read(logic [15:0] first, logic [31:0] first_want, logic [31:0] first_mask,
                           logic [15:0] second, logic [31:0] second_want);
    int waited;
    int held;
    logic [31:0] offered;

    read_outstanding = 1'b1;
    s_axil_rready = 1'b0;
    cfg_tick();
    s_axil_araddr = first;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      cfg_tick();
      waited++;
    end while (!ar_hs && waited < AXI_TIMEOUT);

    // The address lines change while the first read is served
    s_axil_araddr = second;
    held = 0;
    while (held < HOLD_CYCLES && waited < AXI_TIMEOUT) begin
      cfg_tick();
      waited++;
      if (ar_hs)
        fail($sformatf("read of %h taken while the response to %h was held back", second, first));
      if (s_axil_rvalid === 1'b1) begin
        if (held == 0)
          offered = s_axil_rdata;
        else if (s_axil_rdata !== offered)
          fail($sformatf("held read data of %h changed from %h to %h", first, offered, s_axil_rdata));
        held++;
      end
    end
    s_axil_rready = 1'b1;
    cfg_tick();
    if (!r_hs)
      fail($sformatf("held response to the read of %h was not taken", first));
    else if (rresp_seen !== OKAY || (rdata_seen & first_mask) !== (first_want & first_mask))
      fail($sformatf("held read of %h answered %0d with %h, expected OKAY with %h", first, rresp_seen, rdata_seen, first_want));
    if (ar_hs)
      fail($sformatf("read of %h taken with the response to %h", second, first));

    while (!ar_hs && waited < AXI_TIMEOUT) begin
      cfg_tick();
      waited++;
    end
    s_axil_arvalid = 1'b0;
    do begin
      cfg_tick();
      waited++;
    end while (!r_hs && waited < AXI_TIMEOUT);
    if (!r_hs || rresp_seen !== OKAY || rdata_seen !== second_want)
      fail($sformatf("read of %h after a held response answered %b %0d with %h, expected %h", second, r_hs, rresp_seen,
                     rdata_seen, second_want));
    read_outstanding = 1'b0;
  endtask

  // RESETS AT MINIMUM LENGTH
  localparam int KIND_CORE = 0;
  localparam int KIND_CFG = 1;
  localparam int KIND_BOTH = 2;
  localparam int TRANSFER_WRITE = 0;
  localparam int TRANSFER_COMMIT = 1;
  localparam int TRANSFER_READ = 2;

  bit          transfer_done;
  bit          transfer_completed;
  logic [1:0]  transfer_response;
  logic [31:0] transfer_data;
  longint      transfer_end_edge;

  task automatic start_transfer(int transfer, int core, int bin, logic [31:0] value);
    int latency;
    transfer_done = 1'b0;
    fork
      begin
        case (transfer)
          TRANSFER_WRITE:
            axi_write(ADDR_SCALE, value, 4'hF, transfer_response, transfer_completed);
          TRANSFER_COMMIT:
            axi_write(ADDR_COMMAND, 32'h1, 4'hF, transfer_response, transfer_completed);
          default:
            axi_read(baseline_address(core, bin), transfer_data, transfer_response, latency, transfer_completed);
        endcase
        transfer_end_edge = edge_number;
        transfer_done = 1'b1;
      end
    join_none
    wait (write_presented || read_presented);
  endtask

  task automatic reset_scenario(int kind, int transfer, int offset, int phase, int replay);
    int core;
    int bin;
    logic [31:0] value;
    longint reset_edge;
    bit finished;

    core = offset % 4;
    bin = (offset * 7 + phase) % 64;
    value = region_setting(replay, 3);
    if (transfer == TRANSFER_COMMIT)
      stage_settings(replay);

    start_transfer(transfer, core, bin, value);
    repeat (offset)
      cfg_tick();
    reset_edge = cycle + 1;
    if (kind != KIND_CORE)
      cfg_reset_assert();
    if (phase != 0)
      @(drive_tick);
    if (kind != KIND_CFG)
      core_reset_assert();
    fork
      if (kind != KIND_CORE) begin
        cfg_cycles(MIN_CFG_RESET);
        cfg_reset_release();
      end
      if (kind != KIND_CFG) begin
        clk_cycles(MIN_CORE_RESET);
        core_reset_release();
      end
    join
    wait (transfer_done);

    // What the transfer must have done
    if (kind == KIND_CORE && !transfer_completed)
      fail($sformatf("transfer %0d abandoned by a core reset alone", transfer));
    if (transfer_completed) begin
      case (transfer)
        TRANSFER_WRITE, TRANSFER_COMMIT:
          if (transfer_response !== OKAY)
            fail($sformatf("%s across a reset answered %0d", transfer == TRANSFER_WRITE ? "write" : "commit", transfer_response));
        default:
          if (!(transfer_response === SLVERR || (transfer_response === OKAY && transfer_data === base_word[core][bin])))
            fail($sformatf("window read of core %0d bin %0d across a reset answered %0d with %h, expected %h or SLVERR",
                           core, bin, transfer_response, transfer_data, base_word[core][bin]));
      endcase
      // A configuration reset undoes what finished before it
      if (transfer_response === OKAY && (kind == KIND_CORE || transfer_end_edge > reset_edge)) begin
        if (transfer == TRANSFER_WRITE)
          staging[3] = value;
        if (transfer == TRANSFER_COMMIT)
          for (int i = 0; i < SETTINGS; i++)
            committed[i] = staging[i];
      end
    end

    // Recovery
    check_ready_after_release("a reset of minimum length");
    if (kind == KIND_CORE)
      read_expect(ADDR_SCALE, staging[3], 32'hFFFF_FFFF, OKAY);
    else
      read_expect(ADDR_GAUGE, setting_default(2), 32'hFFFF_FFFF, OKAY);
    config_started[replay] = 1'b0;
    config_done[replay] = 1'b0;
    play_region(replay, finished);
    wait_drain(1000, 8);
  endtask

  task automatic run_reset_min();
    int lengths[3];
    int replay;
    int scenarios;

    load_case("short");
    watchdog_cycles = 60000;
    power_up(MIN_CORE_RESET, MIN_CFG_RESET);
    check_id();
    play_regions(0, 1);
    wait_captures();
    wait_drain(1000, 8);

    // Length of each transfer in cfg_clk cycles
    for (int transfer = 0; transfer < 3; transfer++) begin
      if (transfer == TRANSFER_COMMIT)
        stage_settings(1);
      start_transfer(transfer, 0, 5, region_setting(1, 3));
      wait (transfer_done);
      lengths[transfer] = int'(transfer_end_edge - (transfer == TRANSFER_READ ? read_present_edge : write_present_edge)) / 2;
      if (!transfer_completed || transfer_response !== OKAY)
        fail($sformatf("transfer %0d failed without a reset", transfer));
    end
    $display("transfer lengths in cfg_clk cycles: write %0d, commit %0d, window read %0d", lengths[0], lengths[1], lengths[2]);

    replay = 1;
    scenarios = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int transfer = 0; transfer < 3; transfer++)
        for (int offset = 0; offset <= lengths[transfer]; offset++)
          for (int phase = 0; phase < (kind == KIND_CFG ? 1 : 2); phase++) begin
            reset_scenario(kind, transfer, offset, phase, replay);
            replay = replay % 6 + 1;
            scenarios++;
          end
    $display("%0d reset scenarios", scenarios);
  endtask

  task automatic run_plain(string name, int gaps, int ready_percent);
    load_case(name);
    watchdog_cycles = 30000;
    power_up(24, 12);
    check_id();
    gap_percent = gaps;
    sink_ready_percent = ready_percent;
    sink_mode = ready_percent < 100 ? SINK_RANDOM : SINK_READY;
    play_regions(0, region_total - 1);
    sink_mode = SINK_READY;
    wait_drain(4000, 64);
  endtask

  // Related settings go in with several writes and one commit while the regions run back to back.
  // Staging writes after a commit must not reach the running region or the next one.
  task automatic settings_writer(int region, int previous, bit late);
    wait (current_region == previous && region_accepted >= 20);
    write_expect(ADDR_GAUGE, region_setting(region, 2), OKAY);
    read_expect(ADDR_GAUGE, region_setting(region, 2), 32'hFFFF_FFFF, OKAY);
    staging[2] = region_setting(region, 2);
    wait (region_accepted >= 60);
    write_expect(ADDR_SCALE, region_setting(region, 3), OKAY);
    staging[3] = region_setting(region, 3);
    wait (region_accepted >= 100);
    write_expect(ADDR_THRESHOLD, region_setting(region, 0), OKAY);
    write_expect(ADDR_FLOOR, region_setting(region, 1), OKAY);
    write_expect(setting_address(4), region_setting(region, 4), OKAY);
    staging[0] = region_setting(region, 0);
    staging[1] = region_setting(region, 1);
    staging[4] = region_setting(region, 4);
    wait (region_accepted >= (late ? in_count[previous] - 4 : 140));
    commit_settings(32'h1);
    config_done[region] = 1'b1;
    if (!late) begin
      write_expect(ADDR_THRESHOLD, 32'h0000_0001, OKAY);
      write_expect(ADDR_SCALE, 32'h0000_7FFF, OKAY);
      staging[0] = 32'h0000_0001;
      staging[3] = 32'h0000_7FFF;
    end
  endtask

  task automatic run_commit();
    load_case("basic");
    watchdog_cycles = 30000;
    power_up(24, 12);
    check_id();
    mid_commits = 1'b0;
    config_started[2] = 1'b1;
    config_started[3] = 1'b1;
    fork
      settings_writer(2, 1, 1'b0);
      settings_writer(3, 2, 1'b1);
    join_none
    play_regions(0, region_total - 1);
    wait_drain(4000, 64);
    for (int i = 2; i <= 3; i++)
      if (!config_done[i])
        fail($sformatf("region %0d started before its commit", i));
  endtask

  // With scan_mode high the configuration reset bypasses its synchronizer, so a read held through it is taken
  // on the first cfg_clk edge after release. Both clocks run at the tester rate here.
  task automatic scan_bypass_read();
    int waited;

    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_rready = 1'b1;
    s_axil_araddr = ADDR_ID;
    s_axil_arvalid = 1'b1;
    for (int i = 0; i < 4; i++) begin
      cfg_tick();
      if (ar_hs || r_hs)
        fail("AXI4-Lite handshake in scan mode while cfg_rst_n is low");
    end
    cfg_reset_release();
    cfg_tick();
    if (!ar_hs)
      fail("in scan mode a read held through the configuration reset was not taken on the first cfg_clk edge after release");
    s_axil_arvalid = 1'b0;
    waited = 0;
    do begin
      cfg_tick();
      waited++;
    end while (!r_hs && waited < 8);
    if (!r_hs || rresp_seen !== OKAY || rdata_seen !== ID_VALUE)
      fail($sformatf("ID read in scan mode answered %b %0d with %h", r_hs, rresp_seen, rdata_seen));
    cfg_reset_assert();
    clk_cycles(10);
  endtask

  // Scan shift with random chains and capture cycles, then back to function with both resets asserted
  // across the change of scan_mode. The baseline captured before must read back unchanged.
  task automatic run_scan();
    bit completed;

    load_case("short");
    watchdog_cycles = 30000;
    power_up(24, 12);
    check_id();
    play_regions(0, 1);
    wait_captures();
    wait_drain(1000, 16);

    cfg_tick();
    core_reset_assert();
    cfg_reset_assert();
    clk_cycles(20);
    monitor_armed = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    clk_cycles(4);
    scan_clocking = 1'b1;
    clk_cycles(20);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (int i = 0; i < 400; i++) begin
      scan_in = 6'(random_word());
      scan_en = i % 50 != 49;
      s_bin_tdata = {random_word(), random_word(), random_word(), random_word()};
      s_bin_tvalid = random_word() % 2 == 0;
      s_bin_tuser = random_word() % 8 == 0;
      s_bin_tlast = random_word() % 8 == 0;
      m_strain_tready = random_word() % 2 == 0;
      s_axil_awaddr = 16'(random_word()) & 16'h803C;
      s_axil_awvalid = random_word() % 2 == 0;
      s_axil_wdata = random_word();
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = random_word() % 2 == 0;
      s_axil_araddr = 16'(random_word()) & 16'h803C;
      s_axil_arvalid = random_word() % 2 == 0;
      @(drive_tick);
    end
    scan_en = 1'b1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    clk_cycles(10);
    scan_en = 1'b0;
    scan_bypass_read();
    scan_mode = 1'b0;
    scan_in = '0;
    s_bin_tvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    sink_mode = SINK_READY;
    clk_cycles(4);
    scan_clocking = 1'b0;
    clk_cycles(4);
    monitor_armed = 1'b1;
    clk_cycles(24);
    cfg_tick();
    cfg_reset_release();
    core_reset_release();
    clear_region_configs();
    check_ready_after_release("leaving scan");

    for (int core = 0; core < 4; core++)
      for (int bin = 0; bin < in_count[0]; bin++)
        window_check(core, bin, completed);
    play_regions(1, 2);
    wait_drain(1000, 64);
  endtask

  initial begin : main
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "sram_stall":   run_sram_stall();
      "regions":      run_regions();
      "window":       run_window();
      "reset_core":   run_reset_core();
      "reset_cfg":    run_reset_cfg();
      "reset_min":    run_reset_min();
      "tracker":      run_plain("tracker", 10, 80);
      "gauge": begin
        run_plain("gauge", 0, 100);
        run_full_scale();
      end
      "commit":       run_commit();
      "scan":         run_scan();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
