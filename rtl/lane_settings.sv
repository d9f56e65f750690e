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
    logic [23:0] bus_data;        // no item is wider than the floor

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
            bus_data <= set_data[23:0];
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

        logic [15:0] stored_threshold;
        logic [23:0] stored_floor;
        logic [3:0]  stored_gauge;
        logic [15:0] stored_scale;
        logic [2:0]  stored_gain;

        (* keep *)
        always_ff @(posedge bank_clk[b]) begin
            stored_threshold <= threshold;
            stored_floor     <= floor;
            stored_gauge     <= gauge;
            stored_scale     <= scale;
            stored_gain      <= gain;
        end

        assign bank_threshold[b] = stored_threshold;
        assign bank_floor[b] = stored_floor;
        assign bank_gauge[b] = stored_gauge;
        assign bank_scale[b] = stored_scale;
        assign bank_gain[b] = stored_gain;
    end

endmodule
