// Phase unwrap loop, one bin a cycle.
module unwrap_tracker #(
    parameter int CORES = 1
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic        advance,
    input  logic        valid,              // valid beat enters the loop
    input  logic        first,              // bin 0 of its region
    input  logic [15:0] phase_step,         // D
    input  logic [15:0] step_plus,          // wrap16(D + 1)
    input  logic [15:0] step_shifted,       // wrap16(D + 1) >>> k
    input  logic [15:0] step_shifted_less,  // the same less 2^(16-k)
    input  logic [15:0] threshold,          // T
    input  logic [7:0]  gain_select,        // k, one-hot
    input  logic [6:0]  low_mask,           // 2^k - 1
    input  logic        low,                // A(n) below the floor
    input  logic [15:0] shift,              // sigma(n)
    output logic [16:0] step,
    output logic        discontinuity,
    output logic        low_out
);

    logic                   loop_clk;
    logic [CORES-1:0][15:0] slope_taps;     // slope_taps[CORES-1] belongs to the entering beat's core
    logic [15:0]            slope;          // V(n-1)
    logic [15:0]            slope_inverse;

    logic [15:0]            lower_sum;
    logic [15:0]            lower_carry;
    logic [17:0]            lower_total;
    logic [15:0]            upper_sum;
    logic [15:0]            upper_carry;
    logic [17:0]            upper_total;
    logic [1:0]             lower_window;
    logic [1:0]             upper_window;
    logic                   over;
    logic                   reseed;
    logic                   load_seed;

    logic [15:0]            shifted_inverse;
    logic                   low_carry;
    logic                   error_wraps;
    logic [15:0]            track_kept;
    logic [15:0]            track_wrapped;
    logic [15:0]            slope_track;
    logic [15:0]            seed;
    logic [15:0]            slope_next;

    logic [16:0]            difference;
    logic                   overflow;
    logic [16:0]            step_next;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance & valid),
        .test_enable (scan_en),
        .gclk        (loop_clk)
    );

    assign slope = slope_taps[CORES-1];
    assign slope_inverse = ~slope;

    // THRESHOLD
    // With h = D + ~V, the error e = wrap16(D - V) is within T exactly when a multiple of 2^16 lies in
    // (h - T, h + T + 1]. Two carry trees find the 2^16 window of each end, so e is never formed. The lower
    // end is taken as h + ~T + 1, one window up. A threshold of 32768 or more is never exceeded.
    assign lower_sum = phase_step ^ slope_inverse ^ ~threshold;
    assign lower_carry = (phase_step & slope_inverse) | (phase_step & ~threshold) | (slope_inverse & ~threshold);
    assign lower_total = {2'b00, lower_sum} + {1'b0, lower_carry, 1'b1};
    assign lower_window = lower_total[17:16];

    assign upper_sum = phase_step ^ slope_inverse ^ threshold;
    assign upper_carry = (phase_step & slope_inverse) | (phase_step & threshold) | (slope_inverse & threshold);
    assign upper_total = {2'b00, upper_sum} + {1'b0, upper_carry, 1'b1};
    assign upper_window = upper_total[17:16];

    assign over = ~threshold[15] & (lower_window == upper_window + 2'd1);

    // RESEED SELECT
    assign reseed = over | low;
    assign load_seed = first | reseed;

    // SLOPE UPDATE
    // V + (e >>> k) is formed as V + (~V >> k) + (wrap16(D + 1) >>> k) + c, where c is the carry out of the
    // low k bits of wrap16(D + 1) - V. When e wraps, 2^(16-k) comes off the shifted term, so both sums are
    // built and the wrap picks one. e wraps when wrap16(D + 1) + 2^15, taken as unsigned, is above V.
    always_comb begin
        shifted_inverse = '0;
        for (int shift_bits = 0; shift_bits < 8; shift_bits++) begin
            shifted_inverse = shifted_inverse | ({16{gain_select[shift_bits]}} & (slope_inverse >> shift_bits));
        end
    end

    assign low_carry = (step_plus[6:0] & low_mask) > (slope[6:0] & low_mask);
    assign error_wraps = {~step_plus[15], step_plus[14:0]} > slope;

    assign track_kept = slope + shifted_inverse + step_shifted + 16'(low_carry);
    assign track_wrapped = slope + shifted_inverse + step_shifted_less + 16'(low_carry);
    assign slope_track = error_wraps ? track_wrapped : track_kept;

    assign seed = first ? 16'd0 : shift;
    assign slope_next = load_seed ? seed : slope_track;

    delay_line #(
        .WIDTH (16),
        .DEPTH (CORES)
    ) u_slope (
        .clk  (loop_clk),
        .d    (slope_next),
        .taps (slope_taps)
    );

    // STEP
    // V + e is D widened to 17 bits, with bit 16 flipped when D - V overflows 16 bits.
    assign difference = 17'(signed'(phase_step)) - 17'(signed'(slope));
    assign overflow = difference[16] ^ difference[15];

    always_comb begin
        if (first) begin
            step_next = '0;
        end else if (reseed) begin
            step_next = 17'(signed'(shift));
        end else begin
            step_next = {phase_step[15] ^ overflow, phase_step};
        end
    end

    always_ff @(posedge loop_clk) begin
        step <= step_next;
        discontinuity <= reseed & ~first;
        low_out <= low;
    end

`ifndef SYNTHESIS
    // REFERENCE CHECK
    logic signed [15:0] error_check;
    logic [16:0]        error_size;
    logic [15:0]        track_check;

    always_comb begin
        error_check = signed'(phase_step - slope);
        error_size = error_check < 0 ? 17'(-17'(error_check)) : 17'(error_check);
        track_check = slope;
        for (int shift_bits = 0; shift_bits < 8; shift_bits++) begin
            if (gain_select[shift_bits]) begin
                track_check = slope + 16'(error_check >>> shift_bits);
            end
        end
    end

    assert property (@(posedge clk) disable iff (scan_mode) advance && valid && !first |->
                     over == (error_size > 17'(threshold)) && slope_track == track_check);
`endif

endmodule
