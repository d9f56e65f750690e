// Two-stage synchronizer for one bit.
module sync_2ff (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic stage1;  // metastable stage, feeds stage 2 only

    always_ff @(posedge clk) begin
        stage1 <= d;
        q      <= stage1;
    end

endmodule
