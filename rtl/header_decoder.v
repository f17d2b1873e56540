// =============================================================================
// header_decoder.v   block header and code-length decoder on lane 0
// =============================================================================

module header_decoder (
    input              clock,
    input              reset,
    input              start,

    input  [63:0]      lane0_bits,
    input  [5:0]       lane0_count,
    input  [5:0]       lane0_real,
    output             lane0_load,
    output [63:0]      lane0_load_bits,
    output [5:0]       lane0_load_count,
    output [5:0]       lane0_load_real,

    input  [31:0]      window_word,
    input              window_present,
    input              window_fake,
    output             take,

    input              length_read,
    input  [5:0]       length_read_address,
    output [20:0]      length_read_data,

    output reg         done,
    output reg         error,
    output reg [2:0]   error_code,
    output reg [1:0]   block_type,
    output reg         final_block,
    output reg [15:0]  stored_length,
    output reg [8:0]   literal_total,
    output reg [5:0]   distance_total,
    output             end_code_present,
    output [134:0]     literal_counts,
    output [134:0]     distance_counts
);

    localparam H_IDLE      = 4'd0;
    localparam H_LOAD      = 4'd1;
    localparam H_STEP      = 4'd2;
    localparam H_SHIFT     = 4'd3;
    localparam H_REFILL    = 4'd4;
    localparam H_CL_COUNT  = 4'd5;
    localparam H_CL_FIRST  = 4'd6;
    localparam H_CL_CODES  = 4'd7;
    localparam H_FIXED     = 4'd8;
    localparam H_EMIT_WAIT = 4'd9;
    localparam H_FINISH    = 4'd10;

    localparam F_HEADER    = 3'd0;
    localparam F_STORED    = 3'd1;
    localparam F_COUNTS    = 3'd2;
    localparam F_LENGTHS   = 3'd3;
    localparam F_SYMBOL    = 3'd4;


    (* fsm_encoding = "none" *)
    reg [3:0]  state;
    reg [3:0]  after_shift;
    (* fsm_encoding = "none" *)
    reg [2:0]  field;

    reg [63:0] buffer;
    reg [5:0]  buffer_count;
    reg [5:0]  buffer_real;
    reg [5:0]  step_bits;
    reg        need_word;

    // Code-length code
    reg [2:0]  cl_length [0:18];
    reg [6:0]  cl_code   [0:18];
    reg [4:0]  cl_count  [1:7];
    reg [7:0]  cl_next   [1:7];
    reg [4:0]  cl_index;
    reg [4:0]  cl_left;
    reg [3:0]  cl_step;
    reg [7:0]  code_base;
    reg signed [8:0] code_room;

    // Run emission
    reg [7:0]  emit_left;
    reg [3:0]  emit_value;
    reg [8:0]  emit_index;
    reg [2:0]  emit_position;
    reg [19:0] emit_word;
    reg [5:0]  emit_address;
    reg [8:0]  sequence_left;
    reg        step_fault;
    reg [2:0]  step_fault_code;
    (* fsm_encoding = "none" *)
    reg [3:0]  previous_length;
    reg        previous_valid;
    reg        eob_present;
    reg [2:0]  fixed_run;

    reg [8:0]  literal_count  [1:15];
    reg [8:0]  distance_count [1:15];

    // Code-length SRAM write register
    reg        length_write;
    reg [5:0]  length_address;
    reg [19:0] length_word;

    // Transmission order of the code-length code lengths
    function [4:0] cl_order;
        input [4:0] position;
        begin
            case (position)
                5'd0:    cl_order = 5'd16;
                5'd1:    cl_order = 5'd17;
                5'd2:    cl_order = 5'd18;
                5'd3:    cl_order = 5'd0;
                5'd4:    cl_order = 5'd8;
                5'd5:    cl_order = 5'd7;
                5'd6:    cl_order = 5'd9;
                5'd7:    cl_order = 5'd6;
                5'd8:    cl_order = 5'd10;
                5'd9:    cl_order = 5'd5;
                5'd10:   cl_order = 5'd11;
                5'd11:   cl_order = 5'd4;
                5'd12:   cl_order = 5'd12;
                5'd13:   cl_order = 5'd3;
                5'd14:   cl_order = 5'd13;
                5'd15:   cl_order = 5'd2;
                5'd16:   cl_order = 5'd14;
                5'd17:   cl_order = 5'd1;
                default: cl_order = 5'd15;
            endcase
        end
    endfunction

    genvar length;
    generate
        for (length = 1; length <= 15; length = length + 1) begin : g_counts
            assign literal_counts[9*(length-1) +: 9]  = literal_count[length];
            assign distance_counts[9*(length-1) +: 9] = distance_count[length];
        end
    endgenerate

    // =========================================================================
    // Code-length symbol decode
    // =========================================================================

    wire [6:0] code_window = {buffer[0], buffer[1], buffer[2], buffer[3], buffer[4], buffer[5], buffer[6]};

    reg [18:0] cl_hit;
    reg [4:0]  cl_symbol;
    reg [2:0]  cl_bits;
    reg [6:0]  cl_mask;

    always @* begin : cl_match
        integer i;

        cl_symbol = 5'd0;
        cl_bits = 3'd0;
        for (i = 0; i < 19; i = i + 1) begin
            cl_mask = ~(7'h7f >> cl_length[i]);
            cl_hit[i] = (cl_length[i] != 3'd0) && (((code_window ^ cl_code[i]) & cl_mask) == 7'd0);
            if (cl_hit[i]) begin
                cl_symbol = cl_symbol | i[4:0];
                cl_bits = cl_bits | cl_length[i];
            end
        end
    end

    // Checks of every candidate symbol, made in parallel with the match and
    // then selected by it. The code-length code is complete when it is used,
    // so exactly one symbol matches.
    wire [13:0] extra_16 = buffer[13:0] >> cl_length[16];
    wire [13:0] extra_17 = buffer[13:0] >> cl_length[17];
    wire [13:0] extra_18 = buffer[13:0] >> cl_length[18];
    wire [7:0]  count_16 = 8'd3 + {6'd0, extra_16[1:0]};
    wire [7:0]  count_17 = 8'd3 + {5'd0, extra_17[2:0]};
    wire [7:0]  count_18 = 8'd11 + {1'b0, extra_18[6:0]};
    wire        plain_hit  = |cl_hit[15:0];

    reg [18:0] too_short;

    always @* begin : cl_truncation
        integer i;

        for (i = 0; i < 16; i = i + 1) begin
            too_short[i] = {3'd0, cl_length[i]} > buffer_real;
        end
        too_short[16] = ({3'd0, cl_length[16]} + 6'd2) > buffer_real;
        too_short[17] = ({3'd0, cl_length[17]} + 6'd3) > buffer_real;
        too_short[18] = ({3'd0, cl_length[18]} + 6'd7) > buffer_real;
    end

    wire symbol_short = |(cl_hit & too_short);
    wire symbol_over  = (plain_hit & (sequence_left == 9'd0)) |
                        (cl_hit[16] & ({1'b0, count_16} > sequence_left)) |
                        (cl_hit[17] & ({1'b0, count_17} > sequence_left)) |
                        (cl_hit[18] & ({1'b0, count_18} > sequence_left));
    wire symbol_last  = (plain_hit & (sequence_left == 9'd1)) |
                        (cl_hit[16] & ({1'b0, count_16} == sequence_left)) |
                        (cl_hit[17] & ({1'b0, count_17} == sequence_left)) |
                        (cl_hit[18] & ({1'b0, count_18} == sequence_left));

    reg [2:0] repeat_bits;
    reg [7:0] repeat_count;
    reg [3:0] repeat_value;

    always @* begin
        if (cl_hit[16]) begin
            repeat_bits = 3'd2;
            repeat_count = count_16;
            repeat_value = previous_length;
        end else if (cl_hit[17]) begin
            repeat_bits = 3'd3;
            repeat_count = count_17;
            repeat_value = 4'd0;
        end else if (cl_hit[18]) begin
            repeat_bits = 3'd7;
            repeat_count = count_18;
            repeat_value = 4'd0;
        end else begin
            repeat_bits = 3'd0;
            repeat_count = 8'd1;
            repeat_value = cl_symbol[3:0];
        end
    end


    // =========================================================================
    // Step: bits of the present field
    // =========================================================================

    wire [4:0] lengths_now = (cl_left > 5'd10) ? 5'd10 : cl_left;

    reg [5:0] field_bits;

    always @* begin
        case (field)
            F_HEADER:  field_bits = 6'd3;
            F_STORED:  field_bits = 6'd32;
            F_COUNTS:  field_bits = 6'd14;
            F_LENGTHS: field_bits = {1'b0, lengths_now} + {lengths_now, 1'b0};
            default:   field_bits = {3'd0, cl_bits} + {3'd0, repeat_bits};
        endcase
    end

    wire emitter_idle = (emit_left == 8'd0);
    wire step_ready   = (field != F_SYMBOL) | emitter_idle;
    wire truncated    = (field == F_SYMBOL) ? symbol_short : (field_bits > buffer_real);

    wire [5:0] count_after_step = buffer_count - step_bits;

    // Faults of the present field, acted on in the shift cycle
    reg       fault_now;
    reg [2:0] fault_code_now;
    reg [3:0] after_now;

    // HLIT and HDIST are checked as soon as each is read, ahead of a
    // truncation in the fields after them.
    wire literal_count_bad  = (buffer[4:0] > 5'd29) & (buffer_real >= 6'd5);
    wire distance_count_bad = (buffer[9:5] > 5'd29) & (buffer_real >= 6'd10);
    wire counts_bad         = (field == F_COUNTS) & (literal_count_bad | distance_count_bad);

    always @* begin
        fault_now = truncated | counts_bad;
        fault_code_now = counts_bad ? 3'd7 : 3'd6;
        after_now = H_STEP;
        if (!truncated) begin
            case (field)
                F_HEADER: begin
                    if (buffer[2:1] == 2'd3) begin
                        fault_now = 1'b1;
                        fault_code_now = 3'd4;
                    end else if (buffer[2:1] == 2'd1) begin
                        after_now = H_FIXED;
                    end
                end
                F_STORED: begin
                    if (buffer[31:16] != ~buffer[15:0]) begin
                        fault_now = 1'b1;
                        fault_code_now = 3'd5;
                    end else begin
                        after_now = H_FINISH;
                    end
                end
                F_COUNTS: begin
                end
                F_LENGTHS: begin
                    if (cl_left == lengths_now) begin
                        after_now = H_CL_COUNT;
                    end
                end
                default: begin
                    if ((cl_hit[16] && !previous_valid) || symbol_over) begin
                        fault_now = 1'b1;
                        fault_code_now = 3'd7;
                    end else if (symbol_last) begin
                        after_now = H_EMIT_WAIT;
                    end
                end
            endcase
        end
    end

    // =========================================================================
    // Refill of lane 0
    // =========================================================================

    wire refill_state = (state == H_SHIFT) | (state == H_REFILL);

    assign take = refill_state & need_word & window_present;

    wire [63:0] shifted_buffer = buffer >> step_bits;
    wire [5:0]  shifted_count  = (state == H_SHIFT) ? count_after_step : buffer_count;
    wire [63:0] base_buffer    = (state == H_SHIFT) ? shifted_buffer : buffer;
    wire [63:0] filled_buffer  = base_buffer | ({32'd0, window_word} << shifted_count[4:0]);

    // =========================================================================
    // Sequencer
    // =========================================================================

    always @(posedge clock) begin
        if (reset) begin
            state <= H_IDLE;
            done <= 1'b0;
            error <= 1'b0;
            error_code <= 3'd0;
        end else begin
            done <= 1'b0;
            case (state)
                H_IDLE: begin
                    if (start) begin
                        state <= H_LOAD;
                        error <= 1'b0;
                        error_code <= 3'd0;
                    end
                end

                H_LOAD: begin
                    state <= H_STEP;
                end

                H_STEP: begin
                    if (step_ready) begin
                        state <= H_SHIFT;
                        step_fault <= fault_now;
                        step_fault_code <= fault_code_now;
                        after_shift <= after_now;
                    end
                end

                H_SHIFT: begin
                    if (step_fault) begin
                        state <= H_FINISH;
                        error <= 1'b1;
                        error_code <= step_fault_code;
                    end else if (need_word && !window_present) begin
                        state <= H_REFILL;
                    end else begin
                        state <= after_shift;
                    end
                end

                H_REFILL: begin
                    if (window_present) begin
                        state <= after_shift;
                    end
                end

                H_CL_COUNT: begin
                    state <= H_CL_FIRST;
                end

                H_CL_FIRST: begin
                    if (cl_step == 4'd8) begin
                        if (code_room < 0) begin
                            state <= H_FINISH;
                            error <= 1'b1;
                            error_code <= 3'd1;
                        end else if (code_room != 0) begin
                            state <= H_FINISH;
                            error <= 1'b1;
                            error_code <= 3'd2;
                        end else begin
                            state <= H_CL_CODES;
                        end
                    end
                end

                H_CL_CODES: begin
                    if (cl_index == 5'd18) begin
                        state <= H_STEP;
                    end
                end

                H_FIXED: begin
                    if (emitter_idle && fixed_run == 3'd5) begin
                        state <= H_EMIT_WAIT;
                    end
                end

                H_EMIT_WAIT: begin
                    if (emitter_idle) begin
                        state <= H_FINISH;
                    end
                end

                H_FINISH: begin
                    state <= H_IDLE;
                    done <= 1'b1;
                end

                default: begin
                    state <= H_IDLE;
                end
            endcase
        end
    end

    // =========================================================================
    // Lane 0 buffer
    // =========================================================================

    always @(posedge clock) begin
        if (state == H_LOAD) begin
            buffer <= lane0_bits;
            buffer_count <= lane0_count;
            buffer_real <= lane0_real;
        end else if (state == H_STEP) begin
            step_bits <= field_bits;
            need_word <= (buffer_count - field_bits) < 6'd32;
        end else if (state == H_SHIFT) begin
            buffer <= take ? filled_buffer : shifted_buffer;
            buffer_count <= take ? count_after_step + 6'd32 : count_after_step;
            buffer_real <= buffer_real - step_bits + {take & ~window_fake, 5'd0};
        end else if (state == H_REFILL && take) begin
            buffer <= filled_buffer;
            buffer_count <= buffer_count + 6'd32;
            buffer_real <= buffer_real + {~window_fake, 5'd0};
        end
    end

    assign end_code_present = eob_present;

    assign lane0_load       = (state == H_FINISH);
    assign lane0_load_bits  = buffer;
    assign lane0_load_count = buffer_count;
    assign lane0_load_real  = buffer_real;

    // =========================================================================
    // Fields
    // =========================================================================

    wire step_taken = (state == H_STEP) & step_ready;

    always @(posedge clock) begin
        if (state == H_IDLE && start) begin
            field <= F_HEADER;
        end else if (step_taken) begin
            case (field)
                F_HEADER: begin
                    final_block <= buffer[0];
                    block_type <= buffer[2:1];
                    field <= (buffer[2:1] == 2'd0) ? F_STORED : F_COUNTS;
                    literal_total <= 9'd288;
                    distance_total <= 6'd32;
                end
                F_STORED: begin
                    stored_length <= buffer[15:0];
                end
                F_COUNTS: begin
                    literal_total <= 9'd257 + {4'd0, buffer[4:0]};
                    distance_total <= 6'd1 + {1'b0, buffer[9:5]};
                    sequence_left <= 9'd258 + {4'd0, buffer[4:0]} + {4'd0, buffer[9:5]};
                    field <= F_LENGTHS;
                end
                F_LENGTHS: begin
                    if (cl_left == lengths_now) begin
                        field <= F_SYMBOL;
                    end
                end
                default: begin
                    sequence_left <= sequence_left - {1'b0, repeat_count};
                end
            endcase
        end
    end

    // Code-length code lengths, counts, first codes and codes
    always @(posedge clock) begin : cl_table
        integer i;
        integer j;

        if (step_taken && field == F_COUNTS) begin
            for (i = 0; i < 19; i = i + 1) begin
                cl_length[i] <= 3'd0;
            end
            cl_index <= 5'd0;
            cl_left <= 5'd4 + {1'b0, buffer[13:10]};
        end else if (step_taken && field == F_LENGTHS) begin
            for (j = 0; j < 19; j = j + 1) begin
                if ({1'b0, j[4:0]} >= {1'b0, cl_index} && {1'b0, j[4:0]} < {1'b0, cl_index} + {1'b0, lengths_now}) begin
                    cl_length[cl_order(j[4:0])] <= buffer[3*(j[4:0] - cl_index) +: 3];
                end
            end
            cl_index <= (cl_left == lengths_now) ? 5'd0 : cl_index + lengths_now;
            cl_left <= cl_left - lengths_now;
        end else if (state == H_CL_COUNT) begin
            for (i = 1; i <= 7; i = i + 1) begin
                cl_count[i] <= cl_count_of(i[2:0]);
            end
            cl_step <= 4'd1;
            code_base <= 8'd0;
            code_room <= 9'sd1;
        end else if (state == H_CL_FIRST) begin
            if (cl_step != 4'd8) begin
                cl_step <= cl_step + 4'd1;
                cl_next[cl_step[2:0]] <= code_base;
                code_base <= (code_base + {3'd0, cl_count[cl_step[2:0]]}) << 1;
                if (code_room >= 0) begin
                    code_room <= (code_room <<< 1) - $signed({4'd0, cl_count[cl_step[2:0]]});
                end
            end
            cl_index <= 5'd0;
        end else if (state == H_CL_CODES) begin
            if (cl_length[cl_index] != 3'd0) begin
                cl_code[cl_index] <= cl_next[cl_length[cl_index]][6:0] << (3'd7 - cl_length[cl_index]);
                cl_next[cl_length[cl_index]] <= cl_next[cl_length[cl_index]] + 8'd1;
            end
            cl_index <= cl_index + 5'd1;
        end
    end

    function [4:0] cl_count_of;
        input [2:0] value;
        integer k;
        begin
            cl_count_of = 5'd0;
            for (k = 0; k < 19; k = k + 1) begin
                cl_count_of = cl_count_of + {4'd0, cl_length[k] == value};
            end
        end
    endfunction

    // =========================================================================
    // Run emission into the code-length SRAM
    // =========================================================================

    wire [2:0] room_in_word  = 3'd5 - emit_position;
    wire       in_literals   = emit_index < literal_total;
    wire [8:0] to_boundary   = literal_total - emit_index;

    reg [2:0] emit_now;

    always @* begin
        emit_now = room_in_word;
        if ({5'd0, emit_now} > emit_left) begin
            emit_now = emit_left[2:0];
        end
        if (in_literals && {6'd0, emit_now} > to_boundary) begin
            emit_now = to_boundary[2:0];
        end
    end

    wire [3:0] position_after = {1'b0, emit_position} + {1'b0, emit_now};
    wire       word_full      = (position_after == 4'd5);

    reg [19:0] word_after;

    always @* begin : word_merge
        integer i;

        word_after = emit_word;
        for (i = 0; i < 5; i = i + 1) begin
            if (i >= emit_position && i < position_after) begin
                word_after[4*i +: 4] = emit_value;
            end
        end
    end

    wire emitting  = ~emitter_idle;
    wire flush_now = (state == H_EMIT_WAIT) & emitter_idle & (emit_position != 3'd0);

    // Fixed code lengths
    reg [3:0] fixed_value;
    reg [7:0] fixed_count;

    always @* begin
        case (fixed_run)
            3'd0:    begin fixed_value = 4'd8; fixed_count = 8'd144; end
            3'd1:    begin fixed_value = 4'd9; fixed_count = 8'd112; end
            3'd2:    begin fixed_value = 4'd7; fixed_count = 8'd24;  end
            3'd3:    begin fixed_value = 4'd8; fixed_count = 8'd8;   end
            default: begin fixed_value = 4'd5; fixed_count = 8'd32;  end
        endcase
    end

    wire load_symbol = step_taken & (field == F_SYMBOL);
    wire load_fixed  = (state == H_FIXED) & emitter_idle & (fixed_run != 3'd5);

    always @(posedge clock) begin
        if (state == H_IDLE && start) begin
            emit_left <= 8'd0;
            emit_index <= 9'd0;
            emit_position <= 3'd0;
            emit_word <= 20'd0;
            emit_address <= 6'd0;
            previous_valid <= 1'b0;
            eob_present <= 1'b0;
            fixed_run <= 3'd0;
        end else begin
            if (load_symbol) begin
                emit_left <= repeat_count;
                emit_value <= repeat_value;
                previous_length <= repeat_value;
                previous_valid <= 1'b1;
            end else if (load_fixed) begin
                emit_left <= fixed_count;
                emit_value <= fixed_value;
                fixed_run <= fixed_run + 3'd1;
            end else if (emitting) begin
                emit_left <= emit_left - {5'd0, emit_now};
            end

            if (emitting) begin
                emit_index <= emit_index + {6'd0, emit_now};
                emit_position <= word_full ? 3'd0 : position_after[2:0];
                emit_word <= word_full ? 20'd0 : word_after;
                if (word_full) begin
                    emit_address <= emit_address + 6'd1;
                end
                if (emit_value != 4'd0 && emit_index <= 9'd256 && emit_index + {6'd0, emit_now} > 9'd256) begin
                    eob_present <= 1'b1;
                end
            end
        end
    end

    // Counts per length
    always @(posedge clock) begin : length_counts
        integer i;

        for (i = 1; i <= 15; i = i + 1) begin
            if (state == H_IDLE && start) begin
                literal_count[i] <= 9'd0;
                distance_count[i] <= 9'd0;
            end else if (emitting && emit_value == i[3:0]) begin
                if (in_literals) begin
                    literal_count[i] <= literal_count[i] + {6'd0, emit_now};
                end else begin
                    distance_count[i] <= distance_count[i] + {6'd0, emit_now};
                end
            end
        end
    end

    // SRAM write register
    always @(posedge clock) begin
        if (reset) begin
            length_write <= 1'b0;
        end else begin
            length_write <= (emitting & word_full) | flush_now;
        end
    end

    always @(posedge clock) begin
        length_address <= emit_address;
        length_word <= emitting ? word_after : emit_word;
    end

    sram_64x21 u_lengths (
        .clock      (clock),
        .enable     (length_write | length_read),
        .write      (length_write),
        .address    (length_write ? length_address : length_read_address),
        .write_data ({1'b0, length_word}),
        .read_data  (length_read_data)
    );

endmodule
