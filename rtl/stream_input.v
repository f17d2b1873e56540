// =============================================================================
// stream_input.v   stream port registers and two-beat skid buffer
// =============================================================================

module stream_input (
    input              clock,
    input              reset,

    input  [511:0]     s_axis_tdata,
    input              s_axis_tvalid,
    input              s_axis_tlast,
    output reg         s_axis_tready,

    output reg [1:0]   skid_count,
    output reg [511:0] skid_data,
    output reg         skid_last,
    input              skid_pop,

    output reg [31:0]  beat_count
);

    reg [511:0] second_data;
    reg         second_last;

    wire accept = s_axis_tvalid & s_axis_tready;

    wire [1:0] count_next = skid_count + {1'b0, accept} - {1'b0, skid_pop};

    // Entries
    wire load_first  = accept & ((skid_count == 2'd0) | ((skid_count == 2'd1) & skid_pop));
    wire load_second = accept & ~load_first;
    wire move_second = skid_pop & (skid_count == 2'd2);

    always @(posedge clock) begin
        if (load_first) begin
            skid_data <= s_axis_tdata;
            skid_last <= s_axis_tlast;
        end else if (move_second) begin
            skid_data <= second_data;
            skid_last <= second_last;
        end
        if (load_second) begin
            second_data <= s_axis_tdata;
            second_last <= s_axis_tlast;
        end
    end

    // Count and ready
    always @(posedge clock) begin
        if (reset) begin
            skid_count <= 2'd0;
            s_axis_tready <= 1'b0;
        end else begin
            skid_count <= count_next;
            s_axis_tready <= (count_next != 2'd2);
        end
    end

    // Beats accepted
    always @(posedge clock) begin
        if (reset) begin
            beat_count <= 32'd0;
        end else if (accept) begin
            beat_count <= beat_count + 32'd1;
        end
    end

endmodule
