// Lane datapath from bin and baseline to strain value and flags.
module lane_dsp #(
    parameter int CORES = 1
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              scan_mode,
    input  logic              advance,
    input  logic              in_valid,
    input  logic              in_first,
    input  logic              in_last,
    input  logic [10:0]       in_index,
    input  logic              in_bank,
    input  logic [31:0]       in_bin,
    input  logic [31:0]       in_baseline,
    input  logic [1:0][15:0]  bank_threshold,
    input  logic [1:0][23:0]  bank_floor,
    input  logic [1:0][3:0]   bank_gauge,
    input  logic [1:0][15:0]  bank_scale,
    input  logic [1:0][2:0]   bank_gain,
    output logic              out_valid,
    output logic              out_first,
    output logic              out_last,
    output logic              out_bank,
    output logic [15:0]       out_strain,
    output logic [3:0]        out_flags
);

    // STAGE PLAN
    // Stage s holds a beat after s advancing cycles. The phase branch takes the window sum into its CORDIC,
    // and the lag branch takes the normalized lag window into its own, so the lag branch ends later by the lag
    // product, lag window and normalizer less the window sum. phase_align delays the phase branch by that
    // difference, which puts phi(n), A(n) and sigma(n) of the same bin into the tracker.
    localparam int MIXED = 2;
    localparam int WINDOW = MIXED + 2;
    localparam int LAG = MIXED + 3;
    localparam int LAG_WINDOW = LAG + 2;
    localparam int NORMALIZED = LAG_WINDOW + 1;
    localparam int CORDIC_STAGES = 17;
    localparam int PHASE = WINDOW + CORDIC_STAGES;
    localparam int SHIFT = NORMALIZED + CORDIC_STAGES;
    localparam int ALIGN_STAGES = SHIFT - PHASE;
    localparam int TRACKED = SHIFT + 1;
    localparam int STAGES = TRACKED + 4;

    logic                    control_clk;
    logic [STAGES:1]         valid_stage;
    logic [STAGES:1]         first_stage;
    logic [STAGES:1]         last_stage;
    logic [STAGES:1]         bank_stage;
    logic [LAG:1]            full_stage;
    logic [STAGES:0]         valid;          // index 0 is the lane's input
    logic [STAGES:0]         first;
    logic [STAGES:0]         last;
    logic [STAGES:0]         bank;
    logic [LAG:0]            full;           // n >= 16, used up to the lag window

    logic [1:0][19:0]        mixed;
    logic [1:0][23:0]        window;
    logic [1:0][34:0]        lag;
    logic [1:0][38:0]        lag_window;
    logic [1:0][23:0]        normalized;
    logic [15:0]             phase;
    logic [23:0]             amplitude;
    logic [15:0]             shift;
    logic [23:0]             shift_magnitude;
    logic [15:0]             phase_step;
    logic [15:0]             step_plus;
    logic [15:0]             step_shifted;
    logic [15:0]             step_shifted_less;
    logic [15:0]             threshold;
    logic [7:0]              gain_select;
    logic [6:0]              low_mask;
    logic                    low;
    logic [16:0]             step;
    logic                    discontinuity;
    logic                    tracked_low;

    // CONTROL PIPELINE
    assign valid = {valid_stage, in_valid};
    assign first = {first_stage, in_first};
    assign last = {last_stage, in_last};
    assign bank = {bank_stage, in_bank};
    assign full = {full_stage, |in_index[10:4]};

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gclk        (control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage <= '0;
        end else begin
            valid_stage <= valid[STAGES-1:0];
        end
    end

    always_ff @(posedge control_clk) begin
        first_stage <= first[STAGES-1:0];
        last_stage <= last[STAGES-1:0];
        bank_stage <= bank[STAGES-1:0];
        full_stage <= full[LAG-1:0];
    end

    // MIXER
    mixer u_mixer (
        .clk      (clk),
        .scan_en  (scan_en),
        .advance  (advance),
        .valid    (valid[1:0]),
        .bin      (in_bin),
        .baseline (in_baseline),
        .mixed    (mixed)
    );

    // WINDOW SUM
    window_sum #(
        .WIDTH     (20),
        .SUM_WIDTH (24),
        .CORES     (CORES)
    ) u_window (
        .clk     (clk),
        .scan_en (scan_en),
        .advance (advance),
        .valid   (valid[WINDOW-1:MIXED]),
        .full    (full[MIXED]),
        .first   (first[WINDOW-1]),
        .value   (mixed),
        .sum     (window)
    );

    // LAG PRODUCT
    lag_product #(
        .CORES (CORES)
    ) u_lag (
        .clk     (clk),
        .scan_en (scan_en),
        .advance (advance),
        .valid   (valid[LAG-1:MIXED]),
        .first   (first[LAG-1]),
        .mixed   (mixed),
        .lag     (lag)
    );

    // LAG WINDOW
    window_sum #(
        .WIDTH     (35),
        .SUM_WIDTH (39),
        .CORES     (CORES)
    ) u_lag_window (
        .clk     (clk),
        .scan_en (scan_en),
        .advance (advance),
        .valid   (valid[LAG_WINDOW-1:LAG]),
        .full    (full[LAG]),
        .first   (first[LAG_WINDOW-1]),
        .value   (lag),
        .sum     (lag_window)
    );

    // NORMALIZER
    lag_normalize u_normalize (
        .clk        (clk),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .advance    (advance),
        .valid      (valid[LAG_WINDOW]),
        .lag_window (lag_window),
        .normalized (normalized)
    );

    // PHASE AND AMPLITUDE
    cordic_vector #(
        .MAGNITUDE (1'b1)
    ) u_phase_cordic (
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .advance   (advance),
        .valid     (valid[PHASE-1:WINDOW]),
        .x_in      (window[1]),
        .y_in      (window[0]),
        .angle     (phase),
        .magnitude (amplitude)
    );

    // SPECTRAL SHIFT
    cordic_vector #(
        .MAGNITUDE (1'b0)
    ) u_shift_cordic (
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .advance   (advance),
        .valid     (valid[SHIFT-1:NORMALIZED]),
        .x_in      (normalized[1]),
        .y_in      (normalized[0]),
        .angle     (shift),
        .magnitude (shift_magnitude)
    );

    // ALIGNMENT
    phase_align #(
        .STAGES (ALIGN_STAGES),
        .CORES  (CORES)
    ) u_align (
        .clk               (clk),
        .scan_en           (scan_en),
        .advance           (advance),
        .valid             (valid[SHIFT-1:PHASE]),
        .bank              ({bank[SHIFT-1], bank[PHASE]}),
        .bank_floor        (bank_floor),
        .bank_threshold    (bank_threshold),
        .bank_gain         (bank_gain),
        .phase             (phase),
        .amplitude         (amplitude),
        .phase_step        (phase_step),
        .step_plus         (step_plus),
        .step_shifted      (step_shifted),
        .step_shifted_less (step_shifted_less),
        .threshold         (threshold),
        .gain_select       (gain_select),
        .low_mask          (low_mask),
        .low               (low)
    );

    // UNWRAP TRACKER
    unwrap_tracker #(
        .CORES (CORES)
    ) u_tracker (
        .clk               (clk),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .advance           (advance),
        .valid             (valid[SHIFT]),
        .first             (first[SHIFT]),
        .phase_step        (phase_step),
        .step_plus         (step_plus),
        .step_shifted      (step_shifted),
        .step_shifted_less (step_shifted_less),
        .threshold         (threshold),
        .gain_select       (gain_select),
        .low_mask          (low_mask),
        .low               (low),
        .shift             (shift),
        .step              (step),
        .discontinuity     (discontinuity),
        .low_out           (tracked_low)
    );

    // GAUGE
    gauge #(
        .CORES (CORES)
    ) u_gauge (
        .clk           (clk),
        .scan_en       (scan_en),
        .advance       (advance),
        .valid         (valid[STAGES-1:TRACKED]),
        .first         (first[TRACKED+1:TRACKED]),
        .bank          ({bank[TRACKED+2], bank[TRACKED]}),
        .bank_gauge    (bank_gauge),
        .bank_scale    (bank_scale),
        .step          (step),
        .discontinuity (discontinuity),
        .low           (tracked_low),
        .strain        (out_strain),
        .flags         (out_flags)
    );

    // The beat flags are not reset, so they are qualified to read 0 with no beat.
    assign out_valid = valid[STAGES];
    assign out_first = first[STAGES] & valid[STAGES];
    assign out_last = last[STAGES] & valid[STAGES];
    assign out_bank = bank[STAGES] & valid[STAGES];

endmodule
