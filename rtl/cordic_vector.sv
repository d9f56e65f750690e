// Vectoring CORDIC with a quadrant fold and sixteen iterations, one a stage.
module cordic_vector #(
    parameter bit MAGNITUDE = 1'b1
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic        advance,
    input  logic [16:0] valid,       // valid[j]: beat entering stage j (fold 0, iteration i at i+1)
    input  logic [23:0] x_in,
    input  logic [23:0] y_in,
    output logic [15:0] angle,
    output logic [23:0] magnitude
);

    // STAGE WIDTHS
    // Index k holds x, y and z after the fold and k iterations. x and y are kept in units of 2^SCALE, since
    // the fold's factor of 4 leaves their low bits zero for two iterations, and x is never negative after the
    // fold. Each y width holds 4 * 1.647 * 2^22.5 * sin(sum of the remaining angles) plus the rounding, so
    // every value equals that of the 28-bit arithmetic. z counts modulo 2^18, which is all the angle needs.
    // Its bits below Z_LOW are the same for every beat (Z_FIXED), because adding or subtracting A(i) sets the
    // bits up to the lowest one of A(i) alike.
    localparam int X_WIDTH [16] = '{23, 24, 25, 26, 26, 26, 26, 26, 26, 26, 26, 26, 26, 26, 26, 26};
    localparam int Y_WIDTH [16] = '{24, 24, 25, 25, 24, 23, 22, 21, 20, 19, 18, 17, 16, 15, 14, 13};
    localparam int SCALE [16]   = '{2, 2, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    localparam int Z_LOW [16]   = '{16, 16, 5, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
    localparam int Z_FIXED [16] = '{0, 32768, 16, 1, 1, 1, 0, 0, 0, 1, 0, 1, 1, 1, 0, 1};
    localparam int ATAN [16]    = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                                    163, 81, 41, 20, 10, 5, 3, 1};

    logic [3:0]         gclk;
    logic signed [27:0] x [16];
    logic signed [27:0] y [16];
    logic [17:0]        z [16];
    logic signed [23:0] x_signed;
    logic signed [23:0] y_signed;
    logic [22:0]        x_fold;
    logic signed [23:0] y_fold;
    logic [1:0]         quadrant;   // z / 2^16 after the fold: 0, 1 or -1

    // CLOCK GATES
    // Stages 0-3, 4-7, 8-11 and 12-16 share a gate.
    for (genvar group = 0; group < 4; group++) begin : gen_gate
        localparam int LOW = 4 * group;
        localparam int HIGH = (group == 3) ? 16 : 4 * group + 3;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (advance & (|valid[HIGH:LOW])),
            .test_enable (scan_en),
            .gclk        (gclk[group])
        );
    end

    // QUADRANT FOLD
    // Vectors left of the y axis are turned by a quarter turn, so x >= 0 from here on.
    assign x_signed = x_in;
    assign y_signed = y_in;

    always_ff @(posedge gclk[0]) begin
        if (x_signed < 0 && y_signed >= 0) begin
            x_fold <= 23'(y_signed);
            y_fold <= -x_signed;
            quadrant <= 2'b01;
        end else if (x_signed < 0) begin
            x_fold <= 23'(-y_signed);
            y_fold <= x_signed;
            quadrant <= 2'b11;
        end else begin
            x_fold <= 23'(x_signed);
            y_fold <= y_signed;
            quadrant <= 2'b00;
        end
    end

    assign x[0] = 28'({x_fold, 2'b00});
    assign y[0] = 28'(signed'({y_fold, 2'b00}));
    assign z[0] = {quadrant, 16'd0};

    // ITERATIONS
    for (genvar i = 0; i < 16; i++) begin : gen_iteration
        localparam int GROUP = (i + 1 > 15) ? 3 : (i + 1) / 4;

        logic               up;
        logic signed [27:0] x_next;
        logic signed [27:0] y_next;
        logic [17:0]        z_next;

        assign up = ~y[i][27];

        always_comb begin
            if (up) begin
                x_next = x[i] + (y[i] >>> i);
                y_next = y[i] - (x[i] >>> i);
                z_next = z[i] + 18'(ATAN[i]);
            end else begin
                x_next = x[i] - (y[i] >>> i);
                y_next = y[i] + (x[i] >>> i);
                z_next = z[i] - 18'(ATAN[i]);
            end
        end

        if (i < 15) begin : gen_register
            localparam int XW = X_WIDTH[i + 1];
            localparam int YW = Y_WIDTH[i + 1];
            localparam int S = SCALE[i + 1];
            localparam int ZL = Z_LOW[i + 1];

            logic [XW-1:0]    x_stage;
            logic [YW-1:0]    y_stage;
            logic [17-ZL:0]   z_stage;

            always_ff @(posedge gclk[GROUP]) begin
                x_stage <= x_next[XW+S-1:S];
                y_stage <= y_next[YW+S-1:S];
                z_stage <= z_next[17:ZL];
            end

            assign x[i + 1] = 28'(x_stage) <<< S;
            assign y[i + 1] = 28'(signed'(y_stage)) <<< S;
            assign z[i + 1] = (18'(z_stage) << ZL) | 18'(Z_FIXED[i + 1]);

`ifndef SYNTHESIS
            // The widths above hold every value that the 28-bit arithmetic can reach.
            assert property (@(posedge clk) disable iff (scan_mode) advance && valid[i + 1] |->
                             (x_next >>> (XW + S)) == 0 && (y_next >>> (YW + S - 1)) inside {0, -1}
                             && z_next[ZL-1:0] == ZL'(Z_FIXED[i + 1]));
`endif
        end else begin : gen_output
            // The last iteration adds the angle's rounding term, 2 + A(15) or 2 - A(15).
            always_ff @(posedge gclk[GROUP]) begin
                angle <= 16'((z[i] + (up ? 18'd3 : 18'd1)) >> 2);
            end

            if (MAGNITUDE) begin : gen_magnitude
                always_ff @(posedge gclk[GROUP]) begin
                    magnitude <= x_next[25:2];
                end
            end else begin : gen_no_magnitude
                assign magnitude = '0;
            end
        end
    end

endmodule
