// =============================================================================
// sram_64x21.v   wrapper of the fakeram7_64x21 macro
// =============================================================================

module sram_64x21 (
    input         clock,
    input         enable,
    input         write,
    input  [5:0]  address,
    input  [20:0] write_data,
    output [20:0] read_data
);

    fakeram7_64x21 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clock),
        .ce_in   (enable)
    );

endmodule
