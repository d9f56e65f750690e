module cfg_reset_harness (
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
    input  wire        strain_clipped,
    input  wire        win_rsp_valid,
    input  wire [31:0] win_rsp_data
);

    // CLOCKS
    // One step is half a core period, and cfg_clk rises with every second
    // rising edge of clk. Every register samples in the step before its edge,
    // so the harness samples the port at phase 0.
    reg  [1:0] phase = 2'd0;
    wire       clk;
    wire       cfg_clk;
    wire       sample;

    always @($global_clock) begin
        phase <= phase + 2'd1;
    end

    assign clk = phase[0];
    assign cfg_clk = phase == 2'd1 || phase == 2'd2;
    assign sample = phase == 2'd0;

    // RESETS
    // Both pins are low for their minimum length from power-up (16 clk cycles
    // and 8 cfg_clk cycles, 32 steps each). rst_n then stays high, and
    // cfg_rst_n may fall at any step, for at least 32 steps each time.
    reg  [5:0] age = 6'd0;
    reg  [5:0] cfg_low = 6'd0;
    wire       rst_n;
    wire       checking;

    always @($global_clock) begin
        age <= age + (age != 6'd63);
        cfg_low <= cfg_rst_n ? 6'd0 : cfg_low + (cfg_low != 6'd63);
    end

    assign rst_n = age >= 6'd32;
    assign checking = age >= 6'd32;

    always @* begin
        if (!checking) begin
            assume (!cfg_rst_n);
        end
        if (cfg_low != 6'd0 && cfg_low < 6'd32) begin
            assume (!cfg_rst_n);
        end
    end

    // HUB
    wire        s_axil_awready;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    wire        core_rst_n;
    wire        cfg_rst_core_n;
    wire        set_valid;
    wire [3:0]  set_addr;
    wire [31:0] set_data;
    wire        settings_stale;
    wire        capture_arm;
    wire        win_req_valid;
    wire [1:0]  win_req_core;
    wire [10:0] win_req_bin;

    hub u_hub (
        .clk            (clk),
        .cfg_clk        (cfg_clk),
        .rst_n          (rst_n),
        .cfg_rst_n      (cfg_rst_n),
`ifdef HUB_SCAN_EN
        .scan_en        (1'b0),
`endif
        .scan_mode      (1'b0),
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
`ifdef HUB_STRAIN_CLIPPED
        .strain_clipped (strain_clipped),
`endif
        .win_req_valid  (win_req_valid),
        .win_req_core   (win_req_core),
        .win_req_bin    (win_req_bin),
        .win_rsp_valid  (win_rsp_valid),
        .win_rsp_data   (win_rsp_data)
    );

    // PROBES
    // The build connects these to the hub's own registers after flattening
    wire        probe_stage1;
    wire        probe_synced_n;
    wire        probe_write_address_full;
    wire        probe_write_data_full;
    wire [1:0]  probe_write_wait;
    wire        probe_response_valid;
    wire        probe_command_valid;
    wire        probe_read_valid;
    wire [2:0]  probe_window_wait;
    wire        probe_window_pending;
    wire [15:0] probe_staging_threshold;
    wire [23:0] probe_staging_floor;
    wire [3:0]  probe_staging_gauge;
    wire [15:0] probe_staging_scale;
    wire [2:0]  probe_staging_gain;
    wire [15:0] probe_committed_threshold;
    wire [23:0] probe_committed_floor;
    wire [3:0]  probe_committed_gauge;
    wire [15:0] probe_committed_scale;
    wire [2:0]  probe_committed_gain;

    // PORT HANDSHAKES
    wire aw_handshake = sample && s_axil_awvalid && s_axil_awready;
    wire w_handshake = sample && s_axil_wvalid && s_axil_wready;
    wire b_handshake = sample && s_axil_bvalid && s_axil_bready;
    wire ar_handshake = sample && s_axil_arvalid && s_axil_arready;
    wire r_handshake = sample && s_axil_rvalid && s_axil_rready;

    // PIN AND PORT HISTORY
    // pin_seen is the level that the synchronizer's first stage holds. A fall
    // is checked when every transfer was answered by the edge two before it
    // and the pin had been seen high for RELEASE_EDGES edges, because a
    // settings send runs on for three core cycles after a commit's write
    // response and ends on the fifth edge after a release. Requests taken at
    // the edge just before the fall are allowed, since the pin may have fallen
    // in that edge's setup window.
    localparam [2:0] RELEASE_EDGES = 3'd5;

    reg       pin_seen = 1'b0;
    reg       pin_seen_before = 1'b0; // level seen at the edge before the last
    reg [2:0] high_edges = 3'd0;
    reg [2:0] low_edges = 3'd0;
    reg       write_address_open = 1'b0;
    reg       write_data_open = 1'b0;
    reg       read_open = 1'b0;
    reg       idle_before = 1'b0;     // idle after the edge before the last
    reg       armed = 1'b0;
    reg       written = 1'b0;         // write handshake since the last release
    reg [1:0] caught = 2'b00;         // write and read taken at the edge before the fall
    wire      port_idle;
    wire      fall;
    wire      rise;
    wire      watching;

    assign port_idle = !write_address_open && !write_data_open && !read_open;
    assign fall = sample && pin_seen && !cfg_rst_n;
    assign rise = sample && !pin_seen && cfg_rst_n;
    assign watching = armed && !pin_seen;

    always @($global_clock) begin
        if (sample) begin
            pin_seen <= cfg_rst_n;
            pin_seen_before <= pin_seen;
            high_edges <= cfg_rst_n ? high_edges + (high_edges != 3'd7) : 3'd0;
            low_edges <= cfg_rst_n ? 3'd0 : low_edges + (low_edges != 3'd7);
            idle_before <= port_idle;
            if (!cfg_rst_n) begin
                write_address_open <= 1'b0;
                write_data_open    <= 1'b0;
                read_open          <= 1'b0;
            end else begin
                write_address_open <= aw_handshake || (write_address_open && !b_handshake);
                write_data_open    <= w_handshake || (write_data_open && !b_handshake);
                read_open          <= ar_handshake || (read_open && !r_handshake);
            end
        end
        if (fall) begin
            armed <= checking && idle_before && high_edges >= RELEASE_EDGES;
            caught <= {write_address_open && write_data_open, read_open};
        end else if (rise) begin
            armed <= 1'b0;
        end
        if (rise) begin
            written <= 1'b0;
        end else if (aw_handshake || w_handshake) begin
            written <= 1'b1;
        end
    end

    // INVARIANT
    // The synchronizer and the register file follow the pin and the port as
    // seen here. k-induction needs these to rule out states that no run from
    // power-up reaches.
    wire read_busy;
    wire staging_default;
    wire committed_default;

    assign read_busy = probe_read_valid || probe_window_pending || probe_window_wait != 3'b000;
    assign staging_default = probe_staging_threshold == 16'h2000 && probe_staging_floor == 24'h000100 &&
                             probe_staging_gauge == 4'd7 && probe_staging_scale == 16'h1000 &&
                             probe_staging_gain == 3'd3;
    assign committed_default = probe_committed_threshold == 16'h2000 && probe_committed_floor == 24'h000100 &&
                               probe_committed_gauge == 4'd7 && probe_committed_scale == 16'h1000 &&
                               probe_committed_gain == 3'd3;

    always @* begin
        if (checking) begin
            assert (probe_stage1 == pin_seen);
            assert (probe_synced_n == pin_seen_before);
            assert (!probe_response_valid || (probe_write_address_full && probe_write_data_full));
            assert (!probe_response_valid || !probe_command_valid);
            assert (!probe_command_valid || (probe_write_address_full && probe_write_data_full));
            assert (!probe_write_wait[1] || probe_write_wait[0]);
            assert (!probe_write_wait[0] || (probe_write_address_full && probe_write_data_full));
            assert (probe_read_valid + probe_window_pending + probe_window_wait[0] + probe_window_wait[1] +
                    probe_window_wait[2] <= 1);
            if (pin_seen) begin
                assert (probe_write_address_full == write_address_open);
                assert (probe_write_data_full == write_data_open);
                assert (read_busy == read_open);
            end
            if (!written || low_edges >= 3'd2) begin
                assert (staging_default && committed_default);
            end
            if (high_edges >= 3'd3) begin
                assert (cfg_rst_core_n);
            end
            if (low_edges >= 3'd3) begin
                assert (!cfg_rst_core_n);
            end
        end
    end

    // WHILE THE PIN IS LOW
    always @* begin
        if (checking && !cfg_rst_n) begin
            assert (!s_axil_awready && !s_axil_wready && !s_axil_bvalid && !s_axil_arready && !s_axil_rvalid);
        end
        if (watching) begin
            assert (!capture_arm);
            assert (!set_valid);
            assert (!win_req_valid);
            assert (!s_axil_awready);
            assert (!s_axil_wready);
            assert (!s_axil_bvalid);
            assert (!s_axil_arready);
            assert (!s_axil_rvalid);
        end
    end

    // AFTER RELEASE
    // Up to the fifth edge that sees the pin high again, the settings sent are
    // the defaults, because a commit acts on the sixth such edge at the
    // earliest. A read of a setting that no write has followed since the
    // release returns its reset value.
    reg        reset_held = 1'b0;     // the last low time reached the registers
    wire       release_send;
    reg        read_checked = 1'b0;
    reg [13:0] read_word = 14'd0;
    reg [31:0] default_item;
    reg [31:0] default_word;
    reg        known_item;
    reg        known_word;
    reg        setting_word;

    assign release_send = reset_held && pin_seen && high_edges <= 3'd5;

    always @* begin
        known_item = 1'b1;
        case (set_addr)
            4'd0:    default_item = 32'h00002000;
            4'd1:    default_item = 32'h00000100;
            4'd2:    default_item = 32'h00000007;
            4'd3:    default_item = 32'h00001000;
            4'd4:    default_item = 32'h00000003;
            4'd15:   default_item = 32'h00000000;
            default: begin
                default_item = 32'h00000000;
                known_item = 1'b0;
            end
        endcase
        known_word = 1'b1;
        case (read_word)
            14'h0004: default_word = 32'h00002000;
            14'h0005: default_word = 32'h00000100;
            14'h0006: default_word = 32'h00000007;
            14'h0007: default_word = 32'h00001000;
            14'h0008: default_word = 32'h00000003;
            default: begin
                default_word = 32'h00000000;
                known_word = 1'b0;
            end
        endcase
        setting_word = s_axil_araddr[15:2] >= 14'h0004 && s_axil_araddr[15:2] <= 14'h0008;
    end

    always @($global_clock) begin
        if (rise) begin
            reset_held <= checking && low_edges >= 3'd3;
        end
        if (fall) begin
            read_checked <= 1'b0;
        end else if (ar_handshake) begin
            read_checked <= checking && setting_word && !written && !w_handshake;
            read_word <= s_axil_araddr[15:2];
        end else if (r_handshake) begin
            read_checked <= 1'b0;
        end
    end

    always @* begin
        if (release_send) begin
            assert (committed_default);
        end
        if (release_send && set_valid) begin
            assert (known_item && set_data == default_item);
        end
        if (read_checked) begin
            assert (known_word && probe_read_valid);
            assert (s_axil_rresp == 2'b00 && s_axil_rdata == default_word);
        end
    end

    // REACHED
    // Each case that the proof covers must occur, or the assumptions leave
    // nothing to prove.
    always @* begin
        cover (watching && caught[1] && low_edges == 3'd3);
        cover (watching && caught[0] && low_edges == 3'd3);
        cover (watching && low_edges == 3'd7);
        cover (release_send && set_valid && set_addr == 4'd15);
        cover (read_checked && r_handshake);
    end

endmodule
