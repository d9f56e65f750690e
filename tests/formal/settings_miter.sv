module settings_miter (
    input  wire         rst_n,             // synchronized core reset
    input  wire         rst_pin_n,
    input  wire         cfg_rst_core_n,
    input  wire         commit,
    input  wire [15:0]  threshold,
    input  wire [23:0]  floor,
    input  wire [3:0]   gauge,
    input  wire [15:0]  scale,
    input  wire [2:0]   gain,
    input  wire [127:0] s_bin_tdata,
    input  wire         s_bin_tvalid,
    input  wire         s_bin_tlast,
    input  wire [0:0]   s_bin_tuser,
    input  wire         advance,
    input  wire         capture_arm,
    input  wire         win_req_valid,
    input  wire [1:0]   bank_release
);

    // CLOCK
    // One step is half a core period.
    reg  phase = 1'b0;
    wire clk;

    always @($global_clock) begin
        phase <= !phase;
    end

    assign clk = phase;

    // POWER-UP RESET
    // 16 clk cycles, in steps. Later resets of either domain are free.
    reg [5:0] age = 6'd0;
    wire      checking;

    always @($global_clock) begin
        age <= age + (age != 6'd63);
    end

    assign checking = age >= 6'd32;

    always @* begin
        if (!checking) begin
            assume (!rst_n);
        end
    end

    // ORIGINAL AND MUTANT
    wire         settings_stale [0:1];
    wire         set_valid [0:1];
    wire [3:0]   set_addr [0:1];
    wire [31:0]  set_data [0:1];
    wire         s_bin_tready [0:1];
    wire         capture_armed [0:1];
    wire         framing_error [0:1];
    wire         beat_valid [0:1];
    wire         beat_new [0:1];
    wire         beat_first [0:1];
    wire         beat_last [0:1];
    wire         beat_capture [0:1];
    wire         beat_bank [0:1];
    wire         beat_core [0:1];
    wire [10:0]  beat_index [0:1];
    wire [127:0] beat_bin [0:1];

    settings_sender_original original_sender (
        .clk            (clk),
        .rst_n          (rst_n),
`ifdef SENDER_SCAN_EN
        .scan_en        (1'b0),
`endif
        .cfg_rst_core_n (cfg_rst_core_n),
        .commit         (commit),
        .threshold      (threshold),
        .floor          (floor),
        .gauge          (gauge),
        .scale          (scale),
        .gain           (gain),
        .set_valid      (set_valid[0]),
        .set_addr       (set_addr[0]),
        .set_data       (set_data[0]),
        .settings_stale (settings_stale[0])
    );

    ingress_original original_ingress (
        .clk            (clk),
        .rst_n          (rst_n),
        .rst_pin_n      (rst_pin_n),
        .scan_en        (1'b0),
        .s_bin_tdata    (s_bin_tdata),
        .s_bin_tvalid   (s_bin_tvalid),
        .s_bin_tready   (s_bin_tready[0]),
        .s_bin_tlast    (s_bin_tlast),
        .s_bin_tuser    (s_bin_tuser),
        .advance        (advance),
        .settings_stale (settings_stale[0]),
        .cfg_rst_core_n (cfg_rst_core_n),
        .capture_arm    (capture_arm),
        .capture_armed  (capture_armed[0]),
        .framing_error  (framing_error[0]),
        .win_req_valid  (win_req_valid),
        .bank_release   (bank_release),
        .beat_valid     (beat_valid[0]),
        .beat_new       (beat_new[0]),
        .beat_first     (beat_first[0]),
        .beat_last      (beat_last[0]),
        .beat_capture   (beat_capture[0]),
        .beat_bank      (beat_bank[0]),
        .beat_core      (beat_core[0]),
        .beat_index     (beat_index[0]),
        .beat_bin       (beat_bin[0])
    );

    settings_sender_mutant mutant_sender (
        .clk            (clk),
        .rst_n          (rst_n),
`ifdef SENDER_SCAN_EN
        .scan_en        (1'b0),
`endif
        .cfg_rst_core_n (cfg_rst_core_n),
        .commit         (commit),
        .threshold      (threshold),
        .floor          (floor),
        .gauge          (gauge),
        .scale          (scale),
        .gain           (gain),
        .set_valid      (set_valid[1]),
        .set_addr       (set_addr[1]),
        .set_data       (set_data[1]),
        .settings_stale (settings_stale[1])
    );

    ingress_mutant mutant_ingress (
        .clk            (clk),
        .rst_n          (rst_n),
        .rst_pin_n      (rst_pin_n),
        .scan_en        (1'b0),
        .s_bin_tdata    (s_bin_tdata),
        .s_bin_tvalid   (s_bin_tvalid),
        .s_bin_tready   (s_bin_tready[1]),
        .s_bin_tlast    (s_bin_tlast),
        .s_bin_tuser    (s_bin_tuser),
        .advance        (advance),
        .settings_stale (settings_stale[1]),
        .cfg_rst_core_n (cfg_rst_core_n),
        .capture_arm    (capture_arm),
        .capture_armed  (capture_armed[1]),
        .framing_error  (framing_error[1]),
        .win_req_valid  (win_req_valid),
        .bank_release   (bank_release),
        .beat_valid     (beat_valid[1]),
        .beat_new       (beat_new[1]),
        .beat_first     (beat_first[1]),
        .beat_last      (beat_last[1]),
        .beat_capture   (beat_capture[1]),
        .beat_bank      (beat_bank[1]),
        .beat_core      (beat_core[1]),
        .beat_index     (beat_index[1]),
        .beat_bin       (beat_bin[1])
    );

    // OUTPUTS
    // The lanes load the settings bus only with set_valid, and the beat's
    // index and bins only with beat_valid.
    always @* begin
        if (checking) begin
            assert (set_valid[0] == set_valid[1]);
            assert (!set_valid[0] || (set_addr[0] == set_addr[1] && set_data[0] == set_data[1]));
            assert (s_bin_tready[0] == s_bin_tready[1]);
            assert (capture_armed[0] == capture_armed[1]);
            assert (framing_error[0] == framing_error[1]);
            assert (beat_valid[0] == beat_valid[1]);
            assert (beat_new[0] == beat_new[1]);
            assert (beat_first[0] == beat_first[1]);
            assert (beat_last[0] == beat_last[1]);
            assert (beat_capture[0] == beat_capture[1]);
            assert (beat_bank[0] == beat_bank[1]);
            assert (beat_core[0] == beat_core[1]);
            assert (!beat_valid[0] || (beat_index[0] == beat_index[1] && beat_bin[0] == beat_bin[1]));
        end
    end

endmodule
