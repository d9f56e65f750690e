// Shift register that moves one place on every edge of its clock.
module delay_line #(
    parameter int WIDTH = 1,
    parameter int DEPTH = 1
) (
    input  logic                        clk,
    input  logic [WIDTH-1:0]            d,
    output logic [DEPTH-1:0][WIDTH-1:0] taps    // taps[0] is the newest
);

    always_ff @(posedge clk) begin
        taps[0] <= d;
        for (int i = 1; i < DEPTH; i++) begin
            taps[i] <= taps[i - 1];
        end
    end

endmodule
