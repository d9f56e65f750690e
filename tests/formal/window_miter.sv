module window_miter (
    input  wire        rst_n,
    input  wire        cfg_rst_n,
    input  wire [15:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    input  wire        s_axil_bready,
    input  wire [15:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    input  wire        s_axil_rready,
    input  wire        capture_armed,
    input  wire        capture_done,
    input  wire        framing_error,
    input  wire        win_rsp_valid,
    input  wire [31:0] win_rsp_data
);

    // CLOCKS
    // One step is half a core period, and cfg_clk rises with every second
    // rising edge of clk.
    reg  [1:0] phase = 2'd0;
    wire       clk;
    wire       cfg_clk;

    always @($global_clock) begin
        phase <= phase + 2'd1;
    end

    assign clk = phase[0];
    assign cfg_clk = phase == 2'd1 || phase == 2'd2;

    // RESET LENGTHS
    // 16 clk cycles for rst_n and 8 cfg_clk cycles for cfg_rst_n, in steps.
    // Both pins are low for their minimum length from power-up.
`ifndef CORE_RESET_STEPS
`define CORE_RESET_STEPS 32
`endif
    localparam [5:0] CORE_RESET_STEPS = `CORE_RESET_STEPS;
    localparam [5:0] CFG_RESET_STEPS = 32;

    reg [5:0] core_low = 6'd0;
    reg [5:0] cfg_low = 6'd0;
    reg [5:0] age = 6'd0;
    wire      checking;

    always @($global_clock) begin
        core_low <= rst_n ? 6'd0 : core_low + (core_low != 6'd63);
        cfg_low <= cfg_rst_n ? 6'd0 : cfg_low + (cfg_low != 6'd63);
        age <= age + (age != 6'd63);
    end

    // Every register has seen the power-up reset by then
    assign checking = age >= 6'd32;

    always @* begin
        if (!checking) begin
            assume (!rst_n);
            assume (!cfg_rst_n);
        end
        if (core_low != 6'd0 && core_low < CORE_RESET_STEPS) begin
            assume (!rst_n);
        end
        if (cfg_low != 6'd0 && cfg_low < CFG_RESET_STEPS) begin
            assume (!cfg_rst_n);
        end
    end


    // ORIGINAL AND MUTANT
    wire        awready [0:1];
    wire        wready [0:1];
    wire [1:0]  bresp [0:1];
    wire        bvalid [0:1];
    wire        arready [0:1];
    wire [31:0] rdata [0:1];
    wire [1:0]  rresp [0:1];
    wire        rvalid [0:1];
    wire        core_rst_n [0:1];
    wire        cfg_rst_core_n [0:1];
    wire        set_valid [0:1];
    wire [3:0]  set_addr [0:1];
    wire [31:0] set_data [0:1];
    wire        settings_stale [0:1];
    wire        capture_arm [0:1];
    wire        win_req_valid [0:1];
    wire [1:0]  win_req_core [0:1];
    wire [10:0] win_req_bin [0:1];

    hub_original original (
        .clk            (clk),
        .cfg_clk        (cfg_clk),
        .rst_n          (rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .scan_mode      (1'b0),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (awready[0]),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (wready[0]),
        .s_axil_bresp   (bresp[0]),
        .s_axil_bvalid  (bvalid[0]),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (arready[0]),
        .s_axil_rdata   (rdata[0]),
        .s_axil_rresp   (rresp[0]),
        .s_axil_rvalid  (rvalid[0]),
        .s_axil_rready  (s_axil_rready),
        .core_rst_n     (core_rst_n[0]),
        .cfg_rst_core_n (cfg_rst_core_n[0]),
        .set_valid      (set_valid[0]),
        .set_addr       (set_addr[0]),
        .set_data       (set_data[0]),
        .settings_stale (settings_stale[0]),
        .capture_arm    (capture_arm[0]),
        .capture_armed  (capture_armed),
        .capture_done   (capture_done),
        .framing_error  (framing_error),
        .win_req_valid  (win_req_valid[0]),
        .win_req_core   (win_req_core[0]),
        .win_req_bin    (win_req_bin[0]),
        .win_rsp_valid  (win_rsp_valid),
        .win_rsp_data   (win_rsp_data)
    );

    hub_mutant mutant (
        .clk            (clk),
        .cfg_clk        (cfg_clk),
        .rst_n          (rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .scan_mode      (1'b0),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (awready[1]),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (wready[1]),
        .s_axil_bresp   (bresp[1]),
        .s_axil_bvalid  (bvalid[1]),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (arready[1]),
        .s_axil_rdata   (rdata[1]),
        .s_axil_rresp   (rresp[1]),
        .s_axil_rvalid  (rvalid[1]),
        .s_axil_rready  (s_axil_rready),
        .core_rst_n     (core_rst_n[1]),
        .cfg_rst_core_n (cfg_rst_core_n[1]),
        .set_valid      (set_valid[1]),
        .set_addr       (set_addr[1]),
        .set_data       (set_data[1]),
        .settings_stale (settings_stale[1]),
        .capture_arm    (capture_arm[1]),
        .capture_armed  (capture_armed),
        .capture_done   (capture_done),
        .framing_error  (framing_error),
        .win_req_valid  (win_req_valid[1]),
        .win_req_core   (win_req_core[1]),
        .win_req_bin    (win_req_bin[1]),
        .win_rsp_valid  (win_rsp_valid),
        .win_rsp_data   (win_rsp_data)
    );

    // OUTPUTS
    // A payload is compared while its valid is high, because the master and
    // the lanes read it only then.
    always @* begin
        if (checking) begin
            assert (awready[0] == awready[1]);
            assert (wready[0] == wready[1]);
            assert (bvalid[0] == bvalid[1]);
            assert (arready[0] == arready[1]);
            assert (rvalid[0] == rvalid[1]);
            assert (!bvalid[0] || bresp[0] == bresp[1]);
            assert (!rvalid[0] || (rdata[0] == rdata[1] && rresp[0] == rresp[1]));
            assert (core_rst_n[0] == core_rst_n[1]);
            assert (cfg_rst_core_n[0] == cfg_rst_core_n[1]);
            assert (set_valid[0] == set_valid[1]);
            assert (!set_valid[0] || (set_addr[0] == set_addr[1] && set_data[0] == set_data[1]));
            assert (settings_stale[0] == settings_stale[1]);
            assert (capture_arm[0] == capture_arm[1]);
            assert (win_req_valid[0] == win_req_valid[1]);
            assert (!win_req_valid[0] || (win_req_core[0] == win_req_core[1] && win_req_bin[0] == win_req_bin[1]));
        end
    end

endmodule
