// =============================================================================
// fakeram7_64x21.v   behavioural model of the 64x21 SRAM macro
// =============================================================================

// Single port. A read returns the old word, also in a write cycle, and rd_out
// holds its value while ce_in is 0.
module fakeram7_64x21 (
    output reg [20:0] rd_out,
    input      [5:0]  addr_in,
    input             we_in,
    input      [20:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [20:0] memory [0:63];

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
        end
    end

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

endmodule
