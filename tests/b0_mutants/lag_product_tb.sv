// Lag product unit under bubbles and stalls, with the lag of every bin compared with the reference model's.
module lag_product_tb;

    localparam realtime PERIOD = 9.615;
    localparam int      STAGES = 3;                 // rounding, product and sum registers
    localparam int      MAX_BINS = 16384;

    logic                  clk = 1'b0;
    logic                  advance = 1'b0;
    logic [STAGES-1:0]     valid = '0;
    logic                  first = 1'b0;
    logic [1:0][19:0]      mixed = '0;
    logic [1:0][34:0]      lag;

    always #(PERIOD / 2) clk = ~clk;

    lag_product #(
        .CORES (1)
    ) dut (
        .clk     (clk),
        .scan_en (1'b0),
        .advance (advance),
        .valid   (valid),
        .first   (first),
        .mixed   (mixed),
        .lag     (lag)
    );

    // BINS
    // One line a bin: region start, mixed I and Q, and the model's lag I and Q, 4 + 20 + 20 + 36 + 36 bits.
    logic [115:0] vectors [MAX_BINS];
    string        path;
    int           count;
    int           errors = 0;
    int           checked = 0;
    int           cycles = 0;
    int           stall_cycles = 0;
    int           stalled_reads = 0;       // bins read at the end of a stall

    task automatic next_cycle();
        @(posedge clk);
        #(PERIOD / 4);
    endtask

    // held[s] is the bin in the register of stage s, -1 for none. The sum stage reads the bin in the product
    // register, and the lag window reads the sum register at every advancing edge, so the lag is checked there.
    // About one input slot in six is empty, and stalls come singly and in runs of up to five cycles.
    initial begin
        int presented = 0;
        int held [STAGES];
        int stall_left = 0;
        bit stalled = 1'b0;

        if (!$value$plusargs("bins=%s", path) || !$value$plusargs("count=%d", count) || count > MAX_BINS)
            $fatal(1, "LAG PRODUCT FAIL: give +bins=FILE and +count=N (at most %0d)", MAX_BINS);
        $readmemh(path, vectors, 0, count - 1);

        for (int s = 0; s < STAGES; s++)
            held[s] = -1;

        next_cycle();
        while (checked < count) begin
            // Inputs change only after an advancing edge, because the lane's control and mixer registers hold
            // them through a stall. Empty slots carry random values.
            if (!stalled) begin
                valid[0] = presented < count && $urandom_range(5) != 0;
                if (valid[0])
                    mixed = vectors[presented][111:72];
                else
                    mixed = {$urandom, $urandom};
                valid[1] = held[0] >= 0;
                valid[2] = held[1] >= 0;
                first = valid[2] ? vectors[held[1]][112] : $urandom_range(1);
            end

            if (stall_left == 0 && $urandom_range(3) == 0)
                stall_left = $urandom_range(5, 1);
            advance = stall_left == 0;
            if (stall_left > 0)
                stall_left--;
            cycles++;
            stall_cycles += !advance;

            if (advance && held[STAGES - 1] >= 0) begin
                stalled_reads += stalled;
                check(held[STAGES - 1]);
            end
            stalled = !advance;
            next_cycle();

            if (advance) begin
                for (int s = STAGES - 1; s > 0; s--)
                    held[s] = held[s - 1];
                held[0] = valid[0] ? presented : -1;
                presented += valid[0];
            end
        end

        if (errors == 0)
            $display("LAG PRODUCT PASS: %0d bins in %0d cycles, %0d of them stalled, %0d bins read after a stall",
                     checked, cycles, stall_cycles, stalled_reads);
        else begin
            $display("LAG PRODUCT FAIL: %0d of %0d bins differ from the model, %0d of %0d cycles stalled", errors,
                     checked, stall_cycles, cycles);
            $error("LAG PRODUCT FAIL");
        end
        $finish;
    end

    task automatic check(int index);
        logic [1:0][34:0] expected;

        expected = {vectors[index][70:36], vectors[index][34:0]};
        checked++;
        if (lag !== expected) begin
            errors++;
            if (errors <= 20)
                $display("LAG PRODUCT FAIL: bin %0d: lag %0d %0d, model %0d %0d", index, $signed(lag[1]),
                         $signed(lag[0]), $signed(expected[1]), $signed(expected[0]));
        end
    endtask

endmodule
