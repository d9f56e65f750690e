// Core side of the command handshake from the configuration domain.
module command_receiver (
    input  logic clk,
    input  logic rst_n,
    input  logic command_valid,      // configuration domain, held until acknowledged
    input  logic command_commit,
    input  logic command_capture,
    input  logic command_clear,
    output logic command_ack,
    output logic commit,             // combinational, one core cycle
    output logic capture_arm,
    output logic status_clear
);

    logic command_take;

    // Four-phase handshake, so a request is taken once whatever the clock phase.
    // A core reset clears the acknowledge under a held request. The other side
    // drops every request within four core cycles of the reset, well inside
    // its minimum length, so none is taken twice.
    assign command_take = command_valid & ~command_ack;
    assign commit = command_take & command_commit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_ack  <= 1'b0;
            capture_arm  <= 1'b0;
            status_clear <= 1'b0;
        end else begin
            command_ack  <= command_valid;
            capture_arm  <= command_take & command_capture;
            status_clear <= command_take & command_clear;
        end
    end

endmodule
