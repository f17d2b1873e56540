// =============================================================================
// symbol_output.v   output queue with credits and symbol port registers
// =============================================================================

// A slot of a queued beat is {valid, end, error, distance, lane, symbol, extra}.
module symbol_output #(
    parameter SLOTS = 8,
    parameter DEPTH = 6
) (
    input                      clock,
    input                      reset,

    input                      push,
    input  [31*SLOTS-1:0]      push_beat,
    output reg [2:0]           queue_count,
    output                     empty,

    output reg [SLOTS-1:0]     m_sym_valid,
    output reg [5*SLOTS-1:0]   m_sym_lane,
    output reg [9*SLOTS-1:0]   m_sym_symbol,
    output reg [SLOTS-1:0]     m_sym_dist,
    output reg [13*SLOTS-1:0]  m_sym_extra,
    output reg [SLOTS-1:0]     m_sym_end,
    output reg [SLOTS-1:0]     m_sym_error,
    input                      m_sym_ready,

    output                     marker_sent,
    output [31:0]              symbol_count,
    output [31:0]              stall_count
);


    reg [31*SLOTS-1:0] queue [0:DEPTH-1];
    reg [2:0]          read_pointer;
    reg [2:0]          write_pointer;
    reg                out_valid;
    reg [3:0]          out_symbols;

    // =========================================================================
    // Queue
    // =========================================================================

    // The ready input drives the load enable of the port registers directly,
    // because a ready seen a cycle late loses or repeats a beat.
    wire load    = m_sym_ready | ~out_valid;
    wire nonzero = (queue_count != 3'd0);
    wire take    = load & nonzero;

    wire [2:0] read_following  = (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
    wire [2:0] write_following = (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;

    always @(posedge clock) begin
        if (push) begin
            queue[write_pointer] <= push_beat;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            queue_count <= 3'd0;
        end else begin
            if (take) begin
                read_pointer <= read_following;
            end
            if (push) begin
                write_pointer <= write_following;
            end
            queue_count <= queue_count + {2'd0, push} - {2'd0, take};
        end
    end

    // =========================================================================
    // Port registers
    // =========================================================================

    wire [31*SLOTS-1:0] head_beat = nonzero ? queue[read_pointer] : {31*SLOTS{1'b0}};

    reg [3:0] head_symbols;

    always @* begin : head_popcount
        integer s;

        head_symbols = 4'd0;
        for (s = 0; s < SLOTS; s = s + 1) begin
            head_symbols = head_symbols + {3'd0, head_beat[31*s+30] & ~head_beat[31*s+29]};
        end
    end

    always @(posedge clock) begin : port_load
        integer s;

        if (reset) begin
            out_valid <= 1'b0;
            m_sym_valid <= {SLOTS{1'b0}};
            m_sym_end <= {SLOTS{1'b0}};
            m_sym_error <= {SLOTS{1'b0}};
            m_sym_dist <= {SLOTS{1'b0}};
            m_sym_lane <= {5*SLOTS{1'b0}};
            m_sym_symbol <= {9*SLOTS{1'b0}};
            m_sym_extra <= {13*SLOTS{1'b0}};
            out_symbols <= 4'd0;
        end else if (load) begin
            out_valid <= nonzero;
            out_symbols <= head_symbols;
            for (s = 0; s < SLOTS; s = s + 1) begin
                m_sym_valid[s] <= head_beat[31*s+30];
                m_sym_end[s] <= head_beat[31*s+29];
                m_sym_error[s] <= head_beat[31*s+28];
                m_sym_dist[s] <= head_beat[31*s+27];
                m_sym_lane[5*s +: 5] <= head_beat[31*s+22 +: 5];
                m_sym_symbol[9*s +: 9] <= head_beat[31*s+13 +: 9];
                m_sym_extra[13*s +: 13] <= head_beat[31*s +: 13];
            end
        end
    end

    assign empty       = ~nonzero & ~out_valid;
    assign marker_sent = out_valid & m_sym_ready & m_sym_end[0];

    // =========================================================================
    // Counters
    // =========================================================================

    // Each count takes its event a cycle late, from a register, so that
    // m_sym_ready meets no adder. The value read adds the event still in
    // flight. Only the low byte adds. The high bits choose between two
    // registers, so the read path holds no long carry.
    reg [3:0]  symbols_sent;
    reg        stall_seen;
    reg [7:0]  symbol_low;
    reg [23:0] symbol_high;
    reg [23:0] symbol_high_plus;
    reg [7:0]  stall_low;
    reg [23:0] stall_high;
    reg [23:0] stall_high_plus;

    wire [8:0] symbol_low_sum = {1'b0, symbol_low} + {5'd0, symbols_sent};
    wire [8:0] stall_low_sum  = {1'b0, stall_low} + {8'd0, stall_seen};

    assign symbol_count = {symbol_low_sum[8] ? symbol_high_plus : symbol_high, symbol_low_sum[7:0]};
    assign stall_count  = {stall_low_sum[8] ? stall_high_plus : stall_high, stall_low_sum[7:0]};

    always @(posedge clock) begin
        if (reset) begin
            symbols_sent <= 4'd0;
            stall_seen <= 1'b0;
            symbol_low <= 8'd0;
            symbol_high <= 24'd0;
            symbol_high_plus <= 24'd1;
            stall_low <= 8'd0;
            stall_high <= 24'd0;
            stall_high_plus <= 24'd1;
        end else begin
            symbols_sent <= (out_valid & m_sym_ready) ? out_symbols : 4'd0;
            stall_seen <= out_valid & ~m_sym_ready;
            symbol_low <= symbol_count[7:0];
            symbol_high <= symbol_count[31:8];
            symbol_high_plus <= symbol_count[31:8] + 24'd1;
            stall_low <= stall_count[7:0];
            stall_high <= stall_count[31:8];
            stall_high_plus <= stall_count[31:8] + 24'd1;
        end
    end

endmodule
