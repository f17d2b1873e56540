// =============================================================================
// table_builder.v   code limits, sorted symbol table and table copy
// =============================================================================

module table_builder (
    input              clock,
    input              reset,

    input              build_start,
    output reg         build_done,
    output reg         build_error,
    output reg [2:0]   build_error_code,
    input              copy_start,
    output reg         copy_done,

    input  [134:0]     literal_counts,
    input  [134:0]     distance_counts,
    input  [8:0]       literal_total,
    input  [5:0]       distance_total,
    input              end_code_present,

    output             length_read,
    output [5:0]       length_read_address,
    input  [20:0]      length_read_data,

    output reg         copy_table,
    output reg         copy_limit,
    output reg [6:0]   copy_address,
    output reg [63:0]  copy_data
);

    localparam B_IDLE   = 3'd0;
    localparam B_LIMITS = 3'd1;
    localparam B_CHECK  = 3'd2;
    localparam B_PLACE  = 3'd3;
    localparam B_FLUSH  = 3'd4;
    localparam B_COPY   = 3'd5;
    localparam B_LOAD   = 3'd6;


    (* fsm_encoding = "none" *)
    reg [2:0]  state;

    // =========================================================================
    // Limits, offsets and run starts of both alphabets
    // =========================================================================

    reg [15:0] limit          [0:31];
    reg [8:0]  offset         [0:31];
    reg [8:0]  next_position  [0:31];

    reg        alphabet;
    reg [3:0]  length;
    reg [16:0] code_base;
    reg signed [17:0] code_room;
    reg [8:0]  run_position;
    reg        literal_over;
    reg        literal_short;
    reg        distance_over;
    reg        distance_short;

    // The count of each length is fetched a step ahead into a register, so
    // that the length select and the limit adder are not in series.
    reg  [8:0]   count;
    wire [3:0]   length_following   = (length == 4'd15) ? 4'd1 : length + 4'd1;
    wire         alphabet_following = alphabet | (length == 4'd15);
    wire [134:0] counts_following   = alphabet_following ? distance_counts : literal_counts;
    wire [8:0]   count_following    = counts_following[9*(length_following-4'd1) +: 9];

    wire [16:0]        limit_now  = code_base + {8'd0, count};
    wire signed [17:0] room_next  = (code_room <<< 1) - $signed({9'd0, count});
    wire signed [17:0] room_after = (code_room < 0) ? code_room : room_next;
    wire [8:0]         run_size   = (count + 9'd3) & 9'h1fc;

    // One code of length 1, or none at all
    wire literal_single  = (literal_counts[8:0] == 9'd1) & (literal_counts[134:9] == 126'd0);
    wire distance_single = (distance_counts[8:0] == 9'd1) & (distance_counts[134:9] == 126'd0);
    wire distance_empty  = (distance_counts == 135'd0);

    // =========================================================================
    // Placement of the sorted symbols
    // =========================================================================

    reg        phase;
    reg [5:0]  read_address;
    reg        read_pending;
    reg [19:0] staged_word;
    reg        staged_valid;
    reg [19:0] word;
    reg        word_valid;
    reg [8:0]  symbol_base;
    reg [4:0]  pending;
    reg [3:0]  flush_length;
    reg        flush_final;
    reg [47:0] accumulator [1:15];
    reg [8:0]  table_end;

    wire [8:0] total_lengths = literal_total + {3'd0, distance_total};
    reg  [8:0] word_base;
    reg  [4:0] literal_mask;
    reg        boundary_word;
    reg        last_word;
    wire [8:0] read_base     = {3'd0, read_address} * 9'd5;

    reg [4:0] eligible;

    always @* begin : eligible_select
        integer i;

        for (i = 0; i < 5; i = i + 1) begin
            eligible[i] = pending[i] & (phase ^ literal_mask[i]);
        end
    end

    wire [4:0] lowest     = eligible & (~eligible + 5'd1);
    wire [4:0] remaining  = eligible & ~lowest;
    wire       exhausted  = word_valid & (remaining == 5'd0);

    reg [2:0] entry_number;

    always @* begin : entry_encode
        integer i;

        entry_number = 3'd0;
        for (i = 0; i < 5; i = i + 1) begin
            if (lowest[i]) begin
                entry_number = i[2:0];
            end
        end
    end

    wire [3:0] entry_length  = word[4*entry_number +: 4];
    wire [8:0] entry_symbol  = symbol_base + {6'd0, entry_number};
    wire       placing       = (state == B_PLACE) & word_valid & (eligible != 5'd0);

    // Extra-bit count of a symbol
    wire [8:0] length_above = entry_symbol - 9'd261;

    reg [3:0] entry_extra;

    always @* begin
        if (phase) begin
            entry_extra = (entry_symbol < 9'd4 || entry_symbol > 9'd29) ? 4'd0 : entry_symbol[4:1] - 4'd1;
        end else if (entry_symbol >= 9'd265 && entry_symbol <= 9'd284) begin
            entry_extra = length_above[5:2];
        end else begin
            entry_extra = 4'd0;
        end
    end

    wire [15:0] entry_value = {3'd0, entry_extra, entry_symbol};

    // Word boundaries of the two lists
    wire word_done     = (state == B_PLACE) & exhausted;
    wire go_flush      = word_done & (phase ? last_word : boundary_word);
    wire next_word     = word_done & ~go_flush;
    wire load_word     = (state == B_PLACE) & staged_valid & (~word_valid | next_word);
    wire [8:0] loaded_base = word_valid ? word_base + 9'd5 : word_base;
    wire [8:0] loaded_symbol = word_valid ? symbol_base + 9'd5 : symbol_base;

    // Entry placed in the cycle after its selection. Only this stage reads
    // and advances the run positions, so entries of one length in
    // consecutive cycles need no bypass.
    reg        place_valid;
    reg [3:0]  place_length;
    reg [15:0] place_value;

    always @(posedge clock) begin
        if (reset) begin
            place_valid <= 1'b0;
        end else begin
            place_valid <= placing;
        end
    end

    always @(posedge clock) begin
        place_length <= entry_length;
        place_value <= entry_value;
    end

    wire [4:0] place_slot  = {phase, place_length};
    wire [8:0] entry_place = next_position[place_slot];

    // Build SRAM
    reg        build_write;
    reg [6:0]  build_address;
    reg [63:0] build_word;
    reg        copy_read;
    reg [6:0]  copy_read_address;

    wire [63:0] build_read_data;

    sram_128x64 u_build (
        .clock      (clock),
        .enable     (build_write | copy_read),
        .write      (build_write),
        .address    (build_write ? build_address : copy_read_address),
        .write_data (build_word),
        .read_data  (build_read_data)
    );

    // Flush step 0 writes nothing and lets the last placement finish
    wire [8:0]  flush_place = next_position[{phase, flush_length}];
    wire        flush_write = (state == B_FLUSH) & (flush_length != 4'd0) & (flush_place[1:0] != 2'd0);
    wire        place_write = place_valid & (entry_place[1:0] == 2'd3);

    always @(posedge clock) begin
        if (reset) begin
            build_write <= 1'b0;
        end else begin
            build_write <= place_write | flush_write;
        end
    end

    always @(posedge clock) begin
        if (flush_write) begin
            build_address <= flush_place[8:2];
            build_word <= {16'd0, accumulator[flush_length]};
        end else begin
            build_address <= entry_place[8:2];
            build_word <= {place_value, accumulator[place_length]};
        end
    end

    always @(posedge clock) begin
        if (place_valid) begin
            case (entry_place[1:0])
                2'd0:    accumulator[place_length][15:0] <= place_value;
                2'd1:    accumulator[place_length][31:16] <= place_value;
                2'd2:    accumulator[place_length][47:32] <= place_value;
                default: ;
            endcase
        end
    end

    // Code-length SRAM reads
    wire read_now = (state == B_PLACE) & ~read_pending & (~staged_valid | load_word) &
                    (read_base < total_lengths);

    assign length_read         = read_now;
    assign length_read_address = read_address;

    // =========================================================================
    // Copy into the slots
    // =========================================================================

    reg [6:0] copy_count;
    reg [5:0] limit_index;
    reg       copy_returned;
    reg [6:0] returned_address;

    // Limit index to {alphabet, length}
    wire [4:0] limit_slot = limit_index[4:0] + 5'd1 + {4'd0, limit_index[4:0] >= 5'd15};

    wire [6:0] table_words = table_end[8:2];

    // =========================================================================
    // Sequencer
    // =========================================================================

    always @(posedge clock) begin : sequencer
        integer i;

        if (reset) begin
            state <= B_IDLE;
            build_done <= 1'b0;
            build_error <= 1'b0;
            build_error_code <= 3'd0;
            copy_done <= 1'b0;
            copy_table <= 1'b0;
            copy_limit <= 1'b0;
            copy_read <= 1'b0;
            copy_returned <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            build_done <= 1'b0;
            copy_done <= 1'b0;
            copy_table <= 1'b0;
            copy_limit <= 1'b0;
            copy_read <= 1'b0;
            copy_returned <= 1'b0;

            if (place_valid) begin
                next_position[place_slot] <= entry_place + 9'd1;
            end

            case (state)
                B_IDLE: begin
                    if (build_start) begin
                        state <= B_LIMITS;
                        alphabet <= 1'b0;
                        length <= 4'd1;
                        code_base <= 17'd0;
                        code_room <= 18'sd1;
                        run_position <= 9'd0;
                        count <= literal_counts[8:0];
                        build_error <= 1'b0;
                        build_error_code <= 3'd0;
                    end else if (copy_start) begin
                        state <= B_COPY;
                        copy_count <= 7'd0;
                    end
                end

                B_LIMITS: begin
                    limit[{alphabet, length}] <= limit_now[15:0];
                    offset[{alphabet, length}] <= run_position - code_base[8:0];
                    next_position[{alphabet, length}] <= run_position;
                    run_position <= run_position + run_size;
                    count <= count_following;
                    if (length == 4'd15) begin
                        if (alphabet) begin
                            distance_over <= (room_after < 0);
                            distance_short <= (room_after > 0);
                            table_end <= run_position + run_size;
                            state <= B_CHECK;
                        end else begin
                            literal_over <= (room_after < 0);
                            literal_short <= (room_after > 0);
                        end
                        alphabet <= 1'b1;
                        length <= 4'd1;
                        code_base <= 17'd0;
                        code_room <= 18'sd1;
                    end else begin
                        length <= length + 4'd1;
                        code_base <= {limit_now[15:0], 1'b0};
                        code_room <= room_after;
                    end
                end

                B_CHECK: begin
                    if (literal_over || !end_code_present || (literal_short && !literal_single) ||
                        distance_over || (distance_short && !distance_single && !distance_empty)) begin
                        state <= B_IDLE;
                        build_done <= 1'b1;
                        build_error <= 1'b1;
                        if (literal_over) begin
                            build_error_code <= 3'd1;
                        end else if (!end_code_present) begin
                            build_error_code <= 3'd7;
                        end else if (literal_short && !literal_single) begin
                            build_error_code <= 3'd2;
                        end else if (distance_over) begin
                            build_error_code <= 3'd1;
                        end else begin
                            build_error_code <= 3'd2;
                        end
                    end else begin
                        state <= B_PLACE;
                        phase <= 1'b0;
                        read_address <= 6'd0;
                        word_valid <= 1'b0;
                        word_base <= 9'd0;
                        symbol_base <= 9'd0;
                    end
                end

                B_PLACE: begin
                    if (read_now) begin
                        read_address <= read_address + 6'd1;
                    end
                    if (load_word) begin
                        word <= staged_word;
                        word_valid <= 1'b1;
                        word_base <= loaded_base;
                        symbol_base <= loaded_symbol;
                        boundary_word <= ({1'b0, loaded_base} + 10'd5 >= {1'b0, literal_total});
                        last_word <= ({1'b0, loaded_base} + 10'd5 >= {1'b0, total_lengths});
                        for (i = 0; i < 5; i = i + 1) begin
                            pending[i] <= (staged_word[4*i +: 4] != 4'd0);
                            literal_mask[i] <= (loaded_base + i[8:0] < literal_total);
                        end
                    end else begin
                        if (next_word) begin
                            word_valid <= 1'b0;
                            word_base <= word_base + 9'd5;
                            symbol_base <= symbol_base + 9'd5;
                        end
                        if (placing) begin
                            pending <= pending & ~lowest;
                        end
                    end
                    if (go_flush) begin
                        state <= B_FLUSH;
                        flush_length <= 4'd0;
                        flush_final <= phase;
                    end
                end

                B_FLUSH: begin
                    flush_length <= flush_length + 4'd1;
                    if (flush_length == 4'd15) begin
                        if (flush_final) begin
                            state <= B_IDLE;
                            build_done <= 1'b1;
                        end else begin
                            state <= B_PLACE;
                            phase <= 1'b1;
                            symbol_base <= word_base - literal_total;
                        end
                    end
                end

                B_COPY: begin
                    copy_read <= (copy_count < table_words);
                    copy_read_address <= copy_count;
                    if (copy_count < table_words) begin
                        copy_count <= copy_count + 7'd1;
                    end
                    copy_returned <= copy_read;
                    returned_address <= copy_read_address;
                    copy_table <= copy_returned;
                    copy_address <= returned_address;
                    copy_data <= build_read_data;
                    if (copy_count >= table_words && !copy_read && !copy_returned && !copy_table) begin
                        state <= B_LOAD;
                        limit_index <= 6'd0;
                    end
                end

                B_LOAD: begin
                    copy_limit <= 1'b1;
                    copy_address <= {2'd0, limit_slot};
                    copy_data <= {39'd0, offset[limit_slot], limit[limit_slot]};
                    limit_index <= limit_index + 6'd1;
                    if (limit_index == 6'd29) begin
                        state <= B_IDLE;
                        copy_done <= 1'b1;
                    end
                end

                default: begin
                    state <= B_IDLE;
                end
            endcase
        end
    end

    // Staged code-length word
    always @(posedge clock) begin
        if (reset) begin
            read_pending <= 1'b0;
            staged_valid <= 1'b0;
        end else begin
            read_pending <= read_now;
            if (read_pending) begin
                staged_valid <= 1'b1;
            end else if (load_word || state == B_CHECK) begin
                staged_valid <= 1'b0;
            end
        end
    end

    always @(posedge clock) begin
        if (read_pending) begin
            staged_word <= length_read_data[19:0];
        end
    end

endmodule
