// Strain stream output at the west edge: spine register, output FIFO and lane advance.
module egress #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   rst_pin_n,        // rst_n port, before its synchronizer
    input  logic                   scan_en,

    input  logic [LANES-1:0]       lane_fire,
    input  logic [LANES-1:0]       lane_last,
    input  logic [LANES-1:0][15:0] lane_strain,
    input  logic [LANES-1:0][3:0]  lane_flags,
    output logic                   advance,

    output logic [63:0]            m_strain_tdata,
    output logic                   m_strain_tvalid,
    input  logic                   m_strain_tready,
    output logic                   m_strain_tlast,
    output logic [15:0]            m_strain_tuser
);

    localparam int CORES = 4 / LANES;
    localparam int WIDTH = 81;

    // Beats that can still arrive after advance falls: one each from the
    // advance register here, the lanes' advance registers, the lanes' output
    // registers and the spine register. Two more are kept as margin.
    localparam int DEPTH = 8;
    localparam int ROUND_TRIP = 4;
    localparam int MARGIN = 2;
    localparam int OCCUPANCY = $clog2(DEPTH + 2);
    localparam logic [OCCUPANCY-1:0] ADVANCE_LIMIT = OCCUPANCY'(DEPTH + 1 - ROUND_TRIP - MARGIN);

    // SPINE REGISTER
    // The lanes run in step, so lane 0 alone tells when a beat arrives.
    logic                   spine_valid;
    logic                   spine_last;
    logic [LANES-1:0][15:0] spine_strain;
    logic [LANES-1:0][3:0]  spine_flags;
    logic                   spine_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spine_valid <= 1'b0;
        end else begin
            spine_valid <= lane_fire[0];
        end
    end

    clock_gate u_spine_gate (
        .clk         (clk),
        .enable      (lane_fire[0]),
        .test_enable (scan_en),
        .gclk        (spine_clk)
    );

    always_ff @(posedge spine_clk) begin
        spine_last   <= lane_last[0];
        spine_strain <= lane_strain;
        spine_flags  <= lane_flags;
    end

    // BEAT ASSEMBLY
    logic             push;
    logic [WIDTH-1:0] push_data;
    logic [63:0]      strain;
    logic [15:0]      flags;

    if (CORES == 1) begin : gen_direct
        assign push = spine_valid;
        assign strain = spine_strain;
        assign flags = spine_flags;
    end else begin : gen_pairs
        // Two cores a lane: the first value of each lane waits here for the second
        logic                   second;
        logic                   held_clk;
        logic [LANES-1:0][15:0] held_strain;
        logic [LANES-1:0][3:0]  held_flags;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                second <= 1'b0;
            end else if (spine_valid) begin
                second <= ~second;
            end
        end

        clock_gate u_held_gate (
            .clk         (clk),
            .enable      (spine_valid & ~second),
            .test_enable (scan_en),
            .gclk        (held_clk)
        );

        always_ff @(posedge held_clk) begin
            held_strain <= spine_strain;
            held_flags  <= spine_flags;
        end

        assign push = spine_valid & second;
        for (genvar i = 0; i < LANES; i++) begin : gen_core
            assign strain[32 * i +: 16] = held_strain[i];
            assign strain[32 * i + 16 +: 16] = spine_strain[i];
            assign flags[8 * i +: 4] = held_flags[i];
            assign flags[8 * i + 4 +: 4] = spine_flags[i];
        end
    end

    assign push_data = {spine_last, flags, strain};

    // OUTPUT FIFO
    logic                 fifo_valid;
    logic [WIDTH-1:0]     fifo_data;
    logic [OCCUPANCY-1:0] occupancy;

    strain_fifo #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push),
        .push_data (push_data),
        .out_valid (fifo_valid),
        .out_data  (fifo_data),
        .out_ready (m_strain_tready),
        .occupancy (occupancy)
    );

    // The port reset masks the handshake until the synchronized reset has
    // emptied the FIFO
    assign m_strain_tvalid = fifo_valid & rst_pin_n;
    assign m_strain_tdata = fifo_data[63:0];

    // The FIFO words have no reset, so the sideband is masked while empty to
    // keep the control outputs defined from reset on
    assign m_strain_tuser = fifo_data[79:64] & {16{fifo_valid}};
    assign m_strain_tlast = fifo_data[80] & fifo_valid;

    // ADVANCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            advance <= 1'b0;
        end else begin
            advance <= occupancy <= ADVANCE_LIMIT;
        end
    end

endmodule
