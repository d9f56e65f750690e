// Reset synchronizer with a scan bypass.
module reset_sync (
    input  logic clk,
    input  logic scan_mode,
    input  logic reset_in_n,
    output logic reset_out_n
);

    logic synced_n;

    sync_2ff u_sync (
        .clk (clk),
        .d   (reset_in_n),
        .q   (synced_n)
    );

    // The tester holds the reset pin in scan mode
    assign reset_out_n = scan_mode ? reset_in_n : synced_n;

endmodule
