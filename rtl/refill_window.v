// =============================================================================
// refill_window.v   word pointer, refill grants and aligned window
// =============================================================================

module refill_window #(
    parameter SLOTS = 8
) (
    input                     clock,
    input                     reset,

    input                     tile_start,
    input                     discard,
    output                    discard_done,

    input  [SLOTS-1:0]        d2_request,
    input  [SLOTS-1:0]        d2_end_of_block,
    input  [SLOTS-1:0]        d2_error,
    input  [3*SLOTS-1:0]      d2_error_code,
    output [SLOTS-1:0]        kill,
    output                    group_end_of_block,
    output                    group_error,
    output [2:0]              group_error_code,

    output reg [32*SLOTS-1:0] grant_word,
    output reg [SLOTS-1:0]    grant_fake,

    input                     header_take,
    output [31:0]             header_word,
    output                    header_present,
    output                    header_fake,

    input  [511:0]            head_data,
    input                     head_valid,
    input                     head_last,
    input  [511:0]            next_data,
    input                     next_valid,
    input                     next_last,
    output                    pop,
    output [4:0]              pointer
);


    reg [4:0] word_pointer;
    reg       pop_pending;
    reg       past_end;

    assign pointer = word_pointer;

    // =========================================================================
    // Events and grants of the group in D2
    // =========================================================================

    wire [SLOTS-1:0] group_event = d2_end_of_block | d2_error;

    reg [SLOTS-1:0] earlier_event;

    always @* begin : event_prefix
        integer s;

        earlier_event[0] = 1'b0;
        for (s = 1; s < SLOTS; s = s + 1) begin
            earlier_event[s] = earlier_event[s-1] | group_event[s-1];
        end
    end

    assign kill = earlier_event;

    wire [SLOTS-1:0] first_event = group_event & ~earlier_event;
    wire [SLOTS-1:0] take        = d2_request & ~earlier_event;

    reg [2:0] first_code;

    always @* begin : first_code_select
        integer s;

        first_code = 3'd0;
        for (s = 0; s < SLOTS; s = s + 1) begin
            first_code = first_code | ({3{first_event[s] & d2_error[s]}} & d2_error_code[3*s +: 3]);
        end
    end

    assign group_end_of_block = |(first_event & d2_end_of_block);
    assign group_error        = |(first_event & d2_error);
    assign group_error_code   = first_code;

    // Word position of each slot's grant
    // A slot behind a lane event takes no word, so its position counts the
    // requests before it and leaves the events out of the window select.
    reg [3:0] position [0:SLOTS-1];
    reg [3:0] requested;
    reg [3:0] granted;

    always @* begin : grant_positions
        integer s;

        requested = 4'd0;
        granted = 4'd0;
        for (s = 0; s < SLOTS; s = s + 1) begin
            position[s] = requested;
            requested = requested + {3'd0, d2_request[s]};
            granted = granted + {3'd0, take[s]};
        end
    end

    // =========================================================================
    // Window aligned to the pointer
    // =========================================================================

    wire [1023:0] both_beats = {next_data, head_data};

    reg [23:0] pointer_hot;

    always @* begin : pointer_decode
        integer p;

        for (p = 0; p < 24; p = p + 1) begin
            pointer_hot[p] = (word_pointer == p[4:0]);
        end
    end

    reg [31:0]      aligned_word    [0:SLOTS-1];
    reg [SLOTS-1:0] aligned_fake;
    reg [SLOTS-1:0] aligned_present;
    reg [4:0]       word_index;

    always @* begin : window_align
        integer s;
        integer p;

        for (s = 0; s < SLOTS; s = s + 1) begin
            aligned_word[s] = 32'd0;
            for (p = 0; p < 24; p = p + 1) begin
                aligned_word[s] = aligned_word[s] | ({32{pointer_hot[p]}} & both_beats[32*(p+s) +: 32]);
            end
            word_index = word_pointer + s[4:0];
            aligned_fake[s] = past_end | (word_index[4] & head_last);
            aligned_present[s] = past_end | (head_valid & (~word_index[4] | head_last | next_valid));
            if (aligned_fake[s]) begin
                aligned_word[s] = 32'd0;
            end
        end
    end

    assign header_word    = aligned_word[0];
    assign header_present = aligned_present[0];
    assign header_fake    = aligned_fake[0];

    // Grant select
    reg [31:0] grant_select [0:SLOTS-1];
    reg [SLOTS-1:0] grant_select_fake;
    reg [SLOTS-1:0] grant_missing;

    always @* begin : grant_select_mux
        integer s;
        integer p;

        for (s = 0; s < SLOTS; s = s + 1) begin
            grant_select[s] = 32'd0;
            grant_select_fake[s] = 1'b0;
            grant_missing[s] = 1'b0;
            for (p = 0; p < SLOTS; p = p + 1) begin
                if (position[s] == p[3:0]) begin
                    grant_select[s] = aligned_word[p];
                    grant_select_fake[s] = aligned_fake[p];
                    grant_missing[s] = take[s] & ~aligned_present[p];
                end
            end
        end
    end

    // Every granted word is in the head or next beat
    always @(posedge clock) begin
        if (!reset) begin
            assert (grant_missing == {SLOTS{1'b0}});
        end
    end

    always @(posedge clock) begin : grant_register
        integer s;

        for (s = 0; s < SLOTS; s = s + 1) begin
            grant_word[32*s +: 32] <= grant_select[s];
            grant_fake[s] <= grant_select_fake[s];
        end
    end

    // =========================================================================
    // Pointer and beat pops
    // =========================================================================

    // A crossing into the next beat is registered and the beat is popped in
    // the following cycle, so that the head and next registers load on a
    // registered enable. Meanwhile the pointer runs on into the next beat.
    wire [5:0] advanced   = {1'b0, word_pointer} + {2'd0, granted} + {5'd0, header_take};
    wire [5:0] relative   = advanced - {1'b0, pop_pending, 4'd0};
    wire       after_last = pop_pending ? next_last : head_last;
    wire       crossing   = relative[4] & ~past_end;

    assign pop          = pop_pending | (discard & head_valid);
    assign discard_done = discard & head_valid & head_last;

    always @(posedge clock) begin
        if (reset || tile_start) begin
            word_pointer <= 5'd0;
            pop_pending <= 1'b0;
            past_end <= 1'b0;
        end else begin
            word_pointer <= relative[4:0];
            pop_pending <= crossing & ~after_last;
            if (crossing && after_last) begin
                past_end <= 1'b1;
            end
        end
    end

endmodule
