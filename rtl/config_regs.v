// =============================================================================
// config_regs.v   AXI4-Lite registers, start handshake, interrupt and idle
// =============================================================================

module config_regs #(
    parameter SLOTS = 8
) (
    input             clock,
    input             reset,
    input             core_reset,

    input      [11:0] s_axil_awaddr,
    input             s_axil_awvalid,
    output reg        s_axil_awready,
    input      [31:0] s_axil_wdata,
    input      [3:0]  s_axil_wstrb,
    input             s_axil_wvalid,
    output reg        s_axil_wready,
    output reg [1:0]  s_axil_bresp,
    output reg        s_axil_bvalid,
    input             s_axil_bready,
    input      [11:0] s_axil_araddr,
    input             s_axil_arvalid,
    output reg        s_axil_arready,
    output reg [31:0] s_axil_rdata,
    output     [1:0]  s_axil_rresp,
    output reg        s_axil_rvalid,
    input             s_axil_rready,
    output reg        irq,
    output reg        idle,

    output reg        start_toggle,
    input             run_toggle,
    input             done_toggle,
    input             tile_error,
    input      [2:0]  tile_cause,
    input             output_empty,
    input             core_busy,

    input      [31:0] tile_count,
    input      [31:0] symbol_count,
    input      [31:0] block_count,
    input      [31:0] error_count,
    input      [31:0] beat_count,
    input      [31:0] stall_count
);

    localparam [31:0] IDENTITY = {16'h4744, 8'h01, SLOTS[7:0]};

    reg [1:0] control;
    reg [1:0] irq_status;
    reg [3:0] error_cause;
    reg       done_first;
    reg       done_second;
    reg       done_seen;

    assign s_axil_rresp = 2'b00;

    // =========================================================================
    // Tile completion from the core
    // =========================================================================

    // While either domain is in reset, the retiming flops, done_seen and
    // start_toggle load the core's toggles directly (the clocks are related).
    // A completion before the last reset edge is dropped, and a tile that
    // outlives a cfg reset keeps busy at 1 until it is recorded.
    always @(posedge clock) begin
        if (reset || core_reset) begin
            done_first <= done_toggle;
            done_second <= done_toggle;
            done_seen <= done_toggle;
        end else begin
            done_first <= done_toggle;
            done_second <= done_first;
            done_seen <= done_second;
        end
    end

    wire tile_done = (done_second != done_seen) & ~core_reset;

    // =========================================================================
    // Write channel
    // =========================================================================

    wire       write_accept = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
    wire [9:0] write_word   = s_axil_awaddr[11:2];
    wire       byte_zero    = s_axil_wstrb[0];

    wire write_control = write_accept & (write_word == 10'h001) & byte_zero;
    wire write_start   = write_accept & (write_word == 10'h002) & byte_zero & s_axil_wdata[0];
    wire write_clear   = write_accept & (write_word == 10'h004) & byte_zero;
    wire busy          = ~core_reset & (start_toggle != done_seen);
    wire start_refused = write_start & (busy | core_reset);
    wire start_tile    = write_start & ~busy & ~core_reset;

    always @(posedge clock) begin
        if (reset) begin
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_bresp <= 2'b00;
        end else begin
            s_axil_awready <= ~s_axil_awready & s_axil_awvalid & s_axil_wvalid & ~s_axil_bvalid;
            s_axil_wready <= ~s_axil_awready & s_axil_awvalid & s_axil_wvalid & ~s_axil_bvalid;
            if (write_accept) begin
                s_axil_bvalid <= 1'b1;
                s_axil_bresp <= start_refused ? 2'b10 : 2'b00;
            end else if (s_axil_bready) begin
                s_axil_bvalid <= 1'b0;
                s_axil_bresp <= 2'b00;
            end
        end
    end

    // =========================================================================
    // Registers
    // =========================================================================

    wire [1:0] done_bits   = {tile_done & tile_error, tile_done & ~tile_error};
    wire [1:0] clear_bits  = write_clear ? s_axil_wdata[1:0] : 2'b00;
    wire [1:0] status_next = (irq_status & ~clear_bits) | done_bits;
    wire [1:0] control_next = write_control ? s_axil_wdata[1:0] : control;
    wire       busy_next    = ~core_reset & ((start_toggle ^ start_tile) != done_second);

    always @(posedge clock) begin
        if (reset) begin
            control <= 2'b00;
            irq_status <= 2'b00;
            error_cause <= 4'd0;
            irq <= 1'b0;
            idle <= 1'b0;
        end else begin
            control <= control_next;
            irq_status <= status_next;
            if (tile_done && tile_error) begin
                error_cause <= {1'b0, tile_cause};
            end
            irq <= ~core_reset & |(status_next & control_next);
            idle <= ~core_reset & ~busy_next & ~core_busy & output_empty;
        end
    end

    always @(posedge clock) begin
        if (reset || core_reset) begin
            start_toggle <= run_toggle;
        end else if (start_tile) begin
            start_toggle <= ~start_toggle;
        end
    end

    // =========================================================================
    // Read channel
    // =========================================================================

    wire read_accept = s_axil_arready & s_axil_arvalid;

    reg [31:0] read_value;

    always @* begin
        case (s_axil_araddr[11:2])
            10'h000: read_value = IDENTITY;
            10'h001: read_value = {30'd0, control};
            10'h003: read_value = {29'd0, core_reset, idle, busy};
            10'h004: read_value = {30'd0, irq_status};
            10'h005: read_value = {28'd0, error_cause};
            10'h008: read_value = tile_count;
            10'h009: read_value = symbol_count;
            10'h00a: read_value = block_count;
            10'h00b: read_value = error_count;
            10'h00c: read_value = beat_count;
            10'h00d: read_value = stall_count;
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge clock) begin
        if (reset) begin
            s_axil_arready <= 1'b0;
            s_axil_rvalid <= 1'b0;
            s_axil_rdata <= 32'd0;
        end else begin
            s_axil_arready <= ~s_axil_arready & s_axil_arvalid & ~s_axil_rvalid;
            if (read_accept) begin
                s_axil_rvalid <= 1'b1;
                s_axil_rdata <= read_value;
            end else if (s_axil_rready) begin
                s_axil_rvalid <= 1'b0;
                s_axil_rdata <= 32'd0;
            end
        end
    end

endmodule
