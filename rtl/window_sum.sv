// Sliding sum of the last sixteen values of a core.
module window_sum #(
    parameter int WIDTH = 20,
    parameter int SUM_WIDTH = 24,
    parameter int CORES = 1
) (
    input  logic                      clk,
    input  logic                      scan_en,
    input  logic                      advance,
    input  logic [1:0]                valid,    // beats entering the difference and sum stages
    input  logic                      full,     // beat entering the difference stage has n >= 16
    input  logic                      first,    // beat entering the sum stage is bin 0
    input  logic [1:0][WIDTH-1:0]     value,    // {I, Q}
    output logic [1:0][SUM_WIDTH-1:0] sum       // {I, Q}
);

    localparam int DEPTH = 16 * CORES;

    logic                                 difference_clk;
    logic                                 sum_clk;
    logic [DEPTH-1:0][1:0][WIDTH-1:0]     history;
    logic [1:0][WIDTH:0]                  difference;
    logic [1:0][SUM_WIDTH-1:0]            total_next;
    logic [CORES-1:0][1:0][SUM_WIDTH-1:0] total;    // total[CORES-1] belongs to the entering beat's core

    // DIFFERENCE WITH THE VALUE SIXTEEN BINS BACK
    clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (advance & valid[0]),
        .test_enable (scan_en),
        .gclk        (difference_clk)
    );

    delay_line #(
        .WIDTH (2 * WIDTH),
        .DEPTH (DEPTH)
    ) u_history (
        .clk  (difference_clk),
        .d    (value),
        .taps (history)
    );

    // Bins before 16 subtract nothing, so the history of the previous region never enters.
    always_ff @(posedge difference_clk) begin
        for (int part = 0; part < 2; part++) begin
            if (full) begin
                difference[part] <= (WIDTH + 1)'(signed'(value[part])) - (WIDTH + 1)'(signed'(history[DEPTH-1][part]));
            end else begin
                difference[part] <= (WIDTH + 1)'(signed'(value[part]));
            end
        end
    end

    // ACCUMULATOR
    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (advance & valid[1]),
        .test_enable (scan_en),
        .gclk        (sum_clk)
    );

    always_comb begin
        for (int part = 0; part < 2; part++) begin
            if (first) begin
                total_next[part] = SUM_WIDTH'(signed'(difference[part]));
            end else begin
                total_next[part] = total[CORES-1][part] + SUM_WIDTH'(signed'(difference[part]));
            end
        end
    end

    delay_line #(
        .WIDTH (2 * SUM_WIDTH),
        .DEPTH (CORES)
    ) u_total (
        .clk  (sum_clk),
        .d    (total_next),
        .taps (total)
    );

    assign sum = total[0];

endmodule
