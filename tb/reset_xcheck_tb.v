// =============================================================================
// reset_xcheck_tb.v   four-state check of the outputs after reset
// =============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam SLOTS = 8;

    // =========================================================================
    // Settings
    // =========================================================================

    // Both resets are held for the specification's minimum of eight clk_cfg
    // cycles (20 ns), so that they span exactly eight clk_cfg edges. With
    // +powerup=0 they are asserted at time zero, before the first clock edge.
    // Otherwise the clocks run for that many clk_cfg cycles first, with every
    // register unknown, and the resets start a quarter period after an edge.
    real    period_ns       = 1.25;
    real    reset_ns        = 20.0;
    integer powerup_cycles  = 24;
    integer read_delay      = 20;
    integer check_cycles    = 400;

    // =========================================================================
    // Ports, all inputs known
    // =========================================================================

    reg                    clk_core       = 1'b0;
    reg                    clk_cfg        = 1'b0;
    reg                    rst_core_n     = 1'b1;
    reg                    rst_cfg_n      = 1'b1;

    reg  [511:0]           s_axis_tdata   = 512'd0;
    reg                    s_axis_tvalid  = 1'b0;
    reg                    s_axis_tlast   = 1'b0;
    wire                   s_axis_tready;

    wire [SLOTS-1:0]       m_sym_valid;
    wire [5*SLOTS-1:0]     m_sym_lane;
    wire [9*SLOTS-1:0]     m_sym_symbol;
    wire [SLOTS-1:0]       m_sym_dist;
    wire [13*SLOTS-1:0]    m_sym_extra;
    wire [SLOTS-1:0]       m_sym_end;
    wire [SLOTS-1:0]       m_sym_error;
    reg                    m_sym_ready    = 1'b1;

    reg  [11:0]            s_axil_awaddr  = 12'd0;
    reg                    s_axil_awvalid = 1'b0;
    wire                   s_axil_awready;
    reg  [31:0]            s_axil_wdata   = 32'd0;
    reg  [3:0]             s_axil_wstrb   = 4'd0;
    reg                    s_axil_wvalid  = 1'b0;
    wire                   s_axil_wready;
    wire [1:0]             s_axil_bresp;
    wire                   s_axil_bvalid;
    reg                    s_axil_bready  = 1'b1;
    reg  [11:0]            s_axil_araddr  = 12'd0;
    reg                    s_axil_arvalid = 1'b0;
    wire                   s_axil_arready;
    wire [31:0]            s_axil_rdata;
    wire [1:0]             s_axil_rresp;
    wire                   s_axil_rvalid;
    reg                    s_axil_rready  = 1'b1;

    wire                   irq;
    wire                   idle;

    reg                    scan_en        = 1'b0;
    reg  [15:0]            scan_in        = 16'd0;
    wire [15:0]            scan_out;

    gdeflate_frontend dut (
        .clk_core       (clk_core),
        .clk_cfg        (clk_cfg),
        .rst_core_n     (rst_core_n),
        .rst_cfg_n      (rst_cfg_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tready  (s_axis_tready),
        .m_sym_valid    (m_sym_valid),
        .m_sym_lane     (m_sym_lane),
        .m_sym_symbol   (m_sym_symbol),
        .m_sym_dist     (m_sym_dist),
        .m_sym_extra    (m_sym_extra),
        .m_sym_end      (m_sym_end),
        .m_sym_error    (m_sym_error),
        .m_sym_ready    (m_sym_ready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .irq            (irq),
        .idle           (idle),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // =========================================================================
    // Clocks, rising edges aligned
    // =========================================================================

    initial begin : clocks
        #(period_ns / 2.0);
        forever begin
            clk_core = 1'b1;
            clk_cfg  = 1'b1;
            #(period_ns / 2.0);
            clk_core = 1'b0;
            #(period_ns / 2.0);
            clk_core = 1'b1;
            clk_cfg  = 1'b0;
            #(period_ns / 2.0);
            clk_core = 1'b0;
            #(period_ns / 2.0);
        end
    end

    // =========================================================================
    // Output check
    // =========================================================================

    // Every output is sampled at each falling edge of clk_core, which lies
    // between the rising edges of both clocks.
    reg     checking    = 1'b0;
    integer checked     = 0;
    integer failures    = 0;
    integer read_done   = 0;
    reg     [31:0] status_value;

    // Each output is named at its first unknown cycle, and every unknown
    // cycle is counted.
    reg [31:0] reported = 32'd0;

    task report;
        input integer    index;
        input [8*16-1:0] name;
        begin
            failures = failures + 1;
            if (!reported[index]) begin
                reported[index] = 1'b1;
                $display("XCHECK unknown %0s at %0.3f ns, cycle %0d after release", name, $realtime, checked);
            end
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            checked = checked + 1;

            // control outputs
            if (^s_axis_tready === 1'bx)   report(0, "s_axis_tready");
            if (^m_sym_valid === 1'bx)     report(1, "m_sym_valid");
            if (^s_axil_awready === 1'bx)  report(2, "s_axil_awready");
            if (^s_axil_wready === 1'bx)   report(3, "s_axil_wready");
            if (^s_axil_bvalid === 1'bx)   report(4, "s_axil_bvalid");
            if (^s_axil_arready === 1'bx)  report(5, "s_axil_arready");
            if (^s_axil_rvalid === 1'bx)   report(6, "s_axil_rvalid");
            if (^irq === 1'bx)             report(7, "irq");
            if (^idle === 1'bx)            report(8, "idle");

            // Every field of a slot is 0 while its valid bit is 0, so the
            // symbol fields are known in every cycle.
            if (^m_sym_lane === 1'bx)      report(9, "m_sym_lane");
            if (^m_sym_symbol === 1'bx)    report(10, "m_sym_symbol");
            if (^m_sym_dist === 1'bx)      report(11, "m_sym_dist");
            if (^m_sym_extra === 1'bx)     report(12, "m_sym_extra");
            if (^m_sym_end === 1'bx)       report(13, "m_sym_end");
            if (^m_sym_error === 1'bx)     report(14, "m_sym_error");

            // responses, while valid
            if (s_axil_bvalid === 1'b1 && ^s_axil_bresp === 1'bx) report(15, "s_axil_bresp");
            if (s_axil_rvalid === 1'b1 && ^s_axil_rdata === 1'bx) report(16, "s_axil_rdata");
            if (s_axil_rvalid === 1'b1 && ^s_axil_rresp === 1'bx) report(17, "s_axil_rresp");
            if (^scan_out === 1'bx)        report(18, "scan_out");

            if (!clk_cfg && s_axil_rvalid === 1'b1 && s_axil_rready) begin
                read_done = read_done + 1;
                status_value = s_axil_rdata;
            end
        end
    end

    // =========================================================================
    // Sequence
    // =========================================================================

    integer waited;
    integer unknown_at_start;

    initial begin : stimulus
        if ($value$plusargs("powerup=%d", powerup_cycles)) begin
            $display("XCHECK resets asserted after %0d clk_cfg cycles", powerup_cycles);
        end

        // Power-up: clocks running, every register unknown
        if (powerup_cycles > 0) begin
            repeat (powerup_cycles) @(posedge clk_cfg);
            #(period_ns / 4.0);
        end

        // The start must be unknown, or the check proves nothing
        unknown_at_start = (^s_axis_tready === 1'bx) + (^m_sym_valid === 1'bx) + (^s_axil_awready === 1'bx) +
                           (^s_axil_bvalid === 1'bx) + (^s_axil_rvalid === 1'bx) + (^irq === 1'bx) +
                           (^idle === 1'bx);
        $display("XCHECK before reset: %0d of 7 sampled outputs unknown", unknown_at_start);
        if (unknown_at_start == 0) begin
            $display("XCHECK the design starts known, so four-state simulation is not in effect");
            failures = failures + 1;
        end

        // both resets at the minimum length
        rst_core_n = 1'b0;
        rst_cfg_n  = 1'b0;
        #(reset_ns);
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        checking   = 1'b1;
        $display("XCHECK resets held %0.3f ns, released at %0.3f ns", reset_ns, $realtime);

        // one read of STATUS
        repeat (read_delay) @(posedge clk_cfg);
        #(period_ns / 4.0);
        s_axil_araddr  = 12'h00C;
        s_axil_arvalid = 1'b1;
        waited = 0;
        while (s_axil_arready !== 1'b1 && waited < 20) begin
            @(posedge clk_cfg);
            #(period_ns / 4.0);
            waited = waited + 1;
        end
        @(posedge clk_cfg);
        #(period_ns / 4.0);
        s_axil_arvalid = 1'b0;
        s_axil_araddr  = 12'd0;

        // clocks run on
        repeat (check_cycles / 2) @(posedge clk_cfg);
        @(negedge clk_core);
        #(period_ns / 8.0);

        if (read_done != 1) begin
            $display("XCHECK read of STATUS: %0d responses, expected 1", read_done);
            failures = failures + 1;
        end else begin
            $display("XCHECK STATUS read 0x%08h", status_value);
        end
        if (failures == 0) begin
            $display("XCHECK PASS %0d clk_core cycles after release, no unknown output", checked);
        end else begin
            $display("XCHECK FAIL %0d faults in %0d clk_core cycles after release", failures, checked);
        end
        $finish;
    end

endmodule
