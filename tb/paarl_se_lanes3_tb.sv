module paarl_se_lanes3_tb;

  logic [127:0] s_bin_tdata = '0;
  logic         s_bin_tready;
  logic [63:0]  m_strain_tdata;
  logic         m_strain_tvalid;
  logic         m_strain_tlast;
  logic [15:0]  m_strain_tuser;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic [5:0]   scan_out;

  // LANES = 3 must stop elaboration
  paarl_se #(.LANES(3)) dut (
    .clk             (1'b0),
    .cfg_clk         (1'b0),
    .rst_n           (1'b0),
    .cfg_rst_n       (1'b0),
    .s_bin_tdata     (s_bin_tdata),
    .s_bin_tvalid    (1'b0),
    .s_bin_tready    (s_bin_tready),
    .s_bin_tlast     (1'b0),
    .s_bin_tuser     (1'b0),
    .m_strain_tdata  (m_strain_tdata),
    .m_strain_tvalid (m_strain_tvalid),
    .m_strain_tready (1'b0),
    .m_strain_tlast  (m_strain_tlast),
    .m_strain_tuser  (m_strain_tuser),
    .s_axil_awaddr   (16'd0),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (32'd0),
    .s_axil_wstrb    (4'd0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (1'b0),
    .s_axil_araddr   (16'd0),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b0),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out)
  );

  initial begin
    $display("BENCH FAIL lanes3: LANES = 3 elaborated");
    $fatal(1, "LANES = 3 elaborated");
  end

endmodule
