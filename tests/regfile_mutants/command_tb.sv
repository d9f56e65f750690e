// Capture commands written as rst_n falls and rises, each answered against STATUS read on the edge where it acts.
module command_tb #(
    parameter realtime PERIOD_NS = 9.615       // clk period
);

    localparam logic [15:0] ADDR_COMMAND   = 16'h0008;
    localparam logic [15:0] ADDR_STATUS    = 16'h000C;
    localparam logic [1:0]  OKAY           = 2'd0;
    localparam logic [1:0]  SLVERR         = 2'd2;
    localparam int          MIN_CORE_RESET = 16;    // clk cycles
    localparam int          MIN_CFG_RESET  = 8;     // cfg_clk cycles
    localparam int          READY_BOUND    = 64;    // clk cycles, reset release to s_bin_tready
    localparam int          COMMAND_LEAD   = 4;     // clk cycles from a cfg_clk edge to the offer
    localparam longint      ACT_EDGES      = 6;     // clk edges from the write handshake to the edge where it acts
    localparam longint      EITHER_CYCLES  = 6;     // clk cycles after an rst_n change in which a write meets either state
    localparam int          FIRST_OFFSET   = -2;
    localparam int          LAST_OFFSET    = 10;
    localparam int          TIMEOUT        = 200;   // clk cycles for one transfer or trial

    logic          clk = 1'b0;
    logic          cfg_clk = 1'b0;
    logic          rst_n = 1'b0;
    logic          cfg_rst_n = 1'b0;
    logic [127:0]  s_bin_tdata = '0;
    logic          s_bin_tvalid = 1'b0;
    logic          s_bin_tready;
    logic          s_bin_tlast = 1'b0;
    logic [0:0]    s_bin_tuser = '0;

    // The strain stream and scan chains play no part in these trials
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]   m_strain_tdata;
    logic          m_strain_tvalid;
    logic          m_strain_tlast;
    logic [15:0]   m_strain_tuser;
    logic [5:0]    scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [15:0]   s_axil_awaddr = '0;
    logic          s_axil_awvalid = 1'b0;
    logic          s_axil_awready;
    logic [31:0]   s_axil_wdata = '0;
    logic [3:0]    s_axil_wstrb = '0;
    logic          s_axil_wvalid = 1'b0;
    logic          s_axil_wready;
    logic [1:0]    s_axil_bresp;
    logic          s_axil_bvalid;
    logic [15:0]   s_axil_araddr = '0;
    logic          s_axil_arvalid = 1'b0;
    logic          s_axil_arready;
    logic [31:0]   s_axil_rdata;
    logic [1:0]    s_axil_rresp;
    logic          s_axil_rvalid;

    paarl_se dut (
        .clk             (clk),
        .cfg_clk         (cfg_clk),
        .rst_n           (rst_n),
        .cfg_rst_n       (cfg_rst_n),
        .s_bin_tdata     (s_bin_tdata),
        .s_bin_tvalid    (s_bin_tvalid),
        .s_bin_tready    (s_bin_tready),
        .s_bin_tlast     (s_bin_tlast),
        .s_bin_tuser     (s_bin_tuser),
        .m_strain_tdata  (m_strain_tdata),
        .m_strain_tvalid (m_strain_tvalid),
        .m_strain_tready (1'b1),
        .m_strain_tlast  (m_strain_tlast),
        .m_strain_tuser  (m_strain_tuser),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (1'b1),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (1'b1),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (6'd0),
        .scan_out        (scan_out)
    );

    // CLOCKS
    // cfg_clk toggles on every rising clk edge. Inputs change a quarter period after the edge and handshakes are
    // sampled an eighth of a period before it.
    longint cycle = 0;                  // rising clk edges so far
    event   sample_tick;
    event   drive_tick;

    initial begin
        forever begin
            #(PERIOD_NS * 3.0 / 8.0);
            ->sample_tick;
            #(PERIOD_NS / 8.0);
            clk = 1'b1;
            cfg_clk = ~cfg_clk;
            cycle++;
            #(PERIOD_NS / 4.0);
            ->drive_tick;
            #(PERIOD_NS / 4.0);
            clk = 1'b0;
        end
    end

    // HANDSHAKES
    bit          aw_taken;
    bit          w_taken;
    bit          b_taken;
    bit          ar_taken;
    bit          r_taken;
    logic [1:0]  bresp_seen;
    logic [1:0]  rresp_seen;
    logic [31:0] rdata_seen;

    // Only an edge that raises cfg_clk can take a transfer
    task automatic next_cycle();
        bit cfg_rising;

        @(sample_tick);
        cfg_rising = cfg_clk === 1'b0;
        aw_taken = cfg_rising && s_axil_awvalid && s_axil_awready === 1'b1;
        w_taken = cfg_rising && s_axil_wvalid && s_axil_wready === 1'b1;
        b_taken = cfg_rising && s_axil_bvalid === 1'b1;
        ar_taken = cfg_rising && s_axil_arvalid && s_axil_arready === 1'b1;
        r_taken = cfg_rising && s_axil_rvalid === 1'b1;
        bresp_seen = s_axil_bresp;
        rresp_seen = s_axil_rresp;
        rdata_seen = s_axil_rdata;
        @(drive_tick);
    endtask

    task automatic cfg_align();
        do next_cycle(); while (cfg_clk !== 1'b1);
    endtask

    // RESULTS
    bit    verbose = 1'b0;
    int    errors = 0;
    int    trials = 0;
    int    okay_count = 0;

    function automatic void fail(string reason);
        errors++;
        if (errors <= 10)
            $display("CAPTURE COMMAND FAIL: %s (clk cycle %0d)", reason, cycle);
    endfunction

    task automatic read_status(output logic [31:0] status);
        status = 'x;
        cfg_align();
        s_axil_araddr = ADDR_STATUS;
        s_axil_arvalid = 1'b1;
        for (int waited = 0; waited < TIMEOUT; waited++) begin
            next_cycle();
            if (ar_taken)
                s_axil_arvalid = 1'b0;
            if (r_taken)
                break;
        end
        s_axil_arvalid = 1'b0;
        if (!r_taken)
            fail($sformatf("no STATUS read response in %0d clk cycles", TIMEOUT));
        else if (rresp_seen !== OKAY)
            fail($sformatf("STATUS read answered %0d", rresp_seen));
        else
            status = rdata_seen;
    endtask

    // ONE TRIAL
    // COMMAND = 3 is offered, rst_n changes offset clk cycles later (earlier when negative), and a STATUS read is
    // offered so that its address is taken on the edge where the write acts. Bit 0 of that read is the copy of the
    // core reset that the write is judged by, so a capture answered against it was judged on another edge.
    task automatic command_at_reset(bit rising, int offset, output bit accepted);
        string       trial;
        longint      pin_edge;
        longint      write_edge;
        longint      read_edge;
        longint      act_edge;
        logic [1:0]  response;
        logic [31:0] status;
        bit          responded;
        bit          status_read;
        int          waited;

        trial = $sformatf("COMMAND = 3 with rst_n %s %0d clk cycles after the offer", rising ? "rising" : "falling",
                          offset);
        pin_edge = -1;
        write_edge = -1;
        read_edge = -1;
        response = 'x;
        status = 'x;
        responded = 1'b0;
        status_read = 1'b0;
        waited = 0;

        cfg_align();
        while (pin_edge < 0 || !responded || !status_read) begin
            if (waited == COMMAND_LEAD + offset) begin
                rst_n = rising;
                pin_edge = cycle;
            end
            if (waited == COMMAND_LEAD) begin
                s_axil_awaddr = ADDR_COMMAND;
                s_axil_wdata = 32'h3;
                s_axil_wstrb = 4'hF;
                s_axil_awvalid = 1'b1;
                s_axil_wvalid = 1'b1;
            end
            if (write_edge >= 0 && cycle == write_edge + ACT_EDGES - 2) begin
                s_axil_araddr = ADDR_STATUS;
                s_axil_arvalid = 1'b1;
            end
            if (waited == TIMEOUT) begin
                fail($sformatf("%s: no response in %0d clk cycles", trial, TIMEOUT));
                break;
            end

            next_cycle();
            waited++;

            if (aw_taken || w_taken) begin
                if (!aw_taken || !w_taken)
                    fail($sformatf("%s: address and data taken on different edges", trial));
                write_edge = cycle;
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
            end
            if (ar_taken) begin
                read_edge = cycle;
                s_axil_arvalid = 1'b0;
            end
            if (b_taken) begin
                response = bresp_seen;
                responded = 1'b1;
            end
            if (r_taken) begin
                if (rresp_seen !== OKAY)
                    fail($sformatf("%s: STATUS read answered %0d", trial, rresp_seen));
                status = rdata_seen;
                status_read = 1'b1;
            end
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        trials++;

        // Response against the copy of the core reset
        act_edge = write_edge + ACT_EDGES;
        accepted = response === OKAY;
        okay_count += int'(accepted);
        if (verbose)
            $display("%s: acts %0d clk edges after the change, STATUS %h, response %0d", trial, act_edge - pin_edge,
                     status, response);
        if (read_edge != act_edge)
            fail($sformatf("%s: STATUS read taken %0d clk edges after the write, not on the edge where it acts", trial,
                           read_edge - write_edge));
        if (response !== OKAY && response !== SLVERR)
            fail($sformatf("%s: answered %b", trial, response));
        else if (status[0] && response !== SLVERR)
            fail($sformatf("%s: answered OKAY, but STATUS read on the edge where the write acts shows the core in reset",
                           trial));
        else if (rising && !status[0] && response !== OKAY)
            fail($sformatf("%s: answered SLVERR, but STATUS read on the edge where the write acts shows the core out of reset",
                           trial));

        // Away from the change the state is fixed
        if (act_edge - pin_edge > EITHER_CYCLES && response !== (rising ? OKAY : SLVERR))
            fail($sformatf("%s: answered %0d although it acts %0d clk edges after the change", trial, response,
                           act_edge - pin_edge));
        if ((rising ? act_edge <= pin_edge : act_edge < pin_edge) && response !== (rising ? SLVERR : OKAY))
            fail($sformatf("%s: answered %0d although it acts before the change", trial, response));
    endtask

    // SWEEP
    // Each offset has a trial at the fall of rst_n and one at its rise. A capture arm from the falling trial dies
    // with the reset, and the rising trial arms a capture exactly when it is answered OKAY.
    initial begin
        logic [31:0] status;
        bit          accepted;

        void'($value$plusargs("verbose=%b", verbose));

        // Power-up
        repeat (2 * MIN_CFG_RESET + 4)
            next_cycle();
        cfg_rst_n = 1'b1;
        rst_n = 1'b1;
        for (int waited = 0; waited <= READY_BOUND && s_bin_tready !== 1'b1; waited++)
            next_cycle();
        if (s_bin_tready !== 1'b1)
            fail($sformatf("s_bin_tready low %0d clk cycles after power-up", READY_BOUND));
        read_status(status);
        if (status[3:0] !== 4'b0000)
            fail($sformatf("STATUS %h after power-up", status));

        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
            command_at_reset(1'b0, offset, accepted);
            repeat (8)
                next_cycle();
            read_status(status);
            if (status[3:0] !== 4'b0001)
                fail($sformatf("STATUS %h in the core reset after a capture command answered %0d", status,
                               accepted ? OKAY : SLVERR));

            repeat (MIN_CORE_RESET)
                next_cycle();
            command_at_reset(1'b1, offset, accepted);
            repeat (8)
                next_cycle();
            read_status(status);
            if (status[1:0] !== {accepted, 1'b0})
                fail($sformatf("STATUS %h after a capture command answered %0d at the release", status,
                               accepted ? OKAY : SLVERR));
        end

        if (errors == 0)
            $display("CAPTURE COMMAND PASS: %0d trials around rst_n at a %0.3f ns clk, %0d answered OKAY, each as STATUS read on the edge where it acts",
                     trials, PERIOD_NS, okay_count);
        else begin
            $display("CAPTURE COMMAND FAIL: %0d errors in %0d trials around rst_n", errors, trials);
            $error("CAPTURE COMMAND FAIL");
        end
        $finish;
    end

endmodule
