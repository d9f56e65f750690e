`timescale 1ns/1ps

module paarl_se_lanes2_tb;

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_COMMAND   = 16'h0008;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0010;
  localparam int          MAX_BEATS      = 1024;
  localparam int          MAX_REGIONS    = 16;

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
  logic         m_strain_tlast;
  logic [15:0]  m_strain_tuser;
  logic [15:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic [15:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic [5:0]   scan_out;

  paarl_se #(.LANES(2)) dut (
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
    .m_strain_tready (1'b1),
    .m_strain_tlast  (m_strain_tlast),
    .m_strain_tuser  (m_strain_tuser),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (4'hF),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (1'b1),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b1),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out)
  );

  // CLOCKS
  real    period_ns = 9.615;
  bit     cfg_edge_next = 1'b0;
  event   sample_tick;
  event   drive_tick;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 3.0 / 8.0);
      cfg_edge_next = !cfg_clk;
      ->sample_tick;
      #(period_ns / 8.0);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 4.0);
      ->drive_tick;
      #(period_ns / 4.0);
      clk = 1'b0;
    end
  end

  task automatic fail(string reason);
    $display("BENCH FAIL lanes2: %s (at %0t ps)", reason, $time);
    $fatal(1, "%s", reason);
  endtask

  // Waits for the sample ahead of the next cfg_clk edge, then for the drive time after that edge.
  task automatic cfg_sample();
    do @(sample_tick); while (!cfg_edge_next);
  endtask

  // AXI4-LITE
  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit b_done;
    int waited;
    cfg_sample();
    @(drive_tick);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    waited = 0;
    while (!b_done) begin
      cfg_sample();
      aw_done |= s_axil_awvalid && s_axil_awready === 1'b1;
      w_done |= s_axil_wvalid && s_axil_wready === 1'b1;
      b_done = s_axil_bvalid === 1'b1;
      if (b_done && s_axil_bresp !== 2'd0)
        fail($sformatf("write to %h answered %0d", address, s_axil_bresp));
      @(drive_tick);
      s_axil_awvalid = !aw_done;
      s_axil_wvalid = !w_done;
      if (++waited > 400)
        fail("write got no response");
    end
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    bit ar_done;
    bit r_done;
    int waited;
    cfg_sample();
    @(drive_tick);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    ar_done = 1'b0;
    r_done = 1'b0;
    waited = 0;
    while (!r_done) begin
      cfg_sample();
      ar_done |= s_axil_arvalid && s_axil_arready === 1'b1;
      r_done = s_axil_rvalid === 1'b1;
      if (r_done && s_axil_rresp !== 2'd0)
        fail($sformatf("read of %h answered %0d", address, s_axil_rresp));
      data = s_axil_rdata;
      @(drive_tick);
      s_axil_arvalid = !ar_done;
      if (++waited > 400)
        fail("read got no response");
    end
  endtask

  // CASE FILES
  logic [143:0] in_words  [MAX_BEATS];
  logic [95:0]  out_words [MAX_BEATS];
  logic [31:0]  cfg_words [MAX_REGIONS * 8];
  logic [31:0]  count_words [3];
  int           received = 0;

  // STRAIN CHECK
  always @(sample_tick) begin
    if (rst_n && m_strain_tvalid === 1'b1) begin
      if (received >= int'(count_words[1]))
        fail("strain beat with none expected");
      else if ({m_strain_tlast, m_strain_tuser, m_strain_tdata} !== out_words[received][80:0])
        fail($sformatf("strain beat %0d: expected tlast %b tuser %h data %h, got tlast %b tuser %h data %h", received,
                       out_words[received][80], out_words[received][79:64], out_words[received][63:0],
                       m_strain_tlast, m_strain_tuser, m_strain_tdata));
      received++;
    end
  end

  initial begin
    string root;
    logic [31:0] id;
    int region;
    int waited;

    root = "tests/cases";
    void'($value$plusargs("cases=%s", root));
    count_words[0] = '0;
    $readmemh({root, "/short/count.hex"}, count_words);
    if (count_words[0] == 0 || count_words[0] > MAX_BEATS || count_words[2] > MAX_REGIONS)
      fail("case short is missing or out of range");
    $readmemh({root, "/short/in.hex"}, in_words);
    $readmemh({root, "/short/out.hex"}, out_words);
    $readmemh({root, "/short/cfg.hex"}, cfg_words);

    repeat (24) @(drive_tick);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    axi_read(ADDR_ID, id);
    if (id != 32'h5053_0200)
      fail($sformatf("ID reads %h, expected 5053_0200", id));

    // Regions in order, each with its settings committed before its first beat
    region = -1;
    for (int i = 0; i < int'(count_words[0]); i++) begin
      if (int'(in_words[i][143:136]) != region) begin
        region = int'(in_words[i][143:136]);
        for (int k = 0; k < 5; k++)
          axi_write(ADDR_THRESHOLD + 16'(k * 4), cfg_words[region * 8 + 1 + k]);
        axi_write(ADDR_COMMAND, cfg_words[region * 8] == 1 ? 32'h3 : 32'h1);
      end
      s_bin_tdata = in_words[i][127:0];
      s_bin_tuser = in_words[i][128];
      s_bin_tlast = in_words[i][129];
      s_bin_tvalid = 1'b1;
      waited = 0;
      do begin
        @(sample_tick);
        if (++waited > 2000)
          fail("input stalled");
      end while (s_bin_tready !== 1'b1);
      @(drive_tick);
      s_bin_tvalid = 1'b0;
    end

    waited = 0;
    while (received < int'(count_words[1]) && waited < 4000) begin
      @(drive_tick);
      waited++;
    end
    repeat (64) @(drive_tick);
    if (received != int'(count_words[1]))
      fail($sformatf("%0d strain beats received, %0d expected", received, count_words[1]));
    $display("lanes2: %0d strain beats checked", received);
    $display("BENCH PASS");
    $finish;
  end

endmodule
