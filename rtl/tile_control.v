// =============================================================================
// tile_control.v   core sequencer, issue control and unit clock enables
// =============================================================================

module tile_control #(
    parameter SLOTS = 8,
    parameter DEPTH = 6
) (
    input                     clock,
    input                     reset,
    input                     cfg_reset,

    input                     start_toggle,
    output reg                run_toggle,
    output reg                done_toggle,
    output reg                tile_error,
    output reg [2:0]          tile_cause,

    output reg                issue_valid,
    output reg [32/SLOTS-1:0] issue_group,
    output reg [32/SLOTS-1:0] stage_group,
    output reg [1:0]          issue_kind,
    output reg [SLOTS-1:0]    issue_active,
    output                    cancel,

    input                     group_end_of_block,
    input                     group_error,
    input  [2:0]              group_error_code,
    output reg                tile_start,
    output                    discard,
    input                     discard_done,
    input                     words_ready,

    input  [2:0]              queue_count,
    input                     output_empty,
    output                    marker_push,
    input                     marker_sent,

    output reg                header_start,
    input                     header_done,
    input                     header_error,
    input  [2:0]              header_error_code,
    input  [1:0]              header_type,
    input                     header_final,
    input  [15:0]             stored_length,

    output reg                build_start,
    input                     build_done,
    input                     build_error,
    input  [2:0]              build_error_code,
    output reg                copy_start,
    input                     copy_done,

    input  [1:0]              skid_count,
    output                    enable_queue,
    output                    enable_decode,
    output                    enable_output,
    output                    tile_active,

    output [31:0]             tile_count,
    output [31:0]             block_count,
    output [31:0]             error_count
);

    localparam GROUPS = 32 / SLOTS;

    localparam KIND_FILL   = 2'd0;
    localparam KIND_DECODE = 2'd1;
    localparam KIND_TAIL   = 2'd2;
    localparam KIND_STORED = 2'd3;

    localparam S_IDLE        = 4'd0;
    localparam S_FILL        = 4'd1;
    localparam S_HEADER      = 4'd2;
    localparam S_BUILD       = 4'd3;
    localparam S_COPY        = 4'd4;
    localparam S_DECODE      = 4'd5;
    localparam S_TAIL        = 4'd6;
    localparam S_STORED      = 4'd7;
    localparam S_DRAIN       = 4'd8;
    localparam S_DISCARD     = 4'd9;
    localparam S_MARKER      = 4'd10;
    localparam S_MARKER_WAIT = 4'd11;

    localparam T_HEADER      = 2'd0;
    localparam T_TAIL        = 2'd1;
    localparam T_BLOCK_END   = 2'd2;
    localparam T_DISCARD     = 2'd3;


    (* fsm_encoding = "none" *)
    reg [3:0]  state;
    (* fsm_encoding = "none" *)
    reg [1:0]  drain_target;
    reg        count_block;
    reg        final_block;
    reg [2:0]  next_group;
    reg [16:0] pass_bytes;
    reg        in_d1;
    reg        in_d2;
    reg        in_d3;

    // =========================================================================
    // Start handshake
    // =========================================================================

    reg start_first;
    reg start_second;

    always @(posedge clock) begin
        if (reset) begin
            start_first <= 1'b0;
            start_second <= 1'b0;
        end else begin
            start_first <= start_toggle;
            start_second <= start_first;
        end
    end

    // run_toggle is the acknowledge. A cfg reset leaves both toggles of the
    // core alone, and the cfg end takes their values, so a tile that outlives
    // the reset is still owed a record.
    wire start_pending = (start_second != run_toggle) & ~cfg_reset;
    wire start_tile    = start_pending & (state == S_IDLE);

    always @(posedge clock) begin
        if (reset) begin
            run_toggle <= 1'b0;
        end else if (start_tile) begin
            run_toggle <= ~run_toggle;
        end
    end

    // =========================================================================
    // Issue rule
    // =========================================================================

    assign cancel = group_end_of_block | group_error;

    wire [3:0] in_flight     = {3'd0, issue_valid} + {3'd0, in_d1} + {3'd0, in_d2};
    wire [3:0] reserved      = {1'b0, queue_count} + in_flight;
    wire       credit        = (reserved < DEPTH);
    wire       pipeline_idle = ~issue_valid & ~in_d1 & ~in_d2 & ~in_d3;

    wire issuing = (state == S_FILL) | (state == S_DECODE) | (state == S_TAIL) | (state == S_STORED);
    wire issue   = issuing & credit & words_ready & ~cancel;

    reg [1:0] kind;

    always @* begin
        case (state)
            S_FILL:   kind = KIND_FILL;
            S_DECODE: kind = KIND_DECODE;
            S_TAIL:   kind = KIND_TAIL;
            default:  kind = KIND_STORED;
        endcase
    end

    // Stored bytes of each slot in this group
    wire [7:0] group_base = {5'd0, next_group} * SLOTS;

    reg [SLOTS-1:0] stored_active;

    always @* begin : stored_mask
        integer s;

        for (s = 0; s < SLOTS; s = s + 1) begin
            stored_active[s] = ({9'd0, group_base} + s[16:0]) < pass_bytes;
        end
    end

    wire last_group   = ({29'd0, next_group} == GROUPS - 1);
    wire stored_ended = ({9'd0, group_base} + SLOTS >= pass_bytes);
    wire pass_ended   = last_group | ((state == S_STORED) & stored_ended);

    always @(posedge clock) begin
        if (reset) begin
            issue_valid <= 1'b0;
            in_d1 <= 1'b0;
            in_d2 <= 1'b0;
            in_d3 <= 1'b0;
        end else begin
            issue_valid <= issue;
            in_d1 <= issue_valid & ~cancel;
            in_d2 <= in_d1 & ~cancel;
            in_d3 <= in_d2;
        end
    end

    // Group that the next issue will carry, for the slots' lane staging
    always @* begin : stage_decode
        integer s;

        for (s = 0; s < GROUPS; s = s + 1) begin
            stage_group[s] = (next_group == s[2:0]);
        end
    end

    always @(posedge clock) begin : issue_register
        integer s;

        if (issue) begin
            for (s = 0; s < GROUPS; s = s + 1) begin
                issue_group[s] <= (next_group == s[2:0]);
            end
            issue_kind <= kind;
            issue_active <= (state == S_STORED) ? stored_active : {SLOTS{1'b1}};
        end
    end

    // =========================================================================
    // Sequencer
    // =========================================================================

    wire block_type_stored = (header_type == 2'd0);
    wire empty_stored      = block_type_stored & (stored_length == 16'd0);
    wire drained           = (state == S_DRAIN) & pipeline_idle;
    wire error_now         = group_error & ~tile_error;
    wire header_failed     = (state == S_HEADER) & header_done & header_error;
    wire build_failed      = (state == S_BUILD) & build_done & build_error;

    assign discard     = (state == S_DISCARD);
    assign marker_push = (state == S_MARKER) & (queue_count < DEPTH);

    always @(posedge clock) begin
        if (reset) begin
            state <= S_IDLE;
            drain_target <= T_HEADER;
            count_block <= 1'b0;
            final_block <= 1'b0;
            next_group <= 3'd0;
            pass_bytes <= 17'd0;
            tile_start <= 1'b0;
            header_start <= 1'b0;
            build_start <= 1'b0;
            copy_start <= 1'b0;
        end else begin
            tile_start <= start_tile;
            header_start <= 1'b0;
            build_start <= 1'b0;
            copy_start <= 1'b0;

            if (issue) begin
                next_group <= pass_ended ? 3'd0 : next_group + 3'd1;
            end

            if (error_now) begin
                state <= S_DRAIN;
                drain_target <= T_DISCARD;
                count_block <= 1'b0;
            end else begin
                case (state)
                    S_IDLE: begin
                        if (start_tile) begin
                            state <= S_FILL;
                            next_group <= 3'd0;
                            final_block <= 1'b0;
                        end
                    end

                    S_FILL: begin
                        if (issue && last_group) begin
                            state <= S_DRAIN;
                            drain_target <= T_HEADER;
                        end
                    end

                    S_HEADER: begin
                        if (header_done) begin
                            final_block <= header_final;
                            next_group <= 3'd0;
                            pass_bytes <= {1'b0, stored_length};
                            if (header_error) begin
                                state <= S_DISCARD;
                            end else if (empty_stored) begin
                                state <= S_DRAIN;
                                drain_target <= T_BLOCK_END;
                                count_block <= 1'b1;
                            end else if (block_type_stored) begin
                                state <= S_STORED;
                            end else begin
                                state <= S_BUILD;
                                build_start <= 1'b1;
                            end
                        end
                    end

                    S_BUILD: begin
                        if (build_done) begin
                            if (build_error) begin
                                state <= S_DISCARD;
                            end else begin
                                state <= S_COPY;
                                copy_start <= 1'b1;
                            end
                        end
                    end

                    S_COPY: begin
                        if (copy_done) begin
                            state <= S_DECODE;
                            next_group <= 3'd0;
                        end
                    end

                    S_DECODE: begin
                        if (group_end_of_block) begin
                            state <= S_DRAIN;
                            drain_target <= T_TAIL;
                        end
                    end

                    S_TAIL: begin
                        if (issue && last_group) begin
                            state <= S_DRAIN;
                            drain_target <= T_BLOCK_END;
                        end
                    end

                    S_STORED: begin
                        if (issue && pass_ended) begin
                            if (pass_bytes > 17'd32) begin
                                pass_bytes <= pass_bytes - 17'd32;
                            end else begin
                                state <= S_DRAIN;
                                drain_target <= T_BLOCK_END;
                                count_block <= 1'b1;
                            end
                        end
                    end

                    S_DRAIN: begin
                        if (pipeline_idle) begin
                            count_block <= 1'b0;
                            next_group <= 3'd0;
                            case (drain_target)
                                T_HEADER: begin
                                    state <= S_HEADER;
                                    header_start <= 1'b1;
                                end
                                T_TAIL: begin
                                    state <= S_TAIL;
                                end
                                T_BLOCK_END: begin
                                    if (final_block) begin
                                        state <= S_DISCARD;
                                    end else begin
                                        state <= S_HEADER;
                                        header_start <= 1'b1;
                                    end
                                end
                                default: begin
                                    state <= S_DISCARD;
                                end
                            endcase
                        end
                    end

                    S_DISCARD: begin
                        if (discard_done) begin
                            state <= S_MARKER;
                        end
                    end

                    S_MARKER: begin
                        if (marker_push) begin
                            state <= S_MARKER_WAIT;
                        end
                    end

                    S_MARKER_WAIT: begin
                        if (marker_sent) begin
                            state <= S_IDLE;
                        end
                    end

                    default: begin
                        state <= S_IDLE;
                    end
                endcase
            end
        end
    end

    // =========================================================================
    // Tile outcome and completion
    // =========================================================================

    always @(posedge clock) begin
        if (reset) begin
            tile_error <= 1'b0;
            tile_cause <= 3'd0;
        end else if (start_tile) begin
            tile_error <= 1'b0;
            tile_cause <= 3'd0;
        end else if (error_now) begin
            tile_error <= 1'b1;
            tile_cause <= group_error_code;
        end else if (header_failed) begin
            tile_error <= 1'b1;
            tile_cause <= header_error_code;
        end else if (build_failed) begin
            tile_error <= 1'b1;
            tile_cause <= build_error_code;
        end
    end

    wire tile_done = (state == S_MARKER_WAIT) & marker_sent;

    always @(posedge clock) begin
        if (reset) begin
            done_toggle <= 1'b0;
        end else if (tile_done) begin
            done_toggle <= ~done_toggle;
        end
    end

    // =========================================================================
    // Counters
    // =========================================================================

    wire block_ended = ((state == S_DECODE) & group_end_of_block & ~error_now) | (drained & count_block);

    // Each count takes its event a cycle late, from a register, so that
    // m_sym_ready and the lane events meet no adder. The value read adds the
    // event still in flight. Only the low byte adds. The high bits choose
    // between two registers, so the read path holds no long carry.
    reg        tile_ended;
    reg        tile_failed;
    reg        block_seen;
    reg [7:0]  tile_low;
    reg [23:0] tile_high;
    reg [23:0] tile_high_plus;
    reg [7:0]  block_low;
    reg [23:0] block_high;
    reg [23:0] block_high_plus;
    reg [7:0]  error_low;
    reg [23:0] error_high;
    reg [23:0] error_high_plus;

    wire [8:0] tile_low_sum  = {1'b0, tile_low} + {8'd0, tile_ended};
    wire [8:0] block_low_sum = {1'b0, block_low} + {8'd0, block_seen};
    wire [8:0] error_low_sum = {1'b0, error_low} + {8'd0, tile_failed};

    assign tile_count  = {tile_low_sum[8] ? tile_high_plus : tile_high, tile_low_sum[7:0]};
    assign block_count = {block_low_sum[8] ? block_high_plus : block_high, block_low_sum[7:0]};
    assign error_count = {error_low_sum[8] ? error_high_plus : error_high, error_low_sum[7:0]};

    always @(posedge clock) begin
        if (reset) begin
            tile_ended <= 1'b0;
            tile_failed <= 1'b0;
            block_seen <= 1'b0;
            tile_low <= 8'd0;
            tile_high <= 24'd0;
            tile_high_plus <= 24'd1;
            block_low <= 8'd0;
            block_high <= 24'd0;
            block_high_plus <= 24'd1;
            error_low <= 8'd0;
            error_high <= 24'd0;
            error_high_plus <= 24'd1;
        end else begin
            tile_ended <= tile_done;
            tile_failed <= tile_done & tile_error;
            block_seen <= block_ended;
            tile_low <= tile_count[7:0];
            tile_high <= tile_count[31:8];
            tile_high_plus <= tile_count[31:8] + 24'd1;
            block_low <= block_count[7:0];
            block_high <= block_count[31:8];
            block_high_plus <= block_count[31:8] + 24'd1;
            error_low <= error_count[7:0];
            error_high <= error_count[31:8];
            error_high_plus <= error_count[31:8] + 24'd1;
        end
    end

    // =========================================================================
    // Unit clock enables
    // =========================================================================

    // Every gate is open while the core reset is asserted, so that the
    // synchronous reset reaches the registers behind it.
    assign tile_active = (state != S_IDLE);

    assign enable_queue  = reset | tile_active | (skid_count != 2'd0);
    assign enable_decode = reset | tile_active;
    assign enable_output = reset | tile_active | ~output_empty;

endmodule
