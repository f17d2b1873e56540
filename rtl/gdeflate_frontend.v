// =============================================================================
// gdeflate_frontend.v   GDeflate decompression front end, top level
// =============================================================================

module gdeflate_frontend #(
    parameter SLOTS = 8
) (
    input                    clk_core,
    input                    clk_cfg,
    input                    rst_core_n,
    input                    rst_cfg_n,

    input  [511:0]           s_axis_tdata,
    input                    s_axis_tvalid,
    input                    s_axis_tlast,
    output                   s_axis_tready,

    output [SLOTS-1:0]       m_sym_valid,
    output [5*SLOTS-1:0]     m_sym_lane,
    output [9*SLOTS-1:0]     m_sym_symbol,
    output [SLOTS-1:0]       m_sym_dist,
    output [13*SLOTS-1:0]    m_sym_extra,
    output [SLOTS-1:0]       m_sym_end,
    output [SLOTS-1:0]       m_sym_error,
    input                    m_sym_ready,

    input  [11:0]            s_axil_awaddr,
    input                    s_axil_awvalid,
    output                   s_axil_awready,
    input  [31:0]            s_axil_wdata,
    input  [3:0]             s_axil_wstrb,
    input                    s_axil_wvalid,
    output                   s_axil_wready,
    output [1:0]             s_axil_bresp,
    output                   s_axil_bvalid,
    input                    s_axil_bready,
    input  [11:0]            s_axil_araddr,
    input                    s_axil_arvalid,
    output                   s_axil_arready,
    output [31:0]            s_axil_rdata,
    output [1:0]             s_axil_rresp,
    output                   s_axil_rvalid,
    input                    s_axil_rready,
    output                   irq,
    output                   idle,

    input                    scan_en,
    input  [15:0]            scan_in,
    output [15:0]            scan_out
);

    localparam GROUPS = 32 / SLOTS;
    localparam DEPTH  = 6;

    // The lane loop needs at least four cycles per pass and full groups
    generate
        if (SLOTS != 4 && SLOTS != 8) begin : g_slots_check
            slots_must_be_4_or_8 u_slots_check ();
        end
    endgenerate

    // Scan chains are stitched after synthesis
    assign scan_out = 16'd0;

    // =========================================================================
    // Resets
    // =========================================================================

    wire core_reset;
    wire cfg_reset;
    wire core_reset_in_cfg;
    wire cfg_reset_in_core;

    reset_sync u_core_reset (
        .clock      (clk_core),
        .reset_n_in (rst_core_n),
        .reset      (core_reset)
    );

    reset_sync u_cfg_reset (
        .clock      (clk_cfg),
        .reset_n_in (rst_cfg_n),
        .reset      (cfg_reset)
    );

    reset_sync u_core_reset_to_cfg (
        .clock      (clk_cfg),
        .reset_n_in (~core_reset),
        .reset      (core_reset_in_cfg)
    );

    reset_sync u_cfg_reset_to_core (
        .clock      (clk_core),
        .reset_n_in (~cfg_reset),
        .reset      (cfg_reset_in_core)
    );

    // =========================================================================
    // Unit clocks
    // =========================================================================

    wire enable_queue;
    wire enable_decode;
    wire enable_output;
    wire clock_queue;
    wire clock_window;
    wire clock_header;
    wire clock_table;
    wire clock_output;

    clock_gate u_gate_queue (
        .clock       (clk_core),
        .enable      (enable_queue),
        .test_enable (scan_en),
        .gated_clock (clock_queue)
    );

    clock_gate u_gate_window (
        .clock       (clk_core),
        .enable      (enable_decode),
        .test_enable (scan_en),
        .gated_clock (clock_window)
    );

    clock_gate u_gate_header (
        .clock       (clk_core),
        .enable      (enable_decode),
        .test_enable (scan_en),
        .gated_clock (clock_header)
    );

    clock_gate u_gate_table (
        .clock       (clk_core),
        .enable      (enable_decode),
        .test_enable (scan_en),
        .gated_clock (clock_table)
    );

    clock_gate u_gate_output (
        .clock       (clk_core),
        .enable      (enable_output),
        .test_enable (scan_en),
        .gated_clock (clock_output)
    );

    // =========================================================================
    // Stream input and queue
    // =========================================================================

    wire [1:0]   skid_count;
    wire [511:0] skid_data;
    wire         skid_last;
    wire         skid_pop;
    wire [31:0]  beat_count;

    stream_input u_stream_input (
        .clock         (clk_core),
        .reset         (core_reset),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .skid_count    (skid_count),
        .skid_data     (skid_data),
        .skid_last     (skid_last),
        .skid_pop      (skid_pop),
        .beat_count    (beat_count)
    );

    wire [511:0] head_data;
    wire         head_valid;
    wire         head_last;
    wire [511:0] next_data;
    wire         next_valid;
    wire         next_last;
    wire         pop;
    wire [4:0]   pointer;
    wire         words_ready;

    input_queue u_input_queue (
        .clock       (clock_queue),
        .reset       (core_reset),
        .skid_count  (skid_count),
        .skid_data   (skid_data),
        .skid_last   (skid_last),
        .skid_pop    (skid_pop),
        .head_data   (head_data),
        .head_valid  (head_valid),
        .head_last   (head_last),
        .next_data   (next_data),
        .next_valid  (next_valid),
        .next_last   (next_last),
        .pop         (pop),
        .pointer     (pointer),
        .words_ready (words_ready)
    );

    // =========================================================================
    // Refill window
    // =========================================================================

    wire                tile_start;
    wire                discard;
    wire                discard_done;
    wire [SLOTS-1:0]    d2_request;
    wire [SLOTS-1:0]    d2_end_of_block;
    wire [SLOTS-1:0]    d2_error;
    wire [3*SLOTS-1:0]  d2_error_code;
    wire [SLOTS-1:0]    kill;
    wire                group_end_of_block;
    wire                group_error;
    wire [2:0]          group_error_code;
    wire [32*SLOTS-1:0] grant_word;
    wire [SLOTS-1:0]    grant_fake;
    wire                header_take;
    wire [31:0]         header_word;
    wire                header_present;
    wire                header_fake;

    refill_window #(
        .SLOTS (SLOTS)
    ) u_refill_window (
        .clock              (clock_window),
        .reset              (core_reset),
        .tile_start         (tile_start),
        .discard            (discard),
        .discard_done       (discard_done),
        .d2_request         (d2_request),
        .d2_end_of_block    (d2_end_of_block),
        .d2_error           (d2_error),
        .d2_error_code      (d2_error_code),
        .kill               (kill),
        .group_end_of_block (group_end_of_block),
        .group_error        (group_error),
        .group_error_code   (group_error_code),
        .grant_word         (grant_word),
        .grant_fake         (grant_fake),
        .header_take        (header_take),
        .header_word        (header_word),
        .header_present     (header_present),
        .header_fake        (header_fake),
        .head_data          (head_data),
        .head_valid         (head_valid),
        .head_last          (head_last),
        .next_data          (next_data),
        .next_valid         (next_valid),
        .next_last          (next_last),
        .pop                (pop),
        .pointer            (pointer)
    );

    // =========================================================================
    // Slots
    // =========================================================================

    wire                issue_valid;
    wire [GROUPS-1:0]   issue_group;
    wire [GROUPS-1:0]   stage_group;
    wire [1:0]          issue_kind;
    wire [SLOTS-1:0]    issue_active;
    wire                cancel;
    wire                copy_table;
    wire                copy_limit;
    wire [6:0]          copy_address;
    wire [63:0]         copy_data;
    wire [SLOTS-1:0]    symbol_valid;
    wire [5*SLOTS-1:0]  symbol_lane;
    wire [9*SLOTS-1:0]  symbol_value;
    wire [SLOTS-1:0]    symbol_distance;
    wire [13*SLOTS-1:0] symbol_extra;
    wire [63:0]         lane0_bits;
    wire [5:0]          lane0_count;
    wire [5:0]          lane0_real;
    wire                lane0_load;
    wire [63:0]         lane0_load_bits;
    wire [5:0]          lane0_load_count;
    wire [5:0]          lane0_load_real;

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            wire [63:0] slot_lane0_bits;
            wire [5:0]  slot_lane0_count;
            wire [5:0]  slot_lane0_real;
            wire        clock_slot;

            // Each slot has its own gate, which also keeps synthesis from
            // merging the slots' limit copies into one register.
            clock_gate u_gate_slot (
                .clock       (clk_core),
                .enable      (enable_decode),
                .test_enable (scan_en),
                .gated_clock (clock_slot)
            );

            lane_slot #(
                .SLOTS (SLOTS),
                .SLOT  (slot)
            ) u_lane_slot (
                .clock            (clock_slot),
                .reset            (core_reset),
                .issue_valid      (issue_valid),
                .issue_group      (issue_group),
                .stage_group      (stage_group),
                .issue_kind       (issue_kind),
                .issue_active     (issue_active[slot]),
                .cancel           (cancel),
                .d2_request       (d2_request[slot]),
                .d2_end_of_block  (d2_end_of_block[slot]),
                .d2_error         (d2_error[slot]),
                .d2_error_code    (d2_error_code[3*slot +: 3]),
                .kill             (kill[slot]),
                .grant_word       (grant_word[32*slot +: 32]),
                .grant_fake       (grant_fake[slot]),
                .symbol_valid     (symbol_valid[slot]),
                .symbol_lane      (symbol_lane[5*slot +: 5]),
                .symbol_value     (symbol_value[9*slot +: 9]),
                .symbol_distance  (symbol_distance[slot]),
                .symbol_extra     (symbol_extra[13*slot +: 13]),
                .copy_table       (copy_table),
                .copy_limit       (copy_limit),
                .copy_address     (copy_address),
                .copy_data        (copy_data),
                .lane0_bits       (slot_lane0_bits),
                .lane0_count      (slot_lane0_count),
                .lane0_real       (slot_lane0_real),
                .lane0_load       (slot == 0 ? lane0_load : 1'b0),
                .lane0_load_bits  (lane0_load_bits),
                .lane0_load_count (lane0_load_count),
                .lane0_load_real  (lane0_load_real)
            );

            if (slot == 0) begin : g_lane0
                assign lane0_bits  = slot_lane0_bits;
                assign lane0_count = slot_lane0_count;
                assign lane0_real  = slot_lane0_real;
            end
        end
    endgenerate

    // =========================================================================
    // Header decoder and table builder
    // =========================================================================

    wire         header_start;
    wire         header_done;
    wire         header_error;
    wire [2:0]   header_error_code;
    wire [1:0]   header_type;
    wire         header_final;
    wire [15:0]  stored_length;
    wire [8:0]   literal_total;
    wire [5:0]   distance_total;
    wire         end_code_present;
    wire [134:0] literal_counts;
    wire [134:0] distance_counts;
    wire         length_read;
    wire [5:0]   length_read_address;
    wire [20:0]  length_read_data;

    header_decoder u_header_decoder (
        .clock               (clock_header),
        .reset               (core_reset),
        .start               (header_start),
        .lane0_bits          (lane0_bits),
        .lane0_count         (lane0_count),
        .lane0_real          (lane0_real),
        .lane0_load          (lane0_load),
        .lane0_load_bits     (lane0_load_bits),
        .lane0_load_count    (lane0_load_count),
        .lane0_load_real     (lane0_load_real),
        .window_word         (header_word),
        .window_present      (header_present),
        .window_fake         (header_fake),
        .take                (header_take),
        .length_read         (length_read),
        .length_read_address (length_read_address),
        .length_read_data    (length_read_data),
        .done                (header_done),
        .error               (header_error),
        .error_code          (header_error_code),
        .block_type          (header_type),
        .final_block         (header_final),
        .stored_length       (stored_length),
        .literal_total       (literal_total),
        .distance_total      (distance_total),
        .end_code_present    (end_code_present),
        .literal_counts      (literal_counts),
        .distance_counts     (distance_counts)
    );

    wire       build_start;
    wire       build_done;
    wire       build_error;
    wire [2:0] build_error_code;
    wire       copy_start;
    wire       copy_done;

    table_builder u_table_builder (
        .clock               (clock_table),
        .reset               (core_reset),
        .build_start         (build_start),
        .build_done          (build_done),
        .build_error         (build_error),
        .build_error_code    (build_error_code),
        .copy_start          (copy_start),
        .copy_done           (copy_done),
        .literal_counts      (literal_counts),
        .distance_counts     (distance_counts),
        .literal_total       (literal_total),
        .distance_total      (distance_total),
        .end_code_present    (end_code_present),
        .length_read         (length_read),
        .length_read_address (length_read_address),
        .length_read_data    (length_read_data),
        .copy_table          (copy_table),
        .copy_limit          (copy_limit),
        .copy_address        (copy_address),
        .copy_data           (copy_data)
    );

    // =========================================================================
    // Symbol output
    // =========================================================================

    wire             marker_push;
    wire             marker_sent;
    wire             tile_error;
    wire [2:0]       tile_cause;
    wire [2:0]       queue_count;
    wire             output_empty;
    wire [31:0]      symbol_count;
    wire [31:0]      stall_count;

    reg [31*SLOTS-1:0] push_beat;


    always @* begin : push_slots
        integer s;

        for (s = 0; s < SLOTS; s = s + 1) begin
            push_beat[31*s +: 31] = {symbol_valid[s], 2'b00, symbol_distance[s], symbol_lane[5*s +: 5],
                                     symbol_value[9*s +: 9], symbol_extra[13*s +: 13]};
        end
        if (marker_push) begin
            push_beat = {31*SLOTS{1'b0}};
            push_beat[30:0] = {3'b110, 6'd0, 6'd0, tile_cause, 13'd0};
            push_beat[28] = tile_error;
        end
    end

    symbol_output #(
        .SLOTS (SLOTS),
        .DEPTH (DEPTH)
    ) u_symbol_output (
        .clock        (clock_output),
        .reset        (core_reset),
        .push         ((|symbol_valid) | marker_push),
        .push_beat    (push_beat),
        .queue_count  (queue_count),
        .empty        (output_empty),
        .m_sym_valid  (m_sym_valid),
        .m_sym_lane   (m_sym_lane),
        .m_sym_symbol (m_sym_symbol),
        .m_sym_dist   (m_sym_dist),
        .m_sym_extra  (m_sym_extra),
        .m_sym_end    (m_sym_end),
        .m_sym_error  (m_sym_error),
        .m_sym_ready  (m_sym_ready),
        .marker_sent  (marker_sent),
        .symbol_count (symbol_count),
        .stall_count  (stall_count)
    );

    // =========================================================================
    // Tile control
    // =========================================================================

    wire        start_toggle;
    wire        run_toggle;
    wire        done_toggle;
    wire [31:0] tile_count;
    wire [31:0] block_count;
    wire [31:0] error_count;
    wire        tile_active;

    tile_control #(
        .SLOTS (SLOTS),
        .DEPTH (DEPTH)
    ) u_tile_control (
        .clock              (clk_core),
        .reset              (core_reset),
        .cfg_reset          (cfg_reset_in_core),
        .start_toggle       (start_toggle),
        .run_toggle         (run_toggle),
        .done_toggle        (done_toggle),
        .tile_error         (tile_error),
        .tile_cause         (tile_cause),
        .issue_valid        (issue_valid),
        .issue_group        (issue_group),
        .stage_group        (stage_group),
        .issue_kind         (issue_kind),
        .issue_active       (issue_active),
        .cancel             (cancel),
        .group_end_of_block (group_end_of_block),
        .group_error        (group_error),
        .group_error_code   (group_error_code),
        .tile_start         (tile_start),
        .discard            (discard),
        .discard_done       (discard_done),
        .words_ready        (words_ready),
        .queue_count        (queue_count),
        .output_empty       (output_empty),
        .marker_push        (marker_push),
        .marker_sent        (marker_sent),
        .header_start       (header_start),
        .header_done        (header_done),
        .header_error       (header_error),
        .header_error_code  (header_error_code),
        .header_type        (header_type),
        .header_final       (header_final),
        .stored_length      (stored_length),
        .build_start        (build_start),
        .build_done         (build_done),
        .build_error        (build_error),
        .build_error_code   (build_error_code),
        .copy_start         (copy_start),
        .copy_done          (copy_done),
        .skid_count         (skid_count),
        .enable_queue       (enable_queue),
        .enable_decode      (enable_decode),
        .enable_output      (enable_output),
        .tile_active        (tile_active),
        .tile_count         (tile_count),
        .block_count        (block_count),
        .error_count        (error_count)
    );

    // =========================================================================
    // Configuration registers
    // =========================================================================

    config_regs #(
        .SLOTS (SLOTS)
    ) u_config_regs (
        .clock          (clk_cfg),
        .reset          (cfg_reset),
        .core_reset     (core_reset_in_cfg),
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
        .start_toggle   (start_toggle),
        .run_toggle     (run_toggle),
        .done_toggle    (done_toggle),
        .tile_error     (tile_error),
        .tile_cause     (tile_cause),
        .output_empty   (output_empty),
        .core_busy      (tile_active),
        .tile_count     (tile_count),
        .symbol_count   (symbol_count),
        .block_count    (block_count),
        .error_count    (error_count),
        .beat_count     (beat_count),
        .stall_count    (stall_count)
    );

endmodule
