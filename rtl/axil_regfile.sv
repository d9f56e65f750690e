// AXI4-Lite slave and register file in the configuration clock domain.
module axil_regfile #(
    parameter int LANES = 4
) (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        cfg_rst_pin_n,      // reset pin, unsynchronized
    input  logic        core_rst_cfg_n,     // core reset as seen in this domain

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

    output logic        command_valid,
    output logic        command_commit,
    output logic        command_capture,
    output logic        command_clear,
    input  logic        command_ack,        // core domain

    output logic [15:0] committed_threshold,
    output logic [23:0] committed_floor,
    output logic [3:0]  committed_gauge,
    output logic [15:0] committed_scale,
    output logic [2:0]  committed_gain,

    input  logic        capture_armed,      // core domain
    input  logic        status_done,        // core domain
    input  logic        status_framing,     // core domain

    output logic        window_pending,
    output logic [1:0]  window_core,
    output logic [10:0] window_bin,
    input  logic        window_done,        // core domain
    input  logic [31:0] window_data         // core domain
);

    localparam logic [1:0]  OKAY   = 2'b00;
    localparam logic [1:0]  SLVERR = 2'b10;

    localparam logic [13:0] ID_WORD         = 14'h0000;
    localparam logic [13:0] COMMAND_WORD    = 14'h0002;
    localparam logic [13:0] STATUS_WORD     = 14'h0003;
    localparam logic [13:0] THRESHOLD_WORD  = 14'h0004;
    localparam logic [13:0] FLOOR_WORD      = 14'h0005;
    localparam logic [13:0] GAUGE_WORD      = 14'h0006;
    localparam logic [13:0] SCALE_WORD      = 14'h0007;
    localparam logic [13:0] SLOPE_GAIN_WORD = 14'h0008;

    localparam logic [3:0]  LANE_COUNT = 4'(LANES);
    localparam logic [31:0] ID_VALUE   = {16'h5053, 4'd0, LANE_COUNT, 8'd0};

    localparam logic [15:0] THRESHOLD_RESET = 16'h2000;
    localparam logic [23:0] FLOOR_RESET     = 24'h000100;
    localparam logic [3:0]  GAUGE_RESET     = 4'd7;
    localparam logic [15:0] SCALE_RESET     = 16'h1000;
    localparam logic [2:0]  GAIN_RESET      = 3'd3;

    logic core_in_reset;

    assign core_in_reset = ~core_rst_cfg_n;

    // WRITE ADDRESS AND DATA CHANNELS
    logic        write_address_full;
    logic [15:2] write_address;
    logic        write_data_full;
    logic [23:0] write_data;           // no register is wider than 24 bits
    logic [2:0]  write_strobe;
    logic        write_address_take;
    logic        write_data_take;
    logic        write_response_take;
    logic        response_valid;
    logic        read_valid;

    // The ready outputs include the synchronized reset so that a request held
    // from the release is taken on the third configuration clock edge. The pin
    // also gates the ready and valid outputs, so the port stops as soon as the
    // reset falls and not two edges later. The handshakes inside leave the pin
    // out: no register but the synchronizer's first stage samples it.
    logic write_address_ready;
    logic write_data_ready;

    assign write_address_ready = cfg_rst_n & ~write_address_full;
    assign write_data_ready = cfg_rst_n & ~write_data_full;
    assign s_axil_awready = cfg_rst_pin_n & write_address_ready;
    assign s_axil_wready = cfg_rst_pin_n & write_data_ready;
    assign s_axil_bvalid = cfg_rst_pin_n & response_valid;

    assign write_address_take = s_axil_awvalid & write_address_ready;
    assign write_data_take = s_axil_wvalid & write_data_ready;
    assign write_response_take = response_valid & s_axil_bready;

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            write_address_full <= 1'b0;
            write_data_full    <= 1'b0;
        end else begin
            if (write_address_take) begin
                write_address_full <= 1'b1;
            end else if (write_response_take) begin
                write_address_full <= 1'b0;
            end
            if (write_data_take) begin
                write_data_full <= 1'b1;
            end else if (write_response_take) begin
                write_data_full <= 1'b0;
            end
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (write_address_take) begin
            write_address <= s_axil_awaddr[15:2];
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (write_data_take) begin
            write_data   <= s_axil_wdata[23:0];
            write_strobe <= s_axil_wstrb[2:0];
        end
    end

    // WRITE DECODE
    logic write_start;
    logic write_to_command;
    logic write_to_status;
    logic write_to_threshold;
    logic write_to_floor;
    logic write_to_gauge;
    logic write_to_scale;
    logic write_to_gain;
    logic write_to_setting;
    logic write_commit;
    logic write_capture;
    logic capture_refused;
    logic command_start;
    logic command_finish;
    logic command_refused;
    logic write_reply;
    logic write_reply_error;
    logic write_error;

    // A write acts on the third cfg_clk edge after the later of its two
    // handshakes. When the pin falls at or before that handshake, the
    // synchronized reset clears the register file after the second edge at the
    // latest, so a request that the falling pin may have caught never acts.
    logic       write_held;
    logic [1:0] write_wait;

    assign write_held = write_address_full & write_data_full;

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            write_wait <= 2'b00;
        end else if (!write_held || write_response_take) begin
            write_wait <= 2'b00;
        end else begin
            write_wait <= {write_wait[0], 1'b1};
        end
    end

    assign write_start = write_held & write_wait[1] & ~response_valid & ~command_valid;

    assign write_to_command = write_address == COMMAND_WORD;
    assign write_to_status = write_address == STATUS_WORD;
    assign write_to_threshold = write_address == THRESHOLD_WORD;
    assign write_to_floor = write_address == FLOOR_WORD;
    assign write_to_gauge = write_address == GAUGE_WORD;
    assign write_to_scale = write_address == SCALE_WORD;
    assign write_to_gain = write_address == SLOPE_GAIN_WORD;
    assign write_to_setting = write_to_threshold | write_to_floor | write_to_gauge | write_to_scale | write_to_gain;

    assign write_commit = write_to_command & write_data[0];
    assign write_capture = write_to_command & write_data[1];

    // Commits and status clears go to the core even when this domain sees it
    // in reset. The copy of the core reset lags by up to two core cycles, and
    // the core may already be sending the old set.
    assign capture_refused = write_capture & core_in_reset;
    assign command_start = write_start & (write_commit | (write_capture & ~core_in_reset) | write_to_status);
    assign command_finish = command_valid & (command_ack | core_in_reset);

    assign write_reply = (write_start & ~command_start) | command_finish;

    always_comb begin
        if (command_finish) begin
            write_reply_error = command_refused | (command_capture & ~command_ack);
        end else if (write_to_setting | write_to_status) begin
            write_reply_error = 1'b0;
        end else if (write_to_command) begin
            write_reply_error = capture_refused;
        end else begin
            write_reply_error = 1'b1;
        end
    end

    // COMMAND HANDSHAKE
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            command_valid <= 1'b0;
        end else if (command_start) begin
            command_valid <= 1'b1;
        end else if (command_finish) begin
            command_valid <= 1'b0;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (command_start) begin
            command_commit  <= write_commit;
            command_capture <= write_capture & ~core_in_reset;
            command_clear   <= write_to_status;
            command_refused <= capture_refused;
        end
    end

    // WRITE RESPONSE
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            response_valid <= 1'b0;
        end else if (write_reply) begin
            response_valid <= 1'b1;
        end else if (write_response_take) begin
            response_valid <= 1'b0;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (write_reply) begin
            write_error <= write_reply_error;
        end
    end

    assign s_axil_bresp = write_error ? SLVERR : OKAY;

    // STAGING COPY
    logic [15:0] staging_threshold;
    logic [23:0] staging_floor;
    logic [3:0]  staging_gauge;
    logic [15:0] staging_scale;
    logic [2:0]  staging_gain;

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            staging_threshold <= THRESHOLD_RESET;
        end else if (write_start & write_to_threshold) begin
            if (write_strobe[0]) begin
                staging_threshold[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
                staging_threshold[15:8] <= write_data[15:8];
            end
        end
    end

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            staging_floor <= FLOOR_RESET;
        end else if (write_start & write_to_floor) begin
            if (write_strobe[0]) begin
                staging_floor[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
                staging_floor[15:8] <= write_data[15:8];
            end
            if (write_strobe[2]) begin
                staging_floor[23:16] <= write_data[23:16];
            end
        end
    end

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            staging_gauge <= GAUGE_RESET;
        end else if (write_start & write_to_gauge & write_strobe[0]) begin
            staging_gauge <= write_data[3:0];
        end
    end

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            staging_scale <= SCALE_RESET;
        end else if (write_start & write_to_scale) begin
            if (write_strobe[0]) begin
                staging_scale[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
                staging_scale[15:8] <= write_data[15:8];
            end
        end
    end

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            staging_gain <= GAIN_RESET;
        end else if (write_start & write_to_gain & write_strobe[0]) begin
            staging_gain <= write_data[2:0];
        end
    end

    // COMMITTED SET
    // A commit in core reset still updates the set, which the lanes receive
    // when the core reset ends.
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            committed_threshold <= THRESHOLD_RESET;
            committed_floor     <= FLOOR_RESET;
            committed_gauge     <= GAUGE_RESET;
            committed_scale     <= SCALE_RESET;
            committed_gain      <= GAIN_RESET;
        end else if (write_start & write_commit) begin
            committed_threshold <= staging_threshold;
            committed_floor     <= staging_floor;
            committed_gauge     <= staging_gauge;
            committed_scale     <= staging_scale;
            committed_gain      <= staging_gain;
        end
    end

    // READ DECODE
    logic        read_take;
    logic        read_to_window;
    logic        window_request;
    logic [2:0]  window_wait;
    logic        window_start;
    logic        window_refused;
    logic        window_finish;
    logic        read_reply;
    logic [31:0] read_value;
    logic        read_error;
    logic        read_address_ready;

    assign read_address_ready = cfg_rst_n & ~read_valid & ~window_pending & ~(|window_wait);
    assign s_axil_arready = cfg_rst_pin_n & read_address_ready;
    assign s_axil_rvalid = cfg_rst_pin_n & read_valid;
    assign read_take = s_axil_arvalid & read_address_ready;

    // Window bins 1536 to 2047 have no memory behind them. A window read goes
    // to the core on the third cfg_clk edge after its address handshake, for
    // the reason given at the write decode; a register read has no effect but
    // its answer, which the pin holds back from the port.
    assign read_to_window = s_axil_araddr[15];
    assign window_request = read_take & read_to_window & (s_axil_araddr[12:11] != 2'b11);
    assign window_start = window_wait[2] & ~core_in_reset;
    assign window_refused = window_wait[2] & core_in_reset;
    assign window_finish = window_pending & (window_done | core_in_reset);
    assign read_reply = (read_take & ~window_request) | window_refused | window_finish;

    always_comb begin
        read_value = 32'd0;
        read_error = 1'b0;
        if (read_to_window) begin
            read_error = 1'b1;
        end else begin
            case (s_axil_araddr[14:2])
                ID_WORD[12:0]: begin
                    read_value = ID_VALUE;
                end
                COMMAND_WORD[12:0]: begin
                    read_value = 32'd0;
                end
                STATUS_WORD[12:0]: begin
                    read_value = {28'd0, status_framing, status_done, capture_armed, core_in_reset};
                end
                THRESHOLD_WORD[12:0]: begin
                    read_value = {16'd0, staging_threshold};
                end
                FLOOR_WORD[12:0]: begin
                    read_value = {8'd0, staging_floor};
                end
                GAUGE_WORD[12:0]: begin
                    read_value = {28'd0, staging_gauge};
                end
                SCALE_WORD[12:0]: begin
                    read_value = {16'd0, staging_scale};
                end
                SLOPE_GAIN_WORD[12:0]: begin
                    read_value = {29'd0, staging_gain};
                end
                default: begin
                    read_error = 1'b1;
                end
            endcase
        end
    end

    // WINDOW READ
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            window_wait <= 3'b000;
        end else begin
            window_wait <= {window_wait[1:0], window_request};
        end
    end

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            window_pending <= 1'b0;
        end else if (window_start) begin
            window_pending <= 1'b1;
        end else if (window_finish) begin
            window_pending <= 1'b0;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (window_request) begin
            window_core <= s_axil_araddr[14:13];
            window_bin  <= s_axil_araddr[12:2];
        end
    end

    // READ RESPONSE
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            read_valid <= 1'b0;
        end else if (read_reply) begin
            read_valid <= 1'b1;
        end else if (read_valid & s_axil_rready) begin
            read_valid <= 1'b0;
        end
    end

    // A window read that the core reset meets ends with SLVERR
    logic read_reply_error;

    always_ff @(posedge cfg_clk) begin
        if (window_refused) begin
            s_axil_rdata     <= 32'd0;
            read_reply_error <= 1'b1;
        end else if (window_finish) begin
            s_axil_rdata     <= window_done ? window_data : 32'd0;
            read_reply_error <= ~window_done;
        end else if (read_take) begin
            s_axil_rdata     <= read_value;
            read_reply_error <= read_error;
        end
    end

    assign s_axil_rresp = read_reply_error ? SLVERR : OKAY;

endmodule
