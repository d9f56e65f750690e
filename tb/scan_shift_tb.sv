`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS   = 6;
  localparam int  MEMORIES = 12;
  localparam time PERIOD   = 40ns;    // tester clock, 25 MHz
  localparam time APPLY    = 10ns;    // scan inputs change after the rising edge
  localparam time SAMPLE   = 30ns;    // scan outputs are strobed after the rising edge
  localparam int  EXTRA    = 256;     // shifts beyond twice the longest chain
  localparam int  ORDER_CHECKS = 32;  // last shifts after which every flop is compared with its place
  localparam int  MAX_SHOWN = 8;
  localparam int  MIN_FIT  = 64;      // bits a latency must explain before it is reported

  // DUT
  logic       tester_clock = 1'b0;
  logic       rst_n        = 1'b0;
  logic       cfg_rst_n    = 1'b0;
  logic       scan_en      = 1'b0;
  logic       scan_mode    = 1'b1;
  logic [5:0] scan_in      = '0;
  wire  [5:0] scan_out;

  always #(PERIOD / 2) tester_clock = ~tester_clock;

  paarl_se dut (
    .clk             (tester_clock),
    .cfg_clk         (tester_clock),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .s_bin_tdata     ('0),
    .s_bin_tvalid    (1'b0),
    .s_bin_tready    (),
    .s_bin_tlast     (1'b0),
    .s_bin_tuser     (1'b0),
    .m_strain_tdata  (),
    .m_strain_tvalid (),
    .m_strain_tready (1'b0),
    .m_strain_tlast  (),
    .m_strain_tuser  (),
    .s_axil_awaddr   ('0),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (),
    .s_axil_wdata    ('0),
    .s_axil_wstrb    ('0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (),
    .s_axil_bresp    (),
    .s_axil_bvalid   (),
    .s_axil_bready   (1'b0),
    .s_axil_araddr   ('0),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (),
    .s_axil_rdata    (),
    .s_axil_rresp    (),
    .s_axil_rvalid   (),
    .s_axil_rready   (1'b0),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // PATTERNS AND RESULTS
  int   chain_length [CHAINS];
  int   shifts;
  int   total_shifts;
  bit   pattern [CHAINS][$];
  logic seen [CHAINS][$];
  int   errors;
  int   order_errors [CHAINS];
  int   memory_errors;
  int   memory_edges;

  function automatic void fail(string text);
    errors++;
    $display("FAIL: %s", text);
  endfunction

  function automatic void check_flop(int chain, int position, logic value, bit parity);
    bit expected;
    expected = pattern[chain][shifts - 1 - position] ^ parity;
    if (value !== expected) begin
      if (order_errors[chain] < MAX_SHOWN)
        $display("FAIL: chain %0d position %0d holds %b, expected %b", chain, position, value, expected);
      order_errors[chain]++;
    end
  endfunction

  function automatic void check_memory(string name, logic csb, logic web);
    memory_edges++;
    if (csb !== 1'b1) begin
      if (memory_errors < MAX_SHOWN)
        $display("FAIL: %s selected in scan shift at %0t (csb0 %b, web0 %b)", name, $time, csb, web);
      memory_errors++;
    end
  endfunction

  // Chain order and memory list, written from the layout database
  `include "scan_netlist.svh"

  // Head of every pattern: alternating bits, pairs, a walking one and a walking zero
  function automatic void build_pattern(int chain);
    pattern[chain].delete();
    for (int i = 0; i < 32; i++) pattern[chain].push_back(i % 2);
    for (int i = 0; i < 32; i++) pattern[chain].push_back((i / 2) % 2);
    for (int i = 0; i < 32; i++) pattern[chain].push_back(i % 16 == 15);
    for (int i = 0; i < 32; i++) pattern[chain].push_back(i % 16 != 15);
    while (pattern[chain].size() < total_shifts) pattern[chain].push_back($urandom_range(1));
  endfunction

  // Latency at which scan_out matches the pattern, for the report of a failed chain
  function automatic int fitting_latency(int chain);
    for (int latency = 1; latency <= total_shifts - MIN_FIT; latency++) begin
      bit fits = 1'b1;
      for (int t = latency - 1; t < total_shifts && fits; t++)
        fits = seen[chain][t] === pattern[chain][t - latency + 1];
      if (fits) return latency;
    end
    return 0;
  endfunction

  // SETUP
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), chain_length[chain]))
        $fatal(1, "no length given for chain %0d", chain);
      if (chain_length[chain] != WALKED_LENGTH[chain])
        fail($sformatf("chain %0d has %0d flops in the report and %0d in the database", chain,
                       chain_length[chain], WALKED_LENGTH[chain]));
      if (WALKED_PARITY[chain])
        fail($sformatf("chain %0d inverts between scan_in and scan_out", chain));
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    if (MEMORY_COUNT != MEMORIES)
      fail($sformatf("%0d memories in the netlist, %0d expected", MEMORY_COUNT, MEMORIES));
    if (UNCHAINED_FLOPS != 0)
      fail($sformatf("%0d flops with a used output are in no chain, the first %s", UNCHAINED_FLOPS,
                     FIRST_UNCHAINED));
    total_shifts = 2 * longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) build_pattern(chain);

    // Both resets are held across the entry into scan mode, then the tester holds them inactive.
    repeat (4) @(posedge tester_clock);
    #APPLY;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    scan_en   = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];

    // SHIFT
    for (shifts = 1; shifts <= total_shifts; shifts++) begin
      @(posedge tester_clock);
      #APPLY;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = shifts < total_shifts ? pattern[chain][shifts] : 1'b0;
      #(SAMPLE - APPLY);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);
      if (shifts > total_shifts - ORDER_CHECKS) check_order();
    end
    shifts = total_shifts;

    // OUTPUTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      for (int t = chain_length[chain] - 1; t < total_shifts; t++) begin
        if (seen[chain][t] !== pattern[chain][t - chain_length[chain] + 1]) begin
          if (first_wrong < 0) first_wrong = t + 1;
          wrong++;
        end
      end
      if (wrong > 0) begin
        int latency;
        latency = fitting_latency(chain);
        fail($sformatf("chain %0d: %0d of %0d bits wrong at scan_out, the first at shift %0d; %s", chain, wrong,
                       total_shifts - chain_length[chain] + 1, first_wrong,
                       latency > 0 ? $sformatf("the pattern comes out after %0d shifts", latency)
                                   : "no shift count fits"));
      end
      if (order_errors[chain] > 0)
        fail($sformatf("chain %0d: %0d flop values differ from their place in the chain over the last %0d shifts",
                       chain, order_errors[chain], ORDER_CHECKS));
      if (wrong == 0 && order_errors[chain] == 0)
        $display("chain %0d: %0d flops, %0d bits out after exactly %0d shifts, every flop in its place", chain,
                 chain_length[chain], total_shifts - chain_length[chain] + 1, chain_length[chain]);
    end
    if (memory_errors > 0)
      fail($sformatf("%0d memory clock edges with chip select active", memory_errors));
    if (memory_edges < MEMORIES * total_shifts)
      fail($sformatf("%0d memory clock edges seen, %0d expected", memory_edges, MEMORIES * total_shifts));

    if (errors == 0) begin
      $display("%0d shifts, %0d memory clock edges, no memory selected, %0d unused flops outside the chains",
               total_shifts, memory_edges, IDLE_FLOPS);
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
