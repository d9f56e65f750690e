// Vectoring CORDIC driven with one vector a cycle and compared bit for bit with the reference model's values.
module cordic_vector_tb;

    localparam realtime PERIOD = 9.615;
    localparam int      STAGES = `CORDIC_STAGES;
    localparam int      MAX_VECTORS = 65536;

    logic              clk = 1'b0;
    logic              advance = 1'b0;
    logic [STAGES-1:0] valid = '0;
    logic [23:0]       x_in = '0;
    logic [23:0]       y_in = '0;
    logic [15:0]       angle;
    logic [23:0]       magnitude;

    always #(PERIOD / 2) clk = ~clk;

    cordic_vector #(
        .MAGNITUDE (1'b1),
        .STAGES    (STAGES)
    ) dut (
        .clk       (clk),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .advance   (advance),
        .valid     (valid),
        .x_in      (x_in),
        .y_in      (y_in),
`ifdef CORDIC_SIGN_INPUT
        .in_negative ({x_in[23], y_in[23]}),
`endif
        .angle     (angle),
        .magnitude (magnitude)
    );

    // VECTORS
    // One line a vector: x_in, y_in, angle and magnitude, 24 + 24 + 16 + 24 bits.
    logic [87:0] vectors [MAX_VECTORS];
    string       path;
    int          count;
    int          errors = 0;
    int          angle_errors = 0;
    int          magnitude_errors = 0;
    int          checked = 0;

    task automatic next_cycle();
        @(posedge clk);
        #(PERIOD / 4);
    endtask

    // held[s] is the vector in the register of stage s, -1 for none. valid[s] marks the vector at the input of
    // stage s. Every third cycle on average holds advance low, which must only stretch the pipeline.
    initial begin
        int presented = 0;
        int held [STAGES];

        if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count) || count > MAX_VECTORS)
            $fatal(1, "CORDIC UNIT FAIL: give +vectors=FILE and +count=N (at most %0d)", MAX_VECTORS);
        $readmemh(path, vectors, 0, count - 1);

        for (int s = 0; s < STAGES; s++)
            held[s] = -1;

        next_cycle();
        while (checked < count) begin
            advance = $urandom_range(2) != 0;
            valid[0] = presented < count;
            if (valid[0])
                {x_in, y_in} = vectors[presented][87:40];
            for (int s = 1; s < STAGES; s++)
                valid[s] = held[s - 1] >= 0;
            next_cycle();

            if (advance) begin
                for (int s = STAGES - 1; s > 0; s--)
                    held[s] = held[s - 1];
                held[0] = valid[0] ? presented : -1;
                presented += valid[0];
                if (held[STAGES - 1] >= 0)
                    check(held[STAGES - 1]);
            end
        end

        if (errors == 0)
            $display("CORDIC UNIT PASS: %0d vectors, %0d stages", checked, STAGES);
        else begin
            $display("CORDIC UNIT FAIL: %0d of %0d vectors differ from the model, %0d in angle and %0d in magnitude",
                     errors, checked, angle_errors, magnitude_errors);
            $error("CORDIC UNIT FAIL");
        end
        $finish;
    end

    task automatic check(int index);
        logic [15:0] expected_angle;
        logic [23:0] expected_magnitude;

        {expected_angle, expected_magnitude} = vectors[index][39:0];
        checked++;
        angle_errors += angle !== expected_angle;
        magnitude_errors += magnitude !== expected_magnitude;
        if (angle !== expected_angle || magnitude !== expected_magnitude) begin
            errors++;
            if (errors <= 20)
                $display("CORDIC UNIT FAIL: vector %0d (x %0d, y %0d): angle %0d magnitude %0d, model %0d and %0d",
                         index, $signed(vectors[index][87:64]), $signed(vectors[index][63:40]), $signed(angle),
                         magnitude, $signed(expected_angle), expected_magnitude);
        end
    endtask

endmodule
