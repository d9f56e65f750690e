// Output FIFO whose head is the strain port register.
module strain_fifo #(
    parameter int WIDTH = 81,
    parameter int DEPTH = 16
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic                       push,
    input  logic [WIDTH-1:0]           push_data,
    output logic                       out_valid,
    output logic [WIDTH-1:0]           out_data,
    input  logic                       out_ready,
    output logic [$clog2(DEPTH+2)-1:0] occupancy   // entries and port register
);

    localparam int POINTER = $clog2(DEPTH);
    localparam int COUNT = $clog2(DEPTH + 1);

    logic [POINTER-1:0]          write_pointer;
    logic [POINTER-1:0]          read_pointer;
    logic [COUNT-1:0]            count;
    logic                        load;
    logic [DEPTH-1:0]            entry_enable;
    logic [DEPTH-1:0]            entry_clk;
    logic [DEPTH-1:0][WIDTH-1:0] entry;

    // The port register loads whenever it is empty or being taken
    assign load = (count != '0) & (~out_valid | out_ready);
    assign occupancy = count + COUNT'(out_valid);

    // POINTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
            out_valid     <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + POINTER'(1);
            end
            if (load) begin
                read_pointer <= read_pointer + POINTER'(1);
            end
            if (push && !load) begin
                count <= count + COUNT'(1);
            end else if (load && !push) begin
                count <= count - COUNT'(1);
            end
            if (load) begin
                out_valid <= 1'b1;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
        end
    end

    // ENTRIES
    for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
        assign entry_enable[k] = push && write_pointer == k;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_enable[k]),
            .test_enable (scan_en),
            .gclk        (entry_clk[k])
        );

        logic [WIDTH-1:0] stored;

        always_ff @(posedge entry_clk[k]) begin
            stored <= push_data;
        end

        assign entry[k] = stored;
    end

    // PORT REGISTER
    always_ff @(posedge clk) begin
        if (load) begin
            out_data <= entry[read_pointer];
        end
    end

endmodule
