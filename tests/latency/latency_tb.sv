// Core cycles from a region's first bin to its first strain beat, taken around the unchanged bench.
module latency_tb;

    paarl_se_tb bench ();

    string  label = "design";
    longint cycle = 0;                  // rising clk edges so far
    longint first_bin = -1;             // last first-bin beat accepted
    longint first_strain = -1;

    initial
        void'($value$plusargs("label=%s", label));

    // HANDSHAKES AT THE PORTS
    // The workload run opens with a capture region, which gives no strain beats, so the figure counts from the
    // latest region start ahead of the first strain beat.
    always @(posedge bench.dut.clk) begin
        cycle++;
        if (bench.dut.s_bin_tvalid === 1'b1 && bench.dut.s_bin_tready === 1'b1 && bench.dut.s_bin_tuser === 1'b1)
            first_bin = cycle;
        if (first_strain < 0 && bench.dut.m_strain_tvalid === 1'b1 && bench.dut.m_strain_tready === 1'b1) begin
            first_strain = cycle;
            if (first_bin < 0)
                $error("LATENCY %s: strain beat at cycle %0d before any first bin", label, cycle);
            else
                $display("LATENCY %s: first bin at cycle %0d, first strain at cycle %0d, %0d cycles",
                         label, first_bin, first_strain, first_strain - first_bin);
        end
    end

    final
        if (first_strain < 0)
            $display("LATENCY %s: FAIL, no strain beat in %0d cycles", label, cycle);

endmodule
