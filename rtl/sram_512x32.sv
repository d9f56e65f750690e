// Single-port view of one 512x32 baseline memory.
module sram_512x32 (
    input  logic        clk,
    input  logic        scan_mode,
    input  logic        cs,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic [31:0] unused_dout1;

    // Deselect in test mode so that shifting never writes the array
    wire csb = ~cs | scan_mode;

    // PORT 0 READ-WRITE, PORT 1 TIED OFF
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (csb),
        .web0   (~we),
        .wmask0 (4'b1111),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (rdata),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (unused_dout1)
    );

endmodule
