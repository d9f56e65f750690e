// Shared return of baseline window reads from the lanes to the hub.
module window_return #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   cfg_rst_core_n,
    input  logic                   win_req_valid,
    input  logic [LANES-1:0]       lane_valid,
    input  logic [LANES-1:0][31:0] lane_data,
    output logic                   win_rsp_valid,
    output logic [31:0]            win_rsp_data
);

    logic        any_valid;
    logic [31:0] any_data;

    // One read is in flight at a time, so at most one lane answers
    always_comb begin
        any_valid = 1'b0;
        any_data = 32'd0;
        for (int i = 0; i < LANES; i++) begin
            any_valid = any_valid | lane_valid[i];
            any_data = any_data | (lane_valid[i] ? lane_data[i] : 32'd0);
        end
    end

    // An answer that meets a cancelled request is dropped here
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_rsp_valid <= 1'b0;
        end else begin
            win_rsp_valid <= any_valid & win_req_valid & cfg_rst_core_n;
        end
    end

    always_ff @(posedge clk) begin
        if (any_valid) begin
            win_rsp_data <= any_data;
        end
    end

endmodule
