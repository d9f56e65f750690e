// Bin times the conjugate of its baseline, rounded to 20 bits a part.
module mixer (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             advance,
    input  logic [1:0]       valid,       // beats entering the product and sum stages
    input  logic [31:0]      bin,         // {I, Q}
    input  logic [31:0]      baseline,    // {I, Q}
    output logic [1:0][19:0] mixed        // {I, Q}
);

    logic               gclk;
    logic signed [15:0] bin_i;
    logic signed [15:0] bin_q;
    logic signed [15:0] base_i;
    logic signed [15:0] base_q;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_qq;
    logic signed [31:0] product_qi;
    logic signed [31:0] product_iq;
    logic signed [32:0] sum_i;
    logic signed [32:0] sum_q;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance & (|valid)),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    assign bin_i = bin[31:16];
    assign bin_q = bin[15:0];
    assign base_i = baseline[31:16];
    assign base_q = baseline[15:0];

    // PRODUCTS
    always_ff @(posedge gclk) begin
        product_ii <= bin_i * base_i;
        product_qq <= bin_q * base_q;
        product_qi <= bin_q * base_i;
        product_iq <= bin_i * base_q;
    end

    // SUM AND ROUND
    assign sum_i = 33'(product_ii) + 33'(product_qq) + 33'sd4096;
    assign sum_q = 33'(product_qi) - 33'(product_iq) + 33'sd4096;

    always_ff @(posedge gclk) begin
        mixed[1] <= sum_i[32:13];
        mixed[0] <= sum_q[32:13];
    end

endmodule
