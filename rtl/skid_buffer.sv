// Two-entry input buffer with a registered ready.
module skid_buffer #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             hold,       // keep ready low in the next cycle
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_pop
);

    logic [1:0]            count;
    logic [1:0]            count_next;
    logic                  write_slot;
    logic                  read_slot;
    logic                  push;
    logic [1:0]            entry_enable;
    logic [1:0]            entry_clk;
    logic [1:0][WIDTH-1:0] entry;

    assign push = in_valid & in_ready;
    assign out_valid = count != 2'd0;
    assign out_data = entry[read_slot];

    always_comb begin
        count_next = count;
        if (push && !out_pop) begin
            count_next = count + 2'd1;
        end else if (out_pop && !push) begin
            count_next = count - 2'd1;
        end
    end

    // POINTERS AND READY
    // Ready is registered, so it is computed from the count that the next
    // cycle starts with. At most one beat can arrive after it falls.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count      <= 2'd0;
            write_slot <= 1'b0;
            read_slot  <= 1'b0;
            in_ready   <= 1'b0;
        end else begin
            count    <= count_next;
            in_ready <= !hold && count_next != 2'd2;
            if (push) begin
                write_slot <= ~write_slot;
            end
            if (out_pop) begin
                read_slot <= ~read_slot;
            end
        end
    end

    // ENTRIES
    for (genvar k = 0; k < 2; k++) begin : gen_entry
        assign entry_enable[k] = push && write_slot == k[0];

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_enable[k]),
            .test_enable (scan_en),
            .gclk        (entry_clk[k])
        );

        logic [WIDTH-1:0] stored;

        always_ff @(posedge entry_clk[k]) begin
            stored <= in_data;
        end

        assign entry[k] = stored;
    end

endmodule
