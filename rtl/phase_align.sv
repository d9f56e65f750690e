// Phase branch delay to meet the spectral shift, with the tracker's inputs formed one stage ahead.
module phase_align #(
    parameter int STAGES = 3,
    parameter int CORES = 1
) (
    input  logic              clk,
    input  logic              scan_en,
    input  logic              advance,
    input  logic [STAGES-1:0] valid,             // beats entering the stages
    input  logic [1:0]        bank,              // banks of the beats entering the first [0] and last [1] stage
    input  logic [1:0][23:0]  bank_floor,
    input  logic [1:0][15:0]  bank_threshold,
    input  logic [1:0][2:0]   bank_gain,
    input  logic [15:0]       phase,             // phi(n)
    input  logic [23:0]       amplitude,         // A(n)
    output logic [15:0]       phase_step,        // D = wrap16(phi(n) - phi(n-1))
    output logic [15:0]       step_plus,         // wrap16(D + 1)
    output logic [15:0]       step_shifted,      // wrap16(D + 1) >>> k
    output logic [15:0]       step_shifted_less, // the same less 2^(16-k), modulo 2^16
    output logic [15:0]       threshold,
    output logic [7:0]        gain_select,       // k, one-hot
    output logic [6:0]        low_mask,          // 2^k - 1
    output logic              low
);

    localparam int DELAY = STAGES - 2;  // floor compare and plain delay

    typedef struct packed {
        logic [15:0] phase;
        logic        low;
    } delayed_t;

    logic                   pipe_clk;
    logic                   phase_clk;
    delayed_t               floor_next;
    delayed_t [DELAY-1:0]   delayed;
    logic [15:0]            phase_now;
    logic                   low_now;
    logic [CORES-1:0][15:0] phase_earlier;      // phi of earlier beats, oldest last
    logic [15:0]            step_next;
    logic signed [15:0]     step_plus_next;
    logic signed [15:0]     shifted_next;
    logic [2:0]             gain;
    logic [15:0]            top_mask;
    logic [15:0]            top_lowest;

    // All stages but the last phase of the core are plain pipeline registers and share a gate.
    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance & (|valid[DELAY-1:0] | valid[STAGES-1])),
        .test_enable (scan_en),
        .gclk        (pipe_clk)
    );

    // The stage before the last holds the last phase of each core and loads on valid beats only.
    clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (advance & valid[STAGES-2]),
        .test_enable (scan_en),
        .gclk        (phase_clk)
    );

    // AMPLITUDE FLOOR AND DELAY
    // The delay takes up the difference between the two CORDIC branches beyond the three stages that the
    // alignment needs anyway.
    assign floor_next.phase = phase;
    assign floor_next.low = amplitude < bank_floor[bank[0]];

    delay_line #(
        .WIDTH (17),
        .DEPTH (DELAY)
    ) u_delay (
        .clk  (pipe_clk),
        .d    (floor_next),
        .taps (delayed)
    );

    // LAST PHASE OF THE CORE
    always_ff @(posedge phase_clk) begin
        phase_now <= delayed[DELAY-1].phase;
        low_now <= delayed[DELAY-1].low;
    end

    delay_line #(
        .WIDTH (16),
        .DEPTH (CORES)
    ) u_earlier (
        .clk  (phase_clk),
        .d    (phase_now),
        .taps (phase_earlier)
    );

    // PHASE STEP AND TRACKER CONSTANTS
    // Subtracting 2^(16-k) changes only the top k bits of the shifted step, which are copies of its sign.
    assign step_next = phase_now - phase_earlier[CORES-1];
    assign step_plus_next = phase_now - phase_earlier[CORES-1] + 16'd1;
    assign gain = bank_gain[bank[1]];
    assign shifted_next = step_plus_next >>> gain;
    assign top_mask = ~(16'hffff >> gain);
    assign top_lowest = top_mask & ~(top_mask << 1);

    always_ff @(posedge pipe_clk) begin
        phase_step <= step_next;
        step_plus <= step_plus_next;
        step_shifted <= shifted_next;
        step_shifted_less <= (shifted_next | (top_mask & ~top_lowest)) ^ top_lowest;
        threshold <= bank_threshold[bank[1]];
        gain_select <= 8'b1 << gain;
        low_mask <= 7'(8'hff >> (4'd8 - 4'(gain)));
        low <= low_now;
    end

endmodule
