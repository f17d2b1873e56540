// =============================================================================
// reset_sync.v   two-flop reset synchronizer, active-high output
// =============================================================================

// The input may change at any time. Both edges of the output follow the
// clock, so every register can use it as a synchronous reset.
module reset_sync (
    input      clock,
    input      reset_n_in,
    output     reset
);

    reg first_stage;
    reg second_stage;

    always @(posedge clock) begin
        first_stage <= reset_n_in;
        second_stage <= first_stage;
    end

    assign reset = ~second_stage;

endmodule
