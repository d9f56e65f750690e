// Gauge difference of the unwrapped phase and strain scaling, with the strain flags.
module gauge #(
    parameter int CORES = 1
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             advance,
    input  logic [3:0]       valid,            // beats entering the four stages
    input  logic [1:0]       first,            // beats entering the first [0] and second [1] stage are bin 0
    input  logic [1:0]       bank,             // banks of the beats entering the first [0] and third [1] stage
    input  logic [1:0][3:0]  bank_gauge,       // g - 1
    input  logic [1:0][15:0] bank_scale,
    input  logic [16:0]      step,
    input  logic             discontinuity,
    input  logic             low,
    output logic [15:0]      strain,
    output logic [3:0]       flags             // {clipped, discontinuity, low amplitude, window fill}
);

    localparam int DEPTH = 16 * CORES;

    logic                         history_clk;
    logic                         sum_clk;
    logic                         pipe_clk;

    logic [3:0]                   gauge_field;
    logic [4:0]                   length;             // g
    logic [4:0]                   count_next;         // n, held at 31
    logic [CORES-1:0][4:0]        count;
    logic [DEPTH-1:0][16:0]       step_history;
    logic [DEPTH-1:0]             low_history;
    logic [DEPTH-CORES-1:0]       discontinuity_history;
    logic [15:0][16:0]            step_back;          // step_back[j] is step(n-1-j)
    logic [15:0]                  low_back;
    logic [14:0]                  discontinuity_back;
    logic [14:0]                  in_span;
    logic                         reach;              // n >= g
    logic [16:0]                  step_leaving;

    logic signed [17:0]           change;
    logic [2:0]                   change_flags;
    logic [21:0]                  difference_next;
    logic [CORES-1:0][21:0]       difference;         // difference[CORES-1] belongs to the entering beat's core
    logic [2:0]                   difference_flags;

    logic signed [37:0]           product_next;
    logic [22:0]                  product;            // G * K, bits 37 to 15
    logic [2:0]                   product_flags;
    logic signed [21:0]           rounded;
    logic                         clip_high;
    logic                         clip_low;

    // STEP HISTORY AND FLAGS
    // G(n) = U(n) - U(n-g) is the sum of the last g steps, so the steps are kept instead of U and G is
    // carried from bin to bin. Bins before the region start count as step 0, no low amplitude and no
    // discontinuity, which also gives U(m) = 0 for m < 0.
    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (advance & valid[0]),
        .test_enable (scan_en),
        .gclk        (history_clk)
    );

    assign gauge_field = bank_gauge[bank[0]];
    assign length = 5'(gauge_field) + 5'd1;

    always_comb begin
        if (first[0]) begin
            count_next = '0;
        end else if (&count[CORES-1]) begin
            count_next = count[CORES-1];
        end else begin
            count_next = count[CORES-1] + 5'd1;
        end
    end

    delay_line #(
        .WIDTH (5),
        .DEPTH (CORES)
    ) u_count (
        .clk  (history_clk),
        .d    (count_next),
        .taps (count)
    );

    delay_line #(
        .WIDTH (17),
        .DEPTH (DEPTH)
    ) u_step_history (
        .clk  (history_clk),
        .d    (step),
        .taps (step_history)
    );

    delay_line #(
        .WIDTH (1),
        .DEPTH (DEPTH)
    ) u_low_history (
        .clk  (history_clk),
        .d    (low),
        .taps (low_history)
    );

    delay_line #(
        .WIDTH (1),
        .DEPTH (DEPTH - CORES)
    ) u_discontinuity_history (
        .clk  (history_clk),
        .d    (discontinuity),
        .taps (discontinuity_history)
    );

    // Entries of the other core sit between those of this core.
    always_comb begin
        for (int j = 0; j < 16; j++) begin
            step_back[j] = step_history[CORES * j + CORES - 1];
            low_back[j] = low_history[CORES * j + CORES - 1];
        end
        for (int j = 0; j < 15; j++) begin
            discontinuity_back[j] = discontinuity_history[CORES * j + CORES - 1];
            in_span[j] = (5'(j) < 5'(gauge_field)) && (5'(j) < count_next);
        end
    end

    assign reach = count_next >= length;
    assign step_leaving = reach ? step_back[gauge_field] : 17'd0;

    always_ff @(posedge history_clk) begin
        change <= 18'(signed'(step)) - 18'(signed'(step_leaving));
        change_flags[0] <= count_next < length + 5'd15;
        change_flags[1] <= low | (reach & low_back[gauge_field]);
        change_flags[2] <= discontinuity | (|(discontinuity_back & in_span));
    end

    // GAUGE DIFFERENCE
    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (advance & valid[1]),
        .test_enable (scan_en),
        .gclk        (sum_clk)
    );

    assign difference_next = (first[1] ? 22'd0 : difference[CORES-1]) + 22'(change);

    delay_line #(
        .WIDTH (22),
        .DEPTH (CORES)
    ) u_difference (
        .clk  (sum_clk),
        .d    (difference_next),
        .taps (difference)
    );

    always_ff @(posedge sum_clk) begin
        difference_flags <= change_flags;
    end

    // SCALE
    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance & (valid[2] | valid[3])),
        .test_enable (scan_en),
        .gclk        (pipe_clk)
    );

    assign product_next = signed'(difference[0]) * signed'({1'b0, bank_scale[bank[1]]});

    always_ff @(posedge pipe_clk) begin
        product <= product_next[37:15];
        product_flags <= difference_flags;
    end

    // ROUND AND CLAMP
    assign rounded = signed'(product[22:1]) + signed'(22'(product[0]));
    assign clip_high = rounded > 22'sd32767;
    assign clip_low = rounded < -22'sd32768;

    always_ff @(posedge pipe_clk) begin
        if (clip_high) begin
            strain <= 16'h7fff;
        end else if (clip_low) begin
            strain <= 16'h8000;
        end else begin
            strain <= rounded[15:0];
        end
        flags <= {clip_high | clip_low, product_flags};
    end

endmodule
