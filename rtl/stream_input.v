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

    output [31:0]      beat_count
);

    reg [511:0] second_data;
    reg         second_last;

    wire accept = s_axis_tvalid & s_axis_tready;

    wire [1:0] count_next = skid_count + {1'b0, accept} - {1'b0, skid_pop};

    // Entries
    // The first entry's source is chosen by the count alone, so that tvalid
    // reaches the 512 data flops only through their clock-gate enable.
    wire load_first  = accept & ((skid_count == 2'd0) | ((skid_count == 2'd1) & skid_pop));
    wire load_second = accept & ~load_first;
    wire move_second = skid_pop & (skid_count == 2'd2);

    wire [511:0] first_data = (skid_count == 2'd2) ? second_data : s_axis_tdata;
    wire         first_last = (skid_count == 2'd2) ? second_last : s_axis_tlast;

    always @(posedge clock) begin
        if (load_first | move_second) begin
            skid_data <= first_data;
            skid_last <= first_last;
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
    // The count takes each beat a cycle late, from a register, and the value
    // read adds the beat still in flight, so a read sees every beat accepted
    // before its clock edge. Only the low byte adds. The high bits choose
    // between two registers, so the read path holds no long carry.
    reg        beat_taken;
    reg [7:0]  beat_low;
    reg [23:0] beat_high;
    reg [23:0] beat_high_plus;

    wire [8:0] beat_low_sum = {1'b0, beat_low} + {8'd0, beat_taken};

    assign beat_count = {beat_low_sum[8] ? beat_high_plus : beat_high, beat_low_sum[7:0]};

    always @(posedge clock) begin
        if (reset) begin
            beat_taken <= 1'b0;
            beat_low <= 8'd0;
            beat_high <= 24'd0;
            beat_high_plus <= 24'd1;
        end else begin
            beat_taken <= accept;
            beat_low <= beat_count[7:0];
            beat_high <= beat_count[31:8];
            beat_high_plus <= beat_count[31:8] + 24'd1;
        end
    end

endmodule
