// Sticky status bits in the core clock domain.
module status_register (
    input  logic clk,
    input  logic rst_n,
    input  logic cfg_rst_core_n,
    input  logic clear,              // one core-cycle pulse
    input  logic capture_done,
    input  logic framing_error,
    output logic status_done,
    output logic status_framing
);

    logic clear_all;

    // A configuration reset returns STATUS to its reset value too
    assign clear_all = clear | ~cfg_rst_core_n;

    // SET WINS OVER CLEAR
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_done    <= 1'b0;
            status_framing <= 1'b0;
        end else begin
            status_done    <= capture_done | (status_done & ~clear_all);
            status_framing <= framing_error | (status_framing & ~clear_all);
        end
    end

endmodule
