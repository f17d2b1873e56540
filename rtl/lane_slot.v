// =============================================================================
// lane_slot.v   lane reservoirs and decode stages of one slot
// =============================================================================

module lane_slot #(
    parameter SLOTS = 8,
    parameter SLOT  = 0
) (
    input                     clock,
    input                     reset,

    input                     issue_valid,
    input  [32/SLOTS-1:0]     issue_group,
    input  [32/SLOTS-1:0]     stage_group,
    input  [1:0]              issue_kind,
    input                     issue_active,
    input                     cancel,

    output                    d2_request,
    output                    d2_end_of_block,
    output                    d2_error,
    output [2:0]              d2_error_code,
    input                     kill,

    input  [31:0]             grant_word,
    input                     grant_fake,

    output                    symbol_valid,
    output [4:0]              symbol_lane,
    output [8:0]              symbol_value,
    output                    symbol_distance,
    output [12:0]             symbol_extra,

    input                     copy_table,
    input                     copy_limit,
    input  [6:0]              copy_address,
    input  [63:0]             copy_data,

    output [63:0]             lane0_bits,
    output [5:0]              lane0_count,
    output [5:0]              lane0_real,
    input                     lane0_load,
    input  [63:0]             lane0_load_bits,
    input  [5:0]              lane0_load_count,
    input  [5:0]              lane0_load_real
);

    localparam GROUPS = 32 / SLOTS;

    localparam KIND_FILL   = 2'd0;
    localparam KIND_DECODE = 2'd1;
    localparam KIND_TAIL   = 2'd2;
    localparam KIND_STORED = 2'd3;


    // =========================================================================
    // Lane state
    // =========================================================================

    reg [63:0] reservoir  [0:GROUPS-1];
    reg [5:0]  bit_count  [0:GROUPS-1];
    reg [5:0]  real_count [0:GROUPS-1];
    reg        alphabet   [0:GROUPS-1];

    assign lane0_bits  = reservoir[0];
    assign lane0_count = bit_count[0];
    assign lane0_real  = real_count[0];

    // =========================================================================
    // D0: lane select, limit compare, table address
    // =========================================================================

    // Registered lane of the next issue, loaded after D3 below
    reg [14:0] select_low;
    reg [5:0]  select_count;
    reg [5:0]  select_real;
    reg        select_alphabet;

    // Code window, first stream bit as the most significant
    wire [14:0] window;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1) begin : g_window
            assign window[14 - bit_index] = select_low[bit_index];
        end
    endgenerate

    wire [15:1] below;
    wire [8:0]  candidate [1:15];

    genvar length;
    generate
        for (length = 1; length <= 15; length = length + 1) begin : g_length
            reg  [length:0] literal_limit;
            reg  [length:0] distance_limit;
            reg  [8:0]      literal_offset;
            reg  [8:0]      distance_offset;

            always @(posedge clock) begin
                if (copy_limit && copy_address[3:0] == length && !copy_address[4]) begin
                    literal_limit <= copy_data[length:0];
                    literal_offset <= copy_data[24:16];
                end
                if (copy_limit && copy_address[3:0] == length && copy_address[4]) begin
                    distance_limit <= copy_data[length:0];
                    distance_offset <= copy_data[24:16];
                end
            end

            wire [14:0]     code   = window >> (15 - length);
            wire [length:0] limit  = select_alphabet ? distance_limit : literal_limit;
            wire [8:0]      offset = select_alphabet ? distance_offset : literal_offset;

            assign below[length] = {1'b0, code} < {{(15 - length){1'b0}}, limit};
            assign candidate[length] = offset + code[8:0];
        end
    endgenerate

    // The limits rise with the length, so the first limit above the window
    // gives the code length as a one-hot word.
    wire [15:1] length_hit = below & ~{below[14:1], 1'b0};

    reg [8:0] table_index;
    reg [3:0] code_length;

    always @* begin : address_select
        integer g;

        table_index = 9'd0;
        code_length = 4'd0;
        for (g = 1; g <= 15; g = g + 1) begin
            table_index = table_index | ({9{length_hit[g]}} & candidate[g]);
            code_length = code_length | ({4{length_hit[g]}} & g[3:0]);
        end
    end

    wire d0_active = (issue_kind == KIND_FILL) |
                     (issue_kind == KIND_DECODE) |
                     ((issue_kind == KIND_TAIL) & select_alphabet) |
                     ((issue_kind == KIND_STORED) & issue_active);

    wire d0_table_read = issue_valid & ((issue_kind == KIND_DECODE) | ((issue_kind == KIND_TAIL) & select_alphabet));

    // Decode table
    wire [63:0] table_word;

    sram_128x64 u_table (
        .clock      (clock),
        .enable     (copy_table | d0_table_read),
        .write      (copy_table),
        .address    (copy_table ? copy_address : table_index[8:2]),
        .write_data (copy_data),
        .read_data  (table_word)
    );

    // =========================================================================
    // D1: table entry, consumed length, events
    // =========================================================================

    reg              d1_valid;
    reg [GROUPS-1:0] d1_group;
    reg [1:0]        d1_kind;
    reg              d1_active;
    reg [3:0]        d1_code_length;
    reg              d1_unassigned;
    reg [1:0]        d1_entry;
    reg              d1_alphabet;
    reg [7:0]        d1_byte;
    reg [5:0]        d1_count;
    reg [5:0]        d1_real;

    always @(posedge clock) begin
        if (reset) begin
            d1_valid <= 1'b0;
        end else begin
            d1_valid <= issue_valid & ~cancel;
        end
    end

    always @(posedge clock) begin
        d1_group <= issue_group;
        d1_kind <= issue_kind;
        d1_active <= d0_active;
        d1_code_length <= code_length;
        d1_unassigned <= ~below[15];
        d1_entry <= table_index[1:0];
        d1_alphabet <= select_alphabet;
        d1_byte <= select_low[7:0];
        d1_count <= select_count;
        d1_real <= select_real;
    end

    // Entry select
    reg [15:0] entry;

    always @* begin
        case (d1_entry)
            2'd0:    entry = table_word[15:0];
            2'd1:    entry = table_word[31:16];
            2'd2:    entry = table_word[47:32];
            default: entry = table_word[63:48];
        endcase
    end

    wire d1_coded  = (d1_kind == KIND_DECODE) | (d1_kind == KIND_TAIL);
    wire d1_stored = (d1_kind == KIND_STORED);
    wire d1_fill   = (d1_kind == KIND_FILL);

    wire [8:0] d1_symbol      = d1_stored ? {1'b0, d1_byte} : entry[8:0];
    wire [3:0] d1_extra_count = d1_coded ? entry[12:9] : 4'd0;

    // Consumed bits and refill request
    wire [4:0] d1_consumed  = d1_coded ? ({1'b0, d1_code_length} + {1'b0, d1_extra_count}) :
                              (d1_stored ? 5'd8 : 5'd0);
    wire [5:0] d1_remaining = d1_count - {1'b0, d1_consumed};
    wire [5:0] d1_real_left = d1_real - {1'b0, d1_consumed};
    wire       d1_request   = d1_fill | ~d1_remaining[5];

    // Events
    wire d1_truncated  = ~d1_fill & ({1'b0, d1_consumed} > d1_real);
    wire d1_bad_symbol = d1_coded & (d1_alphabet ? (d1_symbol >= 9'd30) : (d1_symbol >= 9'd286));
    wire d1_error      = (d1_coded & d1_unassigned) | d1_truncated | d1_bad_symbol;
    wire [2:0] d1_code = (d1_coded & d1_unassigned) ? 3'd3 : (d1_truncated ? 3'd6 : 3'd3);
    wire d1_eob        = (d1_kind == KIND_DECODE) & ~d1_alphabet & (d1_symbol == 9'd256);
    wire d1_length     = (d1_kind == KIND_DECODE) & ~d1_alphabet & d1_symbol[8] & (d1_symbol != 9'd256);

    reg              d2_live_consume;
    reg              d2_live_request;
    reg              d2_live_end;
    reg              d2_live_error;
    reg [GROUPS-1:0] d2_group;
    reg [1:0]        d2_kind;
    reg [4:0]        d2_consumed;
    reg [3:0]        d2_code_length;
    reg [3:0]        d2_extra_count;
    reg [8:0]        d2_symbol;
    reg              d2_alphabet;
    reg              d2_next_alphabet;
    reg [2:0]        d2_err_code;
    reg [5:0]        d2_remaining;
    reg [5:0]        d2_real_left;

    // Lane events of D2 come straight from registers, because they start
    // the grant and word pointer loop.
    wire d1_live = d1_valid & ~cancel & d1_active;

    always @(posedge clock) begin
        if (reset) begin
            d2_live_consume <= 1'b0;
            d2_live_request <= 1'b0;
            d2_live_end <= 1'b0;
            d2_live_error <= 1'b0;
        end else begin
            d2_live_consume <= d1_live & ~d1_error;
            d2_live_request <= d1_live & d1_request & ~d1_error;
            d2_live_end <= d1_live & d1_eob & ~d1_error;
            d2_live_error <= d1_live & d1_error;
        end
    end

    always @(posedge clock) begin
        d2_group <= d1_group;
        d2_kind <= d1_kind;
        d2_consumed <= d1_consumed;
        d2_code_length <= d1_coded ? d1_code_length : 4'd0;
        d2_extra_count <= d1_extra_count;
        d2_symbol <= d1_symbol;
        d2_alphabet <= d1_coded & d1_alphabet;
        d2_next_alphabet <= d1_length;
        d2_err_code <= d1_code;
        d2_remaining <= d1_fill ? 6'd0 : d1_remaining;
        d2_real_left <= d1_fill ? 6'd0 : d1_real_left;
    end

    // =========================================================================
    // D2: shift, extra bits, symbol, refill request
    // =========================================================================

    reg [63:0] d2_bits;

    always @* begin : d2_lane_select
        integer g;

        d2_bits = 64'd0;
        for (g = 0; g < GROUPS; g = g + 1) begin
            d2_bits = d2_bits | ({64{d2_group[g]}} & reservoir[g]);
        end
    end

    assign d2_request      = d2_live_request;
    assign d2_end_of_block = d2_live_end;
    assign d2_error        = d2_live_error;
    assign d2_error_code   = d2_err_code;

    wire consume = d2_live_consume & ~kill;
    wire take    = d2_live_request & ~kill;
    wire deliver = consume & (d2_kind != KIND_FILL);

    wire [63:0] shifted_bits = (d2_kind == KIND_FILL) ? 64'd0 : (d2_bits >> d2_consumed);
    wire [27:0] extra_field  = d2_bits[27:0] >> d2_code_length;
    wire [12:0] extra_mask   = ~(13'h1fff << d2_extra_count);

    reg [4:0] lane_number;

    always @* begin : lane_encode
        integer g;
        integer lane_code;

        lane_number = 5'd0;
        for (g = 0; g < GROUPS; g = g + 1) begin
            lane_code = g * SLOTS + SLOT;
            lane_number = lane_number | ({5{d2_group[g]}} & lane_code[4:0]);
        end
    end

    assign symbol_valid    = deliver;
    assign symbol_lane     = {5{deliver}} & lane_number;
    assign symbol_value    = {9{deliver}} & d2_symbol;
    assign symbol_distance = deliver & d2_alphabet;
    assign symbol_extra    = {13{deliver}} & extra_field[12:0] & extra_mask;

    // Alphabet state
    wire alphabet_write = consume & (d2_kind != KIND_STORED);

    always @(posedge clock) begin : alphabet_update
        integer g;

        for (g = 0; g < GROUPS; g = g + 1) begin
            if (reset) begin
                alphabet[g] <= 1'b0;
            end else if (alphabet_write && d2_group[g]) begin
                alphabet[g] <= d2_next_alphabet;
            end
        end
    end

    // =========================================================================
    // D3: shift the granted word in and write back
    // =========================================================================

    reg              d3_valid;
    reg [GROUPS-1:0] d3_group;
    reg              d3_take;
    reg [63:0]       d3_bits;
    reg [5:0]        d3_count;
    reg [5:0]        d3_real;

    always @(posedge clock) begin
        if (reset) begin
            d3_valid <= 1'b0;
        end else begin
            d3_valid <= consume;
        end
    end

    always @(posedge clock) begin
        d3_group <= d2_group;
        d3_take <= take;
        d3_bits <= shifted_bits;
        d3_count <= d2_remaining;
        d3_real <= d2_real_left;
    end

    wire [63:0] refilled_bits  = d3_bits | ({32'd0, grant_word} << d3_count[4:0]);
    wire [63:0] written_bits   = d3_take ? refilled_bits : d3_bits;
    wire [5:0]  written_count  = d3_count + {d3_take, 5'd0};
    wire [5:0]  written_real   = d3_real + {d3_take & ~grant_fake, 5'd0};

    always @(posedge clock) begin : reservoir_write
        integer g;

        for (g = 0; g < GROUPS; g = g + 1) begin
            if (d3_valid && d3_group[g]) begin
                reservoir[g] <= written_bits;
            end else if (lane0_load && g == 0) begin
                reservoir[g] <= lane0_load_bits;
            end
        end
    end

    always @(posedge clock) begin : count_write
        integer g;

        for (g = 0; g < GROUPS; g = g + 1) begin
            if (reset) begin
                bit_count[g] <= 6'd0;
                real_count[g] <= 6'd0;
            end else if (d3_valid && d3_group[g]) begin
                bit_count[g] <= written_count;
                real_count[g] <= written_real;
            end else if (lane0_load && g == 0) begin
                bit_count[g] <= lane0_load_count;
                real_count[g] <= lane0_load_real;
            end
        end
    end

    // =========================================================================
    // Lane of the next issue
    // =========================================================================

    // The lane that tile control issues next is selected a cycle ahead, from
    // the values that its state holds after this edge, so that D0 starts
    // from registers and not from the group mux.
    reg [14:0] stage_low;
    reg [5:0]  stage_count;
    reg [5:0]  stage_real;
    reg        stage_alphabet;

    always @* begin : lane_stage
        integer g;

        stage_low = 15'd0;
        stage_count = 6'd0;
        stage_real = 6'd0;
        stage_alphabet = 1'b0;
        for (g = 0; g < GROUPS; g = g + 1) begin
            stage_low = stage_low | ({15{stage_group[g]}} & reservoir[g][14:0]);
            stage_count = stage_count | ({6{stage_group[g]}} & bit_count[g]);
            stage_real = stage_real | ({6{stage_group[g]}} & real_count[g]);
            stage_alphabet = stage_alphabet | (stage_group[g] & alphabet[g]);
        end

        if (d3_valid && (d3_group & stage_group) != {GROUPS{1'b0}}) begin
            stage_low = written_bits[14:0];
            stage_count = written_count;
            stage_real = written_real;
        end else if (lane0_load && stage_group[0]) begin
            stage_low = lane0_load_bits[14:0];
            stage_count = lane0_load_count;
            stage_real = lane0_load_real;
        end

        if (alphabet_write && (d2_group & stage_group) != {GROUPS{1'b0}}) begin
            stage_alphabet = d2_next_alphabet;
        end
    end

    always @(posedge clock) begin
        select_low <= stage_low;
        select_count <= stage_count;
        select_real <= stage_real;
        select_alphabet <= stage_alphabet;
    end

endmodule
