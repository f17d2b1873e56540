// =============================================================================
// clock_gate.v   unit clock gate on the kit's ICG cell
// =============================================================================

module clock_gate (
    input  clock,
    input  enable,
    input  test_enable,
    output gated_clock
);

    ICGx4_ASAP7_75t_R u_icg (
        .CLK  (clock),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clock)
    );

endmodule
