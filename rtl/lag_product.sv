// Product of each mixed value with the conjugate of the one before it, at full width.
module lag_product #(
    parameter int CORES = 1
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             advance,
    input  logic [2:0]       valid,     // beats entering the rounding, product and sum stages
    input  logic             first,     // beat entering the sum stage is bin 0
    input  logic [1:0][19:0] mixed,     // {I, Q}
    output logic [1:0][34:0] lag        // {I, Q}
);

    localparam int KEPT_WIDTH = 18 + 19 + 19;

    typedef struct packed {
        logic signed [17:0] real_part;      // Ri
        logic signed [18:0] sum;            // Ri + Rq
        logic signed [18:0] difference;     // Ri - Rq
    } earlier_t;

    logic                        round_clk;
    logic                        product_clk;
    logic signed [17:0]          round_i;
    logic signed [17:0]          round_q;
    logic signed [17:0]          now_i;         // R(n)
    logic signed [17:0]          now_q;
    logic signed [18:0]          now_sum;
    earlier_t                    now_kept;
    earlier_t [CORES-1:0]        earlier;       // R of earlier beats, oldest last
    earlier_t                    last;          // R(n-1)
    logic signed [34:0]          product_sum;
    logic signed [34:0]          product_now;
    logic signed [34:0]          product_difference;

    // ROUND TO 18 BITS
    clock_gate u_round_gate (
        .clk         (clk),
        .enable      (advance & valid[0]),
        .test_enable (scan_en),
        .gclk        (round_clk)
    );

    // (P + 2) >>> 2 is P >>> 2 plus bit 1 of P. The sum of both parts takes both carries in one adder.
    assign round_i = signed'(mixed[1][19:2]) + 18'(mixed[1][1]);
    assign round_q = signed'(mixed[0][19:2]) + 18'(mixed[0][1]);

    always_ff @(posedge round_clk) begin
        now_i <= round_i;
        now_q <= round_q;
        now_sum <= 19'(signed'(mixed[1][19:2])) + 19'(signed'(mixed[0][19:2])) + 19'(mixed[1][1]) + 19'(mixed[0][1]);
    end

    // The sums that the next beat of the core needs are kept with R(n).
    assign now_kept.real_part = now_i;
    assign now_kept.sum = now_sum;
    assign now_kept.difference = 19'(now_i) - 19'(now_q);

    delay_line #(
        .WIDTH (KEPT_WIDTH),
        .DEPTH (CORES)
    ) u_earlier (
        .clk  (round_clk),
        .d    (now_kept),
        .taps (earlier)
    );

    assign last = earlier[CORES-1];

    // PRODUCTS
    // Three products give both parts: Li = Ri'(Ri + Rq) - Rq(Ri' - Rq') and Lq = Ri'(Ri + Rq) - Ri(Ri' + Rq').
    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (advance & (valid[1] | valid[2])),
        .test_enable (scan_en),
        .gclk        (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_sum <= last.real_part * now_sum;
        product_now <= now_i * last.sum;
        product_difference <= now_q * last.difference;
    end

    // SUM
    // Bin 0 gets no lag term, so nothing of the previous region enters the lag window.
    always_ff @(posedge product_clk) begin
        if (first) begin
            lag <= '0;
        end else begin
            lag[1] <= product_sum - product_difference;
            lag[0] <= product_sum - product_now;
        end
    end

endmodule
