// =============================================================================
// input_queue.v   64-beat stream queue with head and next beats
// =============================================================================

module input_queue (
    input              clock,
    input              reset,

    input  [1:0]       skid_count,
    input  [511:0]     skid_data,
    input              skid_last,
    output             skid_pop,

    output reg [511:0] head_data,
    output reg         head_valid,
    output reg         head_last,
    output [511:0]     next_data,
    output             next_valid,
    output             next_last,
    input              pop,

    input  [4:0]       pointer,
    output             words_ready
);

    reg  [6:0]  stored_count;
    reg         sram_holds;
    reg         skid_direct;
    reg  [5:0]  read_pointer;
    reg  [5:0]  write_pointer;
    reg         read_valid;
    reg         op_read;
    reg         op_write;
    reg  [5:0]  op_address;
    reg  [63:0] tile_end_mark;
    reg  [6:0]  mark_count;

    wire [511:0] read_data;

    reg  [511:0] next_beat;
    reg          next_held;
    reg          next_held_last;

    // =========================================================================
    // Queue SRAMs, low and high half of a beat at one address
    // =========================================================================

    sram_64x256 u_low (
        .clock      (clock),
        .enable     (op_read | op_write),
        .write      (op_write),
        .address    (op_address),
        .write_data (skid_data[255:0]),
        .read_data  (read_data[255:0])
    );

    sram_64x256 u_high (
        .clock      (clock),
        .enable     (op_read | op_write),
        .write      (op_write),
        .address    (op_address),
        .write_data (skid_data[511:256]),
        .read_data  (read_data[511:256])
    );

    // =========================================================================
    // Head and next beats
    // =========================================================================

    wire after_head_valid = pop ? next_held : head_valid;
    wire after_next_valid = ~pop & next_held;

    // Beats leave the SRAM in order, so the skid buffer is bypassed only
    // while the SRAM holds no beat. The select of the window's source is
    // kept in two registers of opposite sense, one for each half of the
    // beat, which halves its fanout. Two equal copies would be merged by
    // synthesis.
    wire         from_sram     = sram_holds;
    wire         source_valid  = from_sram ? read_valid : (skid_count != 2'd0);
    wire         source_last   = from_sram ? tile_end_mark[read_pointer] : skid_last;

    wire [511:0] source_data;

    assign source_data[255:0]   = sram_holds ? read_data[255:0] : skid_data[255:0];
    assign source_data[511:256] = skid_direct ? skid_data[511:256] : read_data[511:256];

    wire fill_head    = source_valid & ~after_head_valid;
    wire fill_next    = source_valid & after_head_valid & ~after_next_valid;
    wire fill         = fill_head | fill_next;
    wire consume_sram = fill & from_sram;
    wire bypass       = fill & ~from_sram;

    always @(posedge clock) begin
        if (fill_head) begin
            head_data <= source_data;
            head_last <= source_last;
        end else if (pop) begin
            head_data <= next_beat;
            head_last <= next_held_last;
        end
        if (fill_next) begin
            next_beat <= source_data;
            next_held_last <= source_last;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            head_valid <= 1'b0;
            next_held <= 1'b0;
        end else begin
            head_valid <= after_head_valid | fill_head;
            next_held <= after_next_valid | fill_next;
        end
    end

    // The window sees the beat after the head in the next register or, for the
    // cycle after a pop that found the read port clobbered by a write, on the
    // read port itself.
    assign next_data  = next_held ? next_beat : source_data;
    assign next_valid = next_held | (head_valid & source_valid);
    assign next_last  = next_held ? next_held_last : source_last;

    // =========================================================================
    // SRAM operation of the next cycle
    // =========================================================================

    // The address, enable and write enable of the SRAMs come from registers.
    // A read has priority, so that the beat after the next one waits on the
    // read port whenever the pointer can cross into it. A write leaves the
    // old word on the read port, which the following cycle reads again.
    wire [6:0] count_after      = stored_count - {6'd0, consume_sram};
    wire [5:0] read_after       = read_pointer + {5'd0, consume_sram};
    wire       read_valid_after = op_read | (read_valid & ~consume_sram & ~op_write);
    wire [1:0] skid_left        = skid_count - {1'b0, skid_pop};
    wire       room_after       = ~(after_head_valid | fill_head) | ~(after_next_valid | fill_next);

    wire read_next  = (count_after != 7'd0) & ~read_valid_after;
    wire write_next = ~read_next & (skid_left != 2'd0) & ~count_after[6] &
                      ~((count_after == 7'd0) & room_after);

    assign skid_pop = bypass | op_write;

    always @(posedge clock) begin
        if (reset) begin
            stored_count <= 7'd0;
            sram_holds <= 1'b0;
            skid_direct <= 1'b1;
            read_pointer <= 6'd0;
            write_pointer <= 6'd0;
            read_valid <= 1'b0;
            op_read <= 1'b0;
            op_write <= 1'b0;
            op_address <= 6'd0;
        end else begin
            stored_count <= count_after + {6'd0, write_next};
            sram_holds <= (count_after != 7'd0) | write_next;
            skid_direct <= (count_after == 7'd0) & ~write_next;
            read_pointer <= read_after;
            write_pointer <= write_pointer + {5'd0, write_next};
            read_valid <= read_valid_after;
            op_read <= read_next;
            op_write <= write_next;
            op_address <= read_next ? read_after : write_pointer;
        end
    end

    // Tile-end marks of the SRAM beats
    always @(posedge clock) begin
        if (op_write) begin
            tile_end_mark[op_address] <= skid_last;
        end
    end

    wire mark_in  = op_write & skid_last;
    wire mark_out = consume_sram & tile_end_mark[read_pointer];

    always @(posedge clock) begin
        if (reset) begin
            mark_count <= 7'd0;
        end else begin
            mark_count <= mark_count + {6'd0, mark_in} - {6'd0, mark_out};
        end
    end

    // =========================================================================
    // Issue rule: 32 words ahead of the pointer, or the tile end
    // =========================================================================

    wire [6:0] beats_held = {6'd0, head_valid} + {6'd0, next_held} + stored_count - {6'd0, op_write};
    wire [6:0] beats_need = (pointer == 5'd0) ? 7'd2 : ((pointer <= 5'd16) ? 7'd3 : 7'd4);
    wire       has_mark   = (head_valid & head_last) | (next_held & next_held_last) | (mark_count != 7'd0);

    assign words_ready = has_mark | (beats_held >= beats_need);

endmodule
