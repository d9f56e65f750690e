// Core side of a baseline window read.
module window_request (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        window_pending,    // configuration domain
    input  logic [1:0]  window_core,
    input  logic [10:0] window_bin,
    output logic        window_done,
    output logic [31:0] window_data,
    output logic        win_req_valid,
    output logic [1:0]  win_req_core,
    output logic [10:0] win_req_bin,
    input  logic        win_rsp_valid,
    input  logic [31:0] win_rsp_data
);

    logic request_start;
    logic response_take;

    assign request_start = window_pending & ~win_req_valid & ~window_done;
    assign response_take = win_req_valid & win_rsp_valid;

    // A configuration reset drops window_pending, which cancels the request.
    // Responses are taken only while the request is held, so a late one is lost.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_req_valid <= 1'b0;
            window_done   <= 1'b0;
        end else if (!window_pending) begin
            win_req_valid <= 1'b0;
            window_done   <= 1'b0;
        end else if (response_take) begin
            win_req_valid <= 1'b0;
            window_done   <= 1'b1;
        end else if (request_start) begin
            win_req_valid <= 1'b1;
        end
    end

    // REQUEST AND RESPONSE DATA
    always_ff @(posedge clk) begin
        if (request_start) begin
            win_req_core <= window_core;
            win_req_bin  <= window_bin;
        end
    end

    always_ff @(posedge clk) begin
        if (response_take) begin
            window_data <= win_rsp_data;
        end
    end

endmodule
