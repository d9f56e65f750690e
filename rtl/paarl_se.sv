// Paarl-SE strain engine top level.
module paarl_se #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         cfg_clk,
    input  logic         rst_n,
    input  logic         cfg_rst_n,

    input  logic [127:0] s_bin_tdata,
    input  logic         s_bin_tvalid,
    output logic         s_bin_tready,
    input  logic         s_bin_tlast,
    input  logic [0:0]   s_bin_tuser,

    output logic [63:0]  m_strain_tdata,
    output logic         m_strain_tvalid,
    input  logic         m_strain_tready,
    output logic         m_strain_tlast,
    output logic [15:0]  m_strain_tuser,

    input  logic [15:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [15:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [5:0]   scan_in,
    output logic [5:0]   scan_out
);

    // Four cores do not divide over three lanes, so only 2 and 4 elaborate
    if (LANES != 2 && LANES != 4) begin : gen_lanes_check
        lanes_must_be_2_or_4 u_lanes_check ();
    end

    // Scan chains are stitched in the layout flow
    assign scan_out = 6'd0;

    // HUB
    logic        core_rst_n;
    logic        cfg_rst_core_n;
    logic        set_valid;
    logic [3:0]  set_addr;
    logic [31:0] set_data;
    logic        settings_stale;
    logic        capture_arm;
    logic        capture_armed;
    logic        capture_done;
    logic        framing_error;
    logic        win_req_valid;
    logic [1:0]  win_req_core;
    logic [10:0] win_req_bin;
    logic        win_rsp_valid;
    logic [31:0] win_rsp_data;

    hub #(
        .LANES (LANES)
    ) u_hub (
        .clk            (clk),
        .cfg_clk        (cfg_clk),
        .rst_n          (rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .scan_mode      (scan_mode),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .core_rst_n     (core_rst_n),
        .cfg_rst_core_n (cfg_rst_core_n),
        .set_valid      (set_valid),
        .set_addr       (set_addr),
        .set_data       (set_data),
        .settings_stale (settings_stale),
        .capture_arm    (capture_arm),
        .capture_armed  (capture_armed),
        .capture_done   (capture_done),
        .framing_error  (framing_error),
        .win_req_valid  (win_req_valid),
        .win_req_core   (win_req_core),
        .win_req_bin    (win_req_bin),
        .win_rsp_valid  (win_rsp_valid),
        .win_rsp_data   (win_rsp_data)
    );

    // INGRESS
    logic                   advance;
    logic [1:0]             bank_release;
    logic                   beat_valid;
    logic                   beat_new;
    logic                   beat_first;
    logic                   beat_last;
    logic                   beat_capture;
    logic                   beat_bank;
    logic                   beat_core;
    logic [10:0]            beat_index;
    logic [LANES-1:0][31:0] beat_bin;

    ingress #(
        .LANES (LANES)
    ) u_ingress (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .rst_pin_n      (rst_n),
        .scan_en        (scan_en),
        .s_bin_tdata    (s_bin_tdata),
        .s_bin_tvalid   (s_bin_tvalid),
        .s_bin_tready   (s_bin_tready),
        .s_bin_tlast    (s_bin_tlast),
        .s_bin_tuser    (s_bin_tuser),
        .advance        (advance),
        .settings_stale (settings_stale),
        .cfg_rst_core_n (cfg_rst_core_n),
        .capture_arm    (capture_arm),
        .capture_armed  (capture_armed),
        .framing_error  (framing_error),
        .win_req_valid  (win_req_valid),
        .bank_release   (bank_release),
        .beat_valid     (beat_valid),
        .beat_new       (beat_new),
        .beat_first     (beat_first),
        .beat_last      (beat_last),
        .beat_capture   (beat_capture),
        .beat_bank      (beat_bank),
        .beat_core      (beat_core),
        .beat_index     (beat_index),
        .beat_bin       (beat_bin)
    );

    // LANES
    logic [LANES-1:0]       lane_rsp_valid;
    logic [LANES-1:0][31:0] lane_rsp_data;
    logic [LANES-1:0]       lane_fire;
    logic [LANES-1:0]       lane_last;
    logic [LANES-1:0][15:0] lane_strain;
    logic [LANES-1:0][3:0]  lane_flags;
    logic [LANES-1:0][1:0]  lane_release;
    logic [LANES-1:0]       lane_capture_done;

    for (genvar i = 0; i < LANES; i++) begin : gen_lane
        lane #(
            .LANES (LANES),
            .LANE  (i)
        ) u_lane (
            .clk            (clk),
            .rst_n          (core_rst_n),
            .scan_en        (scan_en),
            .scan_mode      (scan_mode),
            .cfg_rst_core_n (cfg_rst_core_n),
            .advance        (advance),
            .beat_valid     (beat_valid),
            .beat_new       (beat_new),
            .beat_first     (beat_first),
            .beat_last      (beat_last),
            .beat_capture   (beat_capture),
            .beat_bank      (beat_bank),
            .beat_core      (beat_core),
            .beat_index     (beat_index),
            .beat_bin       (beat_bin[i]),
            .set_valid      (set_valid),
            .set_addr       (set_addr),
            .set_data       (set_data),
            .win_req_valid  (win_req_valid),
            .win_req_core   (win_req_core),
            .win_req_bin    (win_req_bin),
            .win_rsp_valid  (lane_rsp_valid[i]),
            .win_rsp_data   (lane_rsp_data[i]),
            .out_fire       (lane_fire[i]),
            .out_last       (lane_last[i]),
            .out_strain     (lane_strain[i]),
            .out_flags      (lane_flags[i]),
            .bank_release   (lane_release[i]),
            .capture_done   (lane_capture_done[i])
        );
    end

    // The lanes run in step, so the one beside the hub reports for all
    assign bank_release = lane_release[LANES-1];
    assign capture_done = lane_capture_done[LANES-1];

    window_return #(
        .LANES (LANES)
    ) u_window_return (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .cfg_rst_core_n (cfg_rst_core_n),
        .win_req_valid  (win_req_valid),
        .lane_valid     (lane_rsp_valid),
        .lane_data      (lane_rsp_data),
        .win_rsp_valid  (win_rsp_valid),
        .win_rsp_data   (win_rsp_data)
    );

    // EGRESS
    egress #(
        .LANES (LANES)
    ) u_egress (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .rst_pin_n       (rst_n),
        .scan_en         (scan_en),
        .lane_fire       (lane_fire),
        .lane_last       (lane_last),
        .lane_strain     (lane_strain),
        .lane_flags      (lane_flags),
        .advance         (advance),
        .m_strain_tdata  (m_strain_tdata),
        .m_strain_tvalid (m_strain_tvalid),
        .m_strain_tready (m_strain_tready),
        .m_strain_tlast  (m_strain_tlast),
        .m_strain_tuser  (m_strain_tuser)
    );

endmodule
