// C0's and D0's alignment stages and unwrap tracker side by side on the same inputs.
module tracker_miter #(
    parameter int CORES = 1
) (
    input  logic             clk,
    input  logic             advance,
    input  logic [3:0]       align_valid,
    input  logic [1:0]       bank,
    input  logic [1:0][23:0] bank_floor,
    input  logic [1:0][15:0] bank_threshold,
    input  logic [1:0][2:0]  bank_gain,
    input  logic [15:0]      phase,
    input  logic [23:0]      amplitude,
    input  logic             valid,
    input  logic             first,
    input  logic [15:0]      shift,
    output logic [1:0][16:0] step,
    output logic [1:0]       discontinuity,
    output logic [1:0]       low_out
);

    // REFERENCE
    logic [15:0] c0_phase_step;
    logic [15:0] c0_step_plus;
    logic [15:0] c0_step_shifted;
    logic [15:0] c0_step_shifted_less;
    logic [15:0] c0_threshold;
    logic [7:0]  c0_gain_select;
    logic [6:0]  c0_low_mask;
    logic        c0_low;

    phase_align_c0 #(
        .STAGES (4),
        .CORES  (CORES)
    ) c0_align (
        .clk               (clk),
        .scan_en           (1'b0),
        .advance           (advance),
        .valid             (align_valid),
        .bank              (bank),
        .bank_floor        (bank_floor),
        .bank_threshold    (bank_threshold),
        .bank_gain         (bank_gain),
        .phase             (phase),
        .amplitude         (amplitude),
        .phase_step        (c0_phase_step),
        .step_plus         (c0_step_plus),
        .step_shifted      (c0_step_shifted),
        .step_shifted_less (c0_step_shifted_less),
        .threshold         (c0_threshold),
        .gain_select       (c0_gain_select),
        .low_mask          (c0_low_mask),
        .low               (c0_low)
    );

    unwrap_tracker_c0 #(
        .CORES (CORES)
    ) c0_tracker (
        .clk               (clk),
        .scan_en           (1'b0),
        .scan_mode         (1'b0),
        .advance           (advance),
        .valid             (valid),
        .first             (first),
        .phase_step        (c0_phase_step),
        .step_plus         (c0_step_plus),
        .step_shifted      (c0_step_shifted),
        .step_shifted_less (c0_step_shifted_less),
        .threshold         (c0_threshold),
        .gain_select       (c0_gain_select),
        .low_mask          (c0_low_mask),
        .low               (c0_low),
        .shift             (shift),
        .step              (step[0]),
        .discontinuity     (discontinuity[0]),
        .low_out           (low_out[0])
    );

    // REVISION
    logic [15:0] d0_phase_step;
    logic [15:0] d0_step_plus;
    logic [15:0] d0_step_shifted;
    logic [15:0] d0_step_shifted_less;
    logic [15:0] d0_threshold;
    logic [7:0]  d0_gain_select;
    logic [6:0]  d0_low_mask;
    logic        d0_low;

    phase_align_d0 #(
        .STAGES (4),
        .CORES  (CORES)
    ) d0_align (
        .clk               (clk),
        .scan_en           (1'b0),
        .advance           (advance),
        .valid             (align_valid),
        .bank              (bank),
        .bank_floor        (bank_floor),
        .bank_threshold    (bank_threshold),
        .bank_gain         (bank_gain),
        .phase             (phase),
        .amplitude         (amplitude),
        .phase_step        (d0_phase_step),
        .step_plus         (d0_step_plus),
        .step_shifted      (d0_step_shifted),
        .step_shifted_less (d0_step_shifted_less),
        .threshold         (d0_threshold),
        .gain_select       (d0_gain_select),
        .low_mask          (d0_low_mask),
        .low               (d0_low)
    );

    unwrap_tracker_d0 #(
        .CORES (CORES)
    ) d0_tracker (
        .clk               (clk),
        .scan_en           (1'b0),
        .scan_mode         (1'b0),
        .advance           (advance),
        .valid             (valid),
        .first             (first),
        .phase_step        (d0_phase_step),
        .step_plus         (d0_step_plus),
        .step_shifted      (d0_step_shifted),
        .step_shifted_less (d0_step_shifted_less),
        .threshold         (d0_threshold),
        .gain_select       (d0_gain_select),
        .low_mask          (d0_low_mask),
        .low               (d0_low),
        .shift             (shift),
        .step              (step[1]),
        .discontinuity     (discontinuity[1]),
        .low_out           (low_out[1])
    );

endmodule
