// Settings copy of one lane and its two configuration banks.
module lane_settings (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             set_valid,
    input  logic [3:0]       set_addr,
    input  logic [31:0]      set_data,
    input  logic             load,             // a region start enters the lane
    input  logic             load_bank,
    output logic [1:0][15:0] bank_threshold,
    output logic [1:0][23:0] bank_floor,
    output logic [1:0][3:0]  bank_gauge,
    output logic [1:0][15:0] bank_scale,
    output logic [1:0][2:0]  bank_gain
);

    localparam logic [3:0] THRESHOLD_ITEM = 4'd0;
    localparam logic [3:0] FLOOR_ITEM = 4'd1;
    localparam logic [3:0] GAUGE_ITEM = 4'd2;
    localparam logic [3:0] SCALE_ITEM = 4'd3;
    localparam logic [3:0] GAIN_ITEM = 4'd4;

    // BUS REGISTER
    // Every lane keeps its own copies of the bus and settings registers, which
    // are equal in all lanes, so that synthesis does not join them across the die.
    logic        bus_valid;
    logic [3:0]  bus_addr;
    logic [31:0] bus_data;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_valid <= 1'b0;
        end else begin
            bus_valid <= set_valid;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (set_valid) begin
            bus_addr <= set_addr;
            bus_data <= set_data;
        end
    end

    // SETTINGS COPY
    logic [15:0] threshold;
    logic [23:0] floor;
    logic [3:0]  gauge;
    logic [15:0] scale;
    logic [2:0]  gain;

    (* keep *)
    always_ff @(posedge clk) begin
        if (bus_valid && bus_addr == THRESHOLD_ITEM) begin
            threshold <= bus_data[15:0];
        end
        if (bus_valid && bus_addr == FLOOR_ITEM) begin
            floor <= bus_data[23:0];
        end
        if (bus_valid && bus_addr == GAUGE_ITEM) begin
            gauge <= bus_data[3:0];
        end
        if (bus_valid && bus_addr == SCALE_ITEM) begin
            scale <= bus_data[15:0];
        end
        if (bus_valid && bus_addr == GAIN_ITEM) begin
            gain <= bus_data[2:0];
        end
    end

    // CONFIGURATION BANKS
    logic [1:0] bank_enable;
    logic [1:0] bank_clk;

    for (genvar b = 0; b < 2; b++) begin : gen_bank
        assign bank_enable[b] = load && load_bank == b[0];

        clock_gate u_gate (
            .clk         (clk),
            .enable      (bank_enable[b]),
            .test_enable (scan_en),
            .gclk        (bank_clk[b])
        );

        (* keep *)
        always_ff @(posedge bank_clk[b]) begin
            bank_threshold[b] <= threshold;
            bank_floor[b]     <= floor;
            bank_gauge[b]     <= gauge;
            bank_scale[b]     <= scale;
            bank_gain[b]      <= gain;
        end
    end

endmodule
