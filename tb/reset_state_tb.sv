`timescale 1ns/1ps

module reset_state_tb;

  localparam time HALF_PERIOD  = 4.808ns;  // clk 104 MHz, cfg_clk at half of it
  localparam time DRIVE        = 2.4ns;    // inputs change a quarter period after the clk edge
  localparam time STROBE       = 1ns;      // outputs are checked this long before each clk edge
  localparam int  FREE_CYCLES  = 24;       // clk cycles from the unknown start before the resets
  localparam int  CORE_RESET   = 16;       // minimum low time of rst_n, clk cycles
  localparam int  CFG_RESET    = 8;        // minimum low time of cfg_rst_n, cfg_clk cycles
  localparam int  RESET_CYCLES = CORE_RESET > 2 * CFG_RESET ? CORE_RESET : 2 * CFG_RESET;  // clk cycles in reset
  localparam int  ENTRY_CYCLES = 6;        // clk cycles for both synchronizers to pass the reset
  localparam int  AFTER_CYCLES = 64;       // clk cycles checked after release
  localparam int  MAX_SHOWN    = 8;

  // CLOCKS
  // cfg_clk rises on every second rising edge of clk.
  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(HALF_PERIOD);
    forever begin
      cfg_clk = ~cfg_clk;
      #(2 * HALF_PERIOD);
    end
  end

  // DUT
  logic         rst_n     = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         s_bin_tready;
  logic         m_strain_tvalid;
  logic         m_strain_tlast;
  logic [15:0]  m_strain_tuser;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic         s_axil_rvalid;

  paarl_se dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .s_bin_tdata     ('0),
    .s_bin_tvalid    (1'b0),
    .s_bin_tready    (s_bin_tready),
    .s_bin_tlast     (1'b0),
    .s_bin_tuser     (1'b0),
    .m_strain_tdata  (),
    .m_strain_tvalid (m_strain_tvalid),
    .m_strain_tready (1'b1),
    .m_strain_tlast  (m_strain_tlast),
    .m_strain_tuser  (m_strain_tuser),
    .s_axil_awaddr   ('0),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    ('0),
    .s_axil_wstrb    ('0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (1'b1),
    .s_axil_araddr   ('0),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (),
    .s_axil_rresp    (),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b1),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ('0),
    // Each chain ends on a functional register, many of which have no reset, so scan_out is not checked.
    .scan_out        ()
  );

  // CHECKS
  bit checking;
  int cycle;                 // clk cycles since both resets were asserted
  int errors;
  int strobes;
  int unknown_edges [string];

  function automatic void check_known(string name, bit unknown, string value);
    if (unknown) begin
      if (errors < MAX_SHOWN)
        $display("FAIL: %s is %s at clk cycle %0d after reset assertion (%0t)", name, value, cycle, $time);
      errors++;
      unknown_edges[name]++;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    #(2 * HALF_PERIOD - STROBE);
    if (checking) begin
      strobes++;
      check_known("s_bin_tready", $isunknown(s_bin_tready), $sformatf("%b", s_bin_tready));
      check_known("m_strain_tvalid", $isunknown(m_strain_tvalid), $sformatf("%b", m_strain_tvalid));
      check_known("m_strain_tlast", $isunknown(m_strain_tlast), $sformatf("%b", m_strain_tlast));
      check_known("m_strain_tuser", $isunknown(m_strain_tuser), $sformatf("%b", m_strain_tuser));
      check_known("s_axil_awready", $isunknown(s_axil_awready), $sformatf("%b", s_axil_awready));
      check_known("s_axil_wready", $isunknown(s_axil_wready), $sformatf("%b", s_axil_wready));
      check_known("s_axil_bvalid", $isunknown(s_axil_bvalid), $sformatf("%b", s_axil_bvalid));
      check_known("s_axil_arready", $isunknown(s_axil_arready), $sformatf("%b", s_axil_arready));
      check_known("s_axil_rvalid", $isunknown(s_axil_rvalid), $sformatf("%b", s_axil_rvalid));
    end
  end

  // SEQUENCE
  // The design starts unknown and runs free before both resets are asserted together, on a cfg_clk edge.
  initial begin
    repeat (FREE_CYCLES) @(posedge cfg_clk);
    #DRIVE;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    cycle     = 0;

    repeat (ENTRY_CYCLES) @(posedge clk);
    checking = 1'b1;

    repeat (RESET_CYCLES - ENTRY_CYCLES) @(posedge clk);
    #DRIVE;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    repeat (AFTER_CYCLES) @(posedge clk);
    #(2 * HALF_PERIOD - DRIVE);

    $display("%0d clk edges checked from cycle %0d after reset assertion, last s_bin_tready %b", strobes,
             ENTRY_CYCLES, s_bin_tready);
    foreach (unknown_edges[name])
      $display("FAIL: %s unknown at %0d of %0d edges", name, unknown_edges[name], strobes);
    if (errors == 0 && strobes == RESET_CYCLES - ENTRY_CYCLES + AFTER_CYCLES) begin
      $display("RESET STATE PASS");
    end else begin
      $error("RESET STATE FAIL: %0d unknown outputs, %0d edges checked", errors, strobes);
    end
    $finish;
  end

endmodule
