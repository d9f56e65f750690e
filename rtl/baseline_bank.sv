// Baseline memories of one lane with their read capture and window port.
module baseline_bank #(
    parameter int CORES = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        scan_mode,

    input  logic        access,            // the lane uses port 0 of access_macro
    input  logic        access_write,
    input  logic [2:0]  access_macro,
    input  logic [8:0]  access_addr,
    input  logic [31:0] access_data,

    input  logic        select_enable,
    input  logic [2:0]  select_macro,
    output logic [31:0] baseline,

    input  logic        window_valid,
    input  logic        window_cancel,
    input  logic [2:0]  window_macro,      // out of range for a bin past the memories
    input  logic [8:0]  window_addr,
    output logic        window_grant,
    output logic        window_data_valid,
    output logic [31:0] window_data
);

    localparam int MACROS = 3 * CORES;

    logic [MACROS-1:0]       lane_hit;
    logic [MACROS-1:0]       window_hit;
    logic [MACROS-1:0]       select;
    logic [MACROS-1:0]       write;
    logic [MACROS-1:0][8:0]  addr;
    logic [MACROS-1:0][31:0] dout;
    logic [MACROS-1:0]       read;
    logic [MACROS-1:0]       capture_clk;
    logic [MACROS-1:0][31:0] capture;

    // PORT 0 ARBITRATION
    // A window read takes port 0 only in a cycle in which the lane leaves that
    // macro alone, stalls included.
    assign window_grant = window_valid & ~(access & (access_macro == window_macro));

    for (genvar m = 0; m < MACROS; m++) begin : gen_macro
        assign lane_hit[m] = access && access_macro == m;
        assign window_hit[m] = window_grant && window_macro == m;
        assign select[m] = lane_hit[m] | window_hit[m];
        assign write[m] = lane_hit[m] & access_write;
        assign addr[m] = lane_hit[m] ? access_addr : window_addr;

        sram_512x32 u_sram (
            .clk       (clk),
            .scan_mode (scan_mode),
            .cs        (select[m]),
            .we        (write[m]),
            .addr      (addr[m]),
            .wdata     (access_data),
            .rdata     (dout[m])
        );

        // READ CAPTURE
        // dout is valid for one cycle after the falling edge, so these flops
        // load on the first rising edge after every processing read.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read[m] <= 1'b0;
            end else begin
                read[m] <= lane_hit[m] & ~access_write;
            end
        end

        clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (read[m]),
            .test_enable (scan_en),
            .gclk        (capture_clk[m])
        );

        logic [31:0] stored;

        always_ff @(posedge capture_clk[m]) begin
            stored <= dout[m];
        end

        assign capture[m] = stored;
    end

    // MACRO SELECT
    logic select_clk;

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (select_enable),
        .test_enable (scan_en),
        .gclk        (select_clk)
    );

    logic [31:0] selected;

    always_comb begin
        selected = capture[0];
        for (int m = 1; m < MACROS; m++) begin
            if (select_macro == 3'(m)) begin
                selected = capture[m];
            end
        end
    end

    always_ff @(posedge select_clk) begin
        baseline <= selected;
    end

    // WINDOW CAPTURE
    logic        window_read;
    logic [2:0]  window_read_macro;
    logic        window_clk;
    logic [31:0] window_dout;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_read       <= 1'b0;
            window_data_valid <= 1'b0;
        end else begin
            window_read       <= window_grant & ~window_cancel;
            window_data_valid <= window_read & ~window_cancel;
        end
    end

    always_ff @(posedge clk) begin
        if (window_grant) begin
            window_read_macro <= window_macro;
        end
    end

    always_comb begin
        window_dout = 32'd0;
        for (int m = 0; m < MACROS; m++) begin
            if (window_read_macro == 3'(m)) begin
                window_dout = dout[m];
            end
        end
    end

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_read),
        .test_enable (scan_en),
        .gclk        (window_clk)
    );

    always_ff @(posedge window_clk) begin
        window_data <= window_dout;
    end

endmodule
