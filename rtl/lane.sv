// One lane: input stages, baseline memories, settings banks, datapath and output register.
module lane #(
    parameter int LANES = 4,
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic        cfg_rst_core_n,
    input  logic        advance,

    input  logic        beat_valid,
    input  logic        beat_new,
    input  logic        beat_first,
    input  logic        beat_last,
    input  logic        beat_capture,
    input  logic        beat_bank,
    input  logic        beat_core,
    input  logic [10:0] beat_index,
    input  logic [31:0] beat_bin,

    input  logic        set_valid,
    input  logic [3:0]  set_addr,
    input  logic [31:0] set_data,

    input  logic        win_req_valid,
    input  logic [1:0]  win_req_core,
    input  logic [10:0] win_req_bin,
    output logic        win_rsp_valid,
    output logic [31:0] win_rsp_data,

    output logic        out_fire,          // a strain value leaves the lane
    output logic        out_last,
    output logic [15:0] out_strain,
    output logic [3:0]  out_flags,
    output logic [1:0]  bank_release,
    output logic        capture_done
);

    localparam int CORES = 4 / LANES;
    localparam int STAGES = 4;
    localparam logic LAST_CORE = CORES == 2;

    typedef struct packed {
        logic valid;
        logic first;
        logic last;
        logic capture;
        logic bank;
        logic core;
    } tag_t;

    typedef struct packed {
        logic [10:0] index;
        logic [31:0] bin;
    } word_t;

    // ADVANCE REGISTER
    // Each lane has its own copy. The attribute keeps synthesis from joining
    // the copies into one register that would reach across the die.
    logic advance_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            advance_q <= 1'b0;
        end else begin
            advance_q <= advance;
        end
    end

    // INPUT AND BASELINE STAGES
    // Stage 0 is the lane input register, stage 1 holds the beat whose read
    // is in the macro, stage 2 the read capture and stage 3 the macro select.
    tag_t                    tag_in;
    word_t                   word_in;
    tag_t  [STAGES-1:0]      tag;
    word_t [STAGES-1:0]      word;
    word_t [STAGES-1:0]      word_next;
    logic  [STAGES-1:0]      word_enable;
    logic  [STAGES-1:0]      word_clk;

    assign tag_in = '{
        valid:   beat_valid,
        first:   beat_first,
        last:    beat_last,
        capture: beat_capture,
        bank:    beat_bank,
        core:    beat_core
    };
    assign word_in = '{index: beat_index, bin: beat_bin};

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag <= '0;
        end else if (advance_q) begin
            tag[0] <= tag_in;
            for (int k = 1; k < STAGES; k++) begin
                tag[k] <= tag[k-1];
            end
        end
    end

    // Capture beats need no word past the memory write
    assign word_enable[0] = advance_q & tag_in.valid;
    assign word_enable[1] = advance_q & tag[0].valid;
    assign word_enable[2] = advance_q & tag[1].valid & ~tag[1].capture;
    assign word_enable[3] = advance_q & tag[2].valid & ~tag[2].capture;

    assign word_next = {word[STAGES-2:0], word_in};

    for (genvar k = 0; k < STAGES; k++) begin : gen_stage
        clock_gate u_gate (
            .clk         (clk),
            .enable      (word_enable[k]),
            .test_enable (scan_en),
            .gclk        (word_clk[k])
        );

        word_t stored;

        (* keep *)
        always_ff @(posedge word_clk[k]) begin
            stored <= word_next[k];
        end

        assign word[k] = stored;
    end

    // PORT 0 ACCESS
    // Macro m holds bins 512m to 512m+511 of the first core, and macro m+3
    // the same bins of the second.
    function automatic logic [2:0] macro_of(input logic core, input logic [1:0] part);
        if (CORES == 2 && core) begin
            return {1'b0, part} + 3'd3;
        end
        return {1'b0, part};
    endfunction

    // The beat about to enter stage 2 owns the read. It is issued only when the
    // next cycle advances, because dout holds for that one cycle alone.
    tag_t        candidate_tag;
    word_t       candidate_word;
    logic        access;
    logic [2:0]  access_macro;
    logic [2:0]  select_macro;

    assign candidate_tag = advance_q ? tag[0] : tag[1];
    assign candidate_word = advance_q ? word[0] : word[1];
    assign access = advance & candidate_tag.valid;
    assign access_macro = macro_of(candidate_tag.core, candidate_word.index[10:9]);
    assign select_macro = macro_of(tag[2].core, word[2].index[10:9]);

    // WINDOW REQUEST
    logic        window_seen;
    logic [1:0]  window_core;
    logic [10:0] window_bin;
    logic        window_mine;
    logic        window_cancel;
    logic        window_pending;
    logic        window_served;
    logic        window_grant;
    logic        window_data_valid;
    logic [31:0] window_data;
    logic [2:0]  window_macro;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_seen <= 1'b0;
        end else begin
            window_seen <= win_req_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (win_req_valid) begin
            window_core <= win_req_core;
            window_bin  <= win_req_bin;
        end
    end

    assign window_mine = (CORES == 2) ? window_core[1] == LANE[0] : window_core == LANE[1:0];
    assign window_cancel = ~window_seen | ~cfg_rst_core_n;

    // Bins past 1535 select no macro and are answered with zero
    always_comb begin
        window_macro = macro_of(window_core[0], window_bin[10:9]);
        if (window_bin[10:9] == 2'd3) begin
            window_macro = 3'd7;
        end
    end

    // The request stays raised until the hub has seen the answer, so a served
    // request waits for it to fall before another can start.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_pending <= 1'b0;
            window_served  <= 1'b0;
        end else if (window_cancel) begin
            window_pending <= 1'b0;
            window_served  <= 1'b0;
        end else if (window_grant) begin
            window_pending <= 1'b0;
            window_served  <= 1'b1;
        end else if (window_mine && !window_served) begin
            window_pending <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_rsp_valid <= 1'b0;
        end else begin
            win_rsp_valid <= window_data_valid & ~window_cancel;
        end
    end

    always_ff @(posedge clk) begin
        if (window_data_valid) begin
            win_rsp_data <= window_data;
        end
    end

    // BASELINE MEMORIES
    logic [31:0] baseline;

    baseline_bank #(
        .CORES (CORES)
    ) u_baseline (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .access            (access),
        .access_write      (candidate_tag.capture),
        .access_macro      (access_macro),
        .access_addr       (candidate_word.index[8:0]),
        .access_data       (candidate_word.bin),
        .select_enable     (word_enable[3]),
        .select_macro      (select_macro),
        .baseline          (baseline),
        .window_valid      (window_pending),
        .window_cancel     (window_cancel),
        .window_macro      (window_macro),
        .window_addr       (window_bin[8:0]),
        .window_grant      (window_grant),
        .window_data_valid (window_data_valid),
        .window_data       (window_data)
    );

    // CAPTURE DONE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_done <= 1'b0;
        end else begin
            capture_done <= access & candidate_tag.capture & candidate_tag.last & (candidate_tag.core == LAST_CORE);
        end
    end

    // SETTINGS
    logic [1:0][15:0] bank_threshold;
    logic [1:0][23:0] bank_floor;
    logic [1:0][3:0]  bank_gauge;
    logic [1:0][15:0] bank_scale;
    logic [1:0][2:0]  bank_gain;

    // A region start loads its bank in its first cycle at the lane input,
    // which follows the ingress pop by a fixed delay even through a stall.
    lane_settings u_settings (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .set_valid      (set_valid),
        .set_addr       (set_addr),
        .set_data       (set_data),
        .load           (beat_new & beat_valid & beat_first & ~beat_capture & ~beat_core),
        .load_bank      (beat_bank),
        .bank_threshold (bank_threshold),
        .bank_floor     (bank_floor),
        .bank_gauge     (bank_gauge),
        .bank_scale     (bank_scale),
        .bank_gain      (bank_gain)
    );

    // DATAPATH
    logic        dsp_valid;
    logic        dsp_first;
    logic        dsp_last;
    logic        dsp_bank;
    logic [15:0] dsp_strain;
    logic [3:0]  dsp_flags;

    lane_dsp #(
        .CORES (CORES)
    ) u_dsp (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .advance        (advance_q),
        .in_valid       (tag[3].valid & ~tag[3].capture),
        .in_first       (tag[3].first),
        .in_last        (tag[3].last),
        .in_index       (word[3].index),
        .in_bank        (tag[3].bank),
        .in_bin         (word[3].bin),
        .in_baseline    (baseline),
        .bank_threshold (bank_threshold),
        .bank_floor     (bank_floor),
        .bank_gauge     (bank_gauge),
        .bank_scale     (bank_scale),
        .bank_gain      (bank_gain),
        .out_valid      (dsp_valid),
        .out_first      (dsp_first),
        .out_last       (dsp_last),
        .out_bank       (dsp_bank),
        .out_strain     (dsp_strain),
        .out_flags      (dsp_flags)
    );

    // OUTPUT REGISTER
    logic out_valid;
    logic out_enable;
    logic out_clk;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last  <= 1'b0;
        end else if (advance_q) begin
            out_valid <= dsp_valid;
            out_last  <= dsp_last;
        end
    end

    assign out_enable = advance_q & dsp_valid;
    assign out_fire = out_valid & advance_q;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_enable),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_strain <= dsp_strain;
        out_flags  <= dsp_flags;
    end

    // BANK RELEASE
    // A bank is free once the last beat of its region has left the datapath.
    // A region cut short by a new start has no last beat, so the next region's
    // first beat gives its bank back.
    logic out_core;
    logic final_core;
    logic region_open;
    logic region_bank;

    assign final_core = (CORES == 1) | out_core;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_core     <= 1'b0;
            region_open  <= 1'b0;
            region_bank  <= 1'b0;
            bank_release <= 2'b00;
        end else begin
            bank_release <= 2'b00;
            if (out_enable) begin
                out_core <= (CORES == 2) & ~out_core;
                if (dsp_first && !out_core && region_open) begin
                    bank_release[region_bank] <= 1'b1;
                end
                if (dsp_last && final_core) begin
                    bank_release[dsp_bank] <= 1'b1;
                    region_open            <= 1'b0;
                end else if (dsp_first && !out_core) begin
                    region_open <= 1'b1;
                    region_bank <= dsp_bank;
                end
            end
        end
    end

endmodule
