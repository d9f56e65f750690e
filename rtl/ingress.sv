// Bin stream input at the notch: buffer, region framing, bank choice and spine register.
module ingress #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   rst_pin_n,        // rst_n port, before its synchronizer
    input  logic                   scan_en,

    input  logic [127:0]           s_bin_tdata,
    input  logic                   s_bin_tvalid,
    output logic                   s_bin_tready,
    input  logic                   s_bin_tlast,
    input  logic [0:0]             s_bin_tuser,

    input  logic                   advance,
    input  logic                   settings_stale,
    input  logic                   cfg_rst_core_n,
    input  logic                   capture_arm,
    output logic                   capture_armed,
    output logic                   framing_error,
    input  logic                   win_req_valid,
    input  logic [1:0]             bank_release,

    output logic                   beat_valid,
    output logic                   beat_new,         // first cycle in the spine register
    output logic                   beat_first,
    output logic                   beat_last,
    output logic                   beat_capture,
    output logic                   beat_bank,
    output logic                   beat_core,        // core within the lane
    output logic [10:0]            beat_index,
    output logic [LANES-1:0][31:0] beat_bin
);

    localparam int CORES = 4 / LANES;
    localparam int BUFFER_WIDTH = 131;
    localparam logic [10:0] LAST_INDEX = 11'd1535;
    localparam logic [2:0] SETTLE_CYCLES = 3'd2;
    localparam logic [5:0] WINDOW_WAIT = 6'd63;

    // ADVANCE COPY
    logic advance_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            advance_q <= 1'b0;
        end else begin
            advance_q <= advance;
        end
    end

    // SETTINGS HOLD
    // The hold outlasts settings_stale by two cycles, one for the lanes' bus
    // register and one for their copy, so that a region start popped after it
    // loads a whole set.
    logic       stale;
    logic [2:0] settle;
    logic [2:0] settle_next;
    logic       hold;
    logic       hold_next;

    assign stale = settings_stale | ~cfg_rst_core_n;
    assign hold = stale | (settle != 3'd0);

    always_comb begin
        settle_next = settle;
        if (stale) begin
            settle_next = SETTLE_CYCLES;
        end else if (settle != 3'd0) begin
            settle_next = settle - 3'd1;
        end
    end

    assign hold_next = stale | (settle_next != 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= SETTLE_CYCLES;
        end else begin
            settle <= settle_next;
        end
    end

    // CAPTURE ARM
    // A region start takes the arm when it is accepted at the port.
    logic armed;
    logic buffer_ready;
    logic take;
    logic take_start;
    logic start_capture;

    assign take = s_bin_tvalid & buffer_ready;
    assign take_start = take & s_bin_tuser[0];
    assign start_capture = s_bin_tuser[0] & (armed | capture_arm) & cfg_rst_core_n;
    assign capture_armed = armed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (!cfg_rst_core_n || take_start) begin
            armed <= 1'b0;
        end else if (capture_arm) begin
            armed <= 1'b1;
        end
    end

    // INPUT BUFFER
    logic                    head_valid;
    logic [BUFFER_WIDTH-1:0] head;
    logic                    pop;
    logic [127:0]            head_data;
    logic                    head_last;
    logic                    head_start;
    logic                    head_capture;

    // The synchronized reset lags the port by two cycles, so the port reset
    // masks the handshake for those cycles. What the buffer takes in them is
    // cleared by the synchronized reset.
    assign s_bin_tready = buffer_ready & rst_pin_n;

    skid_buffer #(
        .WIDTH (BUFFER_WIDTH)
    ) u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .hold      (hold_next),
        .in_valid  (s_bin_tvalid),
        .in_ready  (buffer_ready),
        .in_data   ({start_capture, s_bin_tuser[0], s_bin_tlast, s_bin_tdata}),
        .out_valid (head_valid),
        .out_data  (head),
        .out_pop   (pop)
    );

    assign head_data = head[127:0];
    assign head_last = head[128];
    assign head_start = head[129];
    assign head_capture = head[130];

    // FRAMING
    logic        region_open;
    logic        region_capture;
    logic        region_bank;
    logic [10:0] index;
    logic [10:0] index_next;
    logic        in_region;
    logic        ends;
    logic        beat_capture_next;
    logic [1:0]  bank_busy;
    logic        free_bank;
    logic        bank_next;
    logic        bank_wait;

    assign in_region = head_start | region_open;
    assign index_next = head_start ? 11'd0 : index + 11'd1;
    assign ends = head_last | (index_next == LAST_INDEX);
    assign beat_capture_next = head_start ? head_capture : region_capture;
    assign free_bank = bank_busy[0];
    assign bank_next = head_start ? free_bank : region_bank;
    assign bank_wait = head_start & ~head_capture & (&bank_busy);

    // WINDOW READ BUBBLE
    // A window read that has waited 64 cycles gets one empty spine slot, which
    // leaves every macro of the lanes idle for a cycle when it gets there.
    logic [5:0] window_wait;
    logic       bubble;
    logic       slot;
    logic       phase_b;

    assign slot = advance_q & ~phase_b;
    assign pop = slot & head_valid & ~hold & ~bubble & ~bank_wait;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_wait <= 6'd0;
            bubble      <= 1'b0;
        end else begin
            if (win_req_valid) begin
                window_wait <= window_wait + 6'd1;
            end else begin
                window_wait <= 6'd0;
            end
            if (win_req_valid && window_wait == WINDOW_WAIT) begin
                bubble <= 1'b1;
            end else if (!win_req_valid || (slot && !pop)) begin
                bubble <= 1'b0;
            end
        end
    end

    // REGION STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region_open    <= 1'b0;
            region_capture <= 1'b0;
            region_bank    <= 1'b0;
            index          <= 11'd0;
            framing_error  <= 1'b0;
        end else begin
            framing_error <= pop & (head_start ? region_open : ~region_open);
            if (pop && in_region) begin
                region_open <= ~ends;
                index       <= index_next;
            end
            if (pop && head_start) begin
                region_capture <= head_capture;
                region_bank    <= bank_next;
            end
        end
    end

    // BANK USE
    // A bank is taken by a processing region start and given back by the
    // lanes when the region's last beat has left the lane datapath.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_busy <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (pop && head_start && !head_capture && free_bank == b[0]) begin
                    bank_busy[b] <= 1'b1;
                end else if (bank_release[b]) begin
                    bank_busy[b] <= 1'b0;
                end
            end
        end
    end

    // SPINE REGISTER
    logic                   spine_load;
    logic                   spine_second;
    logic [LANES-1:0][31:0] bin_first;
    logic [LANES-1:0][31:0] bin_held;
    logic                   spine_clk;

    for (genvar i = 0; i < LANES; i++) begin : gen_split
        assign bin_first[i] = head_data[32 * CORES * i +: 32];
    end

    assign spine_second = advance_q & phase_b;
    assign spine_load = (pop & in_region) | spine_second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid   <= 1'b0;
            beat_new     <= 1'b0;
            beat_first   <= 1'b0;
            beat_last    <= 1'b0;
            beat_capture <= 1'b0;
            beat_bank    <= 1'b0;
            beat_core    <= 1'b0;
            phase_b      <= 1'b0;
        end else begin
            beat_new <= advance_q & spine_load;
            if (spine_second) begin
                beat_valid <= 1'b1;
                beat_core  <= 1'b1;
                phase_b    <= 1'b0;
            end else if (advance_q) begin
                beat_valid   <= spine_load;
                beat_first   <= head_start;
                beat_last    <= ends;
                beat_capture <= beat_capture_next;
                beat_bank    <= bank_next;
                beat_core    <= 1'b0;
                phase_b      <= spine_load && CORES == 2;
            end
        end
    end

    clock_gate u_spine_gate (
        .clk         (clk),
        .enable      (spine_load),
        .test_enable (scan_en),
        .gclk        (spine_clk)
    );

    always_ff @(posedge spine_clk) begin
        if (spine_second) begin
            beat_bin <= bin_held;
        end else begin
            beat_bin   <= bin_first;
            beat_index <= index_next;
        end
    end

    // Two cores a lane: the second core of each lane follows from this register
    if (CORES == 2) begin : gen_second
        logic                   held_clk;
        logic [LANES-1:0][31:0] bin_second;

        for (genvar i = 0; i < LANES; i++) begin : gen_split
            assign bin_second[i] = head_data[32 * (2 * i + 1) +: 32];
        end

        clock_gate u_held_gate (
            .clk         (clk),
            .enable      (pop),
            .test_enable (scan_en),
            .gclk        (held_clk)
        );

        always_ff @(posedge held_clk) begin
            bin_held <= bin_second;
        end
    end else begin : gen_single
        assign bin_held = bin_first;
    end

endmodule
