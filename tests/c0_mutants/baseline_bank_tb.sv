// Baseline memories of one lane under random lane and window reads, checked against a copy of their contents.
module baseline_bank_tb;

    localparam realtime PERIOD = 9.615;
    localparam int      MACROS = 3;
    localparam int      CYCLES = 4000;
    localparam int      OUTSIDE = 7;          // window_macro of a bin past the memories

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        access_pending = 1'b0;
    logic        access = 1'b0;
    logic        access_write = 1'b0;
    logic [2:0]  access_macro = '0;
    logic [8:0]  access_addr = '0;
    logic [31:0] access_data = '0;
    logic        select_enable = 1'b0;
    logic [2:0]  select_macro = '0;
    logic [31:0] baseline;
    logic        window_valid = 1'b0;
    logic        window_cancel = 1'b0;
    logic [2:0]  window_macro = '0;
    logic [8:0]  window_addr = '0;
    logic        window_grant;
    logic        window_data_valid;
    logic [31:0] window_data;

    always #(PERIOD / 2) clk = ~clk;

    baseline_bank #(
        .CORES (1)
    ) dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .scan_mode         (1'b0),
        .access_pending    (access_pending),
        .access            (access),
        .access_write      (access_write),
        .access_macro      (access_macro),
        .access_addr       (access_addr),
        .access_data       (access_data),
        .select_enable     (select_enable),
        .select_macro      (select_macro),
        .baseline          (baseline),
        .window_valid      (window_valid),
        .window_cancel     (window_cancel),
        .window_macro      (window_macro),
        .window_addr       (window_addr),
        .window_grant      (window_grant),
        .window_data_valid (window_data_valid),
        .window_data       (window_data)
    );

    // CHECKS
    longint cycle = 0;                    // rising clk edges so far
    int errors = 0;
    int edge_errors = 0;
    int lane_reads = 0;
    int window_reads = 0;
    int window_pairs = 0;

    task automatic fail(string reason);
        errors++;
        if (errors <= 20)
            $display("BASELINE BANK FAIL: %s (clk edge %0d)", reason, cycle);
    endtask

    always @(posedge clk)
        cycle++;

    // CONTENTS AND EXPECTED RESULTS
    // Index c is the cycle whose inputs are driven after rising edge c.
    logic [31:0] memory [MACROS][512];
    bit          read_valid [CYCLES + 8];
    logic [2:0]  read_macro [CYCLES + 8];
    logic [8:0]  read_addr [CYCLES + 8];
    bit          granted [CYCLES + 8];
    bit          cancelled [CYCLES + 8];
    logic [2:0]  request_macro [CYCLES + 8];
    logic [31:0] window_word [CYCLES + 8];

    function automatic logic [31:0] stored_word(logic [2:0] macro, logic [8:0] addr);
        return (macro < MACROS) ? memory[macro][addr] : 32'd0;
    endfunction

    // A read issued in cycle c is captured at edge c + 2 and selected at edge c + 3. A window read granted in
    // cycle c returns its word at edge c + 2 unless it is cancelled in cycle c or c + 1.
    task automatic check_outputs(int c);
        if (c >= 3 && read_valid[c - 3] && baseline !== memory[read_macro[c - 3]][read_addr[c - 3]])
            fail($sformatf("baseline %h, expected %h from macro %0d address %0d read in cycle %0d", baseline,
                           memory[read_macro[c - 3]][read_addr[c - 3]], read_macro[c - 3], read_addr[c - 3],
                           c - 3));
        if (c >= 2) begin
            bit expected;
            expected = granted[c - 2] && !cancelled[c - 2] && !cancelled[c - 1];
            if (window_data_valid !== expected)
                fail($sformatf("window_data_valid %b, expected %b for cycle %0d", window_data_valid, expected,
                               c - 2));
            else if (expected && window_data !== window_word[c - 2])
                fail($sformatf("window_data %h, expected %h for the window read granted in cycle %0d",
                               window_data, window_word[c - 2], c - 2));
        end
    endtask

    // STIMULUS
    // Inputs change a quarter period after the rising edge, as a register's would.
    task automatic next_cycle();
        @(posedge clk);
        #(PERIOD / 4);
    endtask

    initial begin
        int c;

        repeat (4) next_cycle();
        rst_n = 1'b1;
        next_cycle();

        // Capture every word, one macro after another, as a capture region does
        for (int m = 0; m < MACROS; m++) begin
            for (int a = 0; a < 512; a++) begin
                memory[m][a] = $urandom;
                access_pending = 1'b1;
                access = 1'b1;
                access_write = 1'b1;
                access_macro = 3'(m);
                access_addr = 9'(a);
                access_data = memory[m][a];
                next_cycle();
            end
        end
        access_pending = 1'b0;
        access = 1'b0;
        access_write = 1'b0;
        repeat (2) next_cycle();

        // Random lane reads with stalls, and window reads in any cycle, back to back included
        for (c = 0; c < CYCLES + 4; c++) begin
            check_outputs(c);

            read_valid[c] = c < CYCLES && $urandom_range(99) < 60;
            read_macro[c] = 3'($urandom_range(MACROS - 1));
            read_addr[c] = 9'($urandom);
            access = read_valid[c];
            access_pending = read_valid[c] || $urandom_range(99) < 20;
            access_macro = read_macro[c];
            access_addr = read_addr[c];
            select_enable = c >= 2 && read_valid[c - 2];
            select_macro = (c >= 2) ? read_macro[c - 2] : 3'd0;

            window_valid = c < CYCLES && $urandom_range(99) < 50;
            window_macro = ($urandom_range(99) < 10) ? 3'(OUTSIDE) : 3'($urandom_range(MACROS - 1));
            request_macro[c] = window_macro;
            window_addr = 9'($urandom);
            window_cancel = $urandom_range(99) < 10;
            cancelled[c] = window_cancel;
            window_word[c] = stored_word(window_macro, window_addr);

            #(PERIOD / 2);
            granted[c] = window_grant === 1'b1;
            if (window_grant !== (window_valid && !(access && access_macro == window_macro)))
                fail($sformatf("window_grant %b with window_valid %b in cycle %0d", window_grant, window_valid, c));
            lane_reads += read_valid[c];
            window_reads += granted[c] && !cancelled[c];
            window_pairs += c > 0 && granted[c] && granted[c - 1] && request_macro[c] != request_macro[c - 1];
            next_cycle();
        end

        if (window_pairs == 0)
            fail("no window reads were granted in consecutive cycles to different macros");
        if (errors == 0)
            $display("BASELINE BANK PASS: %0d lane reads, %0d window reads, %0d back to back to another macro",
                     lane_reads, window_reads, window_pairs);
        else begin
            $display("BASELINE BANK FAIL: %0d errors, %0d of them gated clock edges", errors, edge_errors);
            $error("BASELINE BANK FAIL");
        end
        $finish;
    end

endmodule

// Every gated clock of the bank must rise at a rising edge of clk, the only edge on which the memory wrapper's
// clk0, the read capture, the select and the window capture registers may load. With zero-delay gates, a gate
// output that rises while clk is low was clocked on the falling edge.
module gated_clock_check (
    input logic gclk
);

    always @(posedge gclk) begin
        if (baseline_bank_tb.clk !== 1'b1) begin
            baseline_bank_tb.edge_errors++;
            baseline_bank_tb.fail($sformatf("%m: gated clock rose while clk was %b", baseline_bank_tb.clk));
        end
    end

endmodule

bind clock_gate gated_clock_check u_edge_check (.gclk (gclk));
