// Configuration hub: resets, AXI4-Lite registers, settings bus, status and window reads.
module hub #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        cfg_clk,
    input  logic        rst_n,
    input  logic        cfg_rst_n,
    input  logic        scan_mode,

    input  logic [15:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [15:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    output logic        core_rst_n,
    output logic        cfg_rst_core_n,
    output logic        set_valid,
    output logic [3:0]  set_addr,
    output logic [31:0] set_data,
    output logic        settings_stale,
    output logic        capture_arm,
    input  logic        capture_armed,
    input  logic        capture_done,
    input  logic        framing_error,
    output logic        win_req_valid,
    output logic [1:0]  win_req_core,
    output logic [10:0] win_req_bin,
    input  logic        win_rsp_valid,
    input  logic [31:0] win_rsp_data
);

    // RESETS
    logic cfg_reset_n;          // configuration domain reset
    logic cfg_reset_core_q;
    logic core_reset_cfg_q;
    logic core_reset_cfg_n;     // core reset as seen in the configuration domain

    reset_sync u_core_reset (
        .clk         (clk),
        .scan_mode   (scan_mode),
        .reset_in_n  (rst_n),
        .reset_out_n (core_rst_n)
    );

    reset_sync u_cfg_reset (
        .clk         (cfg_clk),
        .scan_mode   (scan_mode),
        .reset_in_n  (cfg_rst_n),
        .reset_out_n (cfg_reset_n)
    );

    // Each domain keeps a registered copy of the other's reset. The clocks are
    // synchronous, so these are single core period paths. Both minimum reset
    // lengths cover at least eight samples in the other domain.
    always_ff @(posedge clk) begin
        cfg_reset_core_q <= cfg_reset_n;
    end

    always_ff @(posedge cfg_clk) begin
        core_reset_cfg_q <= core_rst_n;
    end

    assign cfg_rst_core_n = scan_mode ? cfg_rst_n : cfg_reset_core_q;
    assign core_reset_cfg_n = scan_mode ? rst_n : core_reset_cfg_q;

    // CONFIGURATION DOMAIN
    logic        command_valid;
    logic        command_commit;
    logic        command_capture;
    logic        command_clear;
    logic        command_ack;
    logic [15:0] committed_threshold;
    logic [23:0] committed_floor;
    logic [3:0]  committed_gauge;
    logic [15:0] committed_scale;
    logic [2:0]  committed_gain;
    logic        status_done;
    logic        status_framing;
    logic        window_pending;
    logic [1:0]  window_core;
    logic [10:0] window_bin;
    logic        window_done;
    logic [31:0] window_data;

    axil_regfile #(
        .LANES (LANES)
    ) u_regfile (
        .cfg_clk             (cfg_clk),
        .cfg_rst_n           (cfg_reset_n),
        .cfg_rst_pin_n       (cfg_rst_n),
        .core_rst_cfg_n      (core_reset_cfg_n),
        .s_axil_awaddr       (s_axil_awaddr),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_wdata        (s_axil_wdata),
        .s_axil_wstrb        (s_axil_wstrb),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_bresp        (s_axil_bresp),
        .s_axil_bvalid       (s_axil_bvalid),
        .s_axil_bready       (s_axil_bready),
        .s_axil_araddr       (s_axil_araddr),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .s_axil_rdata        (s_axil_rdata),
        .s_axil_rresp        (s_axil_rresp),
        .s_axil_rvalid       (s_axil_rvalid),
        .s_axil_rready       (s_axil_rready),
        .command_valid       (command_valid),
        .command_commit      (command_commit),
        .command_capture     (command_capture),
        .command_clear       (command_clear),
        .command_ack         (command_ack),
        .committed_threshold (committed_threshold),
        .committed_floor     (committed_floor),
        .committed_gauge     (committed_gauge),
        .committed_scale     (committed_scale),
        .committed_gain      (committed_gain),
        .capture_armed       (capture_armed),
        .status_done         (status_done),
        .status_framing      (status_framing),
        .window_pending      (window_pending),
        .window_core         (window_core),
        .window_bin          (window_bin),
        .window_done         (window_done),
        .window_data         (window_data)
    );

    // CORE DOMAIN
    logic commit;
    logic status_clear;

    command_receiver u_command (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .command_valid   (command_valid),
        .command_commit  (command_commit),
        .command_capture (command_capture),
        .command_clear   (command_clear),
        .command_ack     (command_ack),
        .commit          (commit),
        .capture_arm     (capture_arm),
        .status_clear    (status_clear)
    );

    settings_sender u_settings (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .cfg_rst_core_n (cfg_rst_core_n),
        .commit         (commit),
        .threshold      (committed_threshold),
        .floor          (committed_floor),
        .gauge          (committed_gauge),
        .scale          (committed_scale),
        .gain           (committed_gain),
        .set_valid      (set_valid),
        .set_addr       (set_addr),
        .set_data       (set_data),
        .settings_stale (settings_stale)
    );

    status_register u_status (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .cfg_rst_core_n (cfg_rst_core_n),
        .clear          (status_clear),
        .capture_done   (capture_done),
        .framing_error  (framing_error),
        .status_done    (status_done),
        .status_framing (status_framing)
    );

    window_request u_window (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .window_pending (window_pending),
        .window_core    (window_core),
        .window_bin     (window_bin),
        .window_done    (window_done),
        .window_data    (window_data),
        .win_req_valid  (win_req_valid),
        .win_req_core   (win_req_core),
        .win_req_bin    (win_req_bin),
        .win_rsp_valid  (win_rsp_valid),
        .win_rsp_data   (win_rsp_data)
    );

endmodule
