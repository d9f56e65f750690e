// Common right shift that brings both parts of the lag window into 23 bits.
module lag_normalize (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             scan_mode,
    input  logic             advance,
    input  logic             valid,         // beat entering the stage
    input  logic [1:0][38:0] lag_window,    // {I, Q}
    output logic [1:0][23:0] normalized     // {I, Q}, within 23 bits
);

    logic                   gclk;
    logic [1:0][37:0]       magnitude;      // bits that differ from the sign
    logic [15:0]            wide;           // bit k: a part needs 24 + k bits or more
    logic [4:0]             shift;
    logic [1:0][22:0]       shifted;
    logic [1:0][22:0]       kept;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance & valid),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // LEADING SIGN
    // w(v) = 23 + s is the smallest width that holds both parts, so s is one more than the highest bit from 22
    // up that differs from its sign in either part.
    always_comb begin
        for (int part = 0; part < 2; part++) begin
            magnitude[part] = lag_window[part][37:0] ^ {38{lag_window[part][38]}};
        end
    end

    assign wide = magnitude[1][37:22] | magnitude[0][37:22];

    always_comb begin
        shift = '0;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            if (wide[bit_index]) begin
                shift = 5'(bit_index + 1);
            end
        end
    end

    // SHIFT
    always_comb begin
        for (int part = 0; part < 2; part++) begin
            shifted[part] = 23'(signed'(lag_window[part]) >>> shift);
        end
    end

    always_ff @(posedge gclk) begin
        kept <= shifted;
    end

    always_comb begin
        for (int part = 0; part < 2; part++) begin
            normalized[part] = 24'(signed'(kept[part]));
        end
    end

`ifndef SYNTHESIS
    // REFERENCE CHECK
    // Both parts fit 23 bits after the shift, and one shift fewer would leave a part that does not.
    logic [1:0][38:0] check_shifted;
    logic [1:0][38:0] check_less;
    logic             check_fits;
    logic             check_least;

    always_comb begin
        for (int part = 0; part < 2; part++) begin
            check_shifted[part] = signed'(lag_window[part]) >>> shift;
            check_less[part] = signed'(lag_window[part]) >>> (shift - 5'd1);
        end
        check_fits = 1'b1;
        check_least = shift == 5'd0;
        for (int part = 0; part < 2; part++) begin
            if (signed'(check_shifted[part]) < -39'sd4194304 || signed'(check_shifted[part]) > 39'sd4194303) begin
                check_fits = 1'b0;
            end
            if (signed'(check_less[part]) < -39'sd4194304 || signed'(check_less[part]) > 39'sd4194303) begin
                check_least = 1'b1;
            end
        end
    end

    assert property (@(posedge clk) disable iff (scan_mode) advance && valid |-> check_fits && check_least);
`endif

endmodule
