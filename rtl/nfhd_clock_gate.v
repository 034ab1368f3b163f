// ============================================================================
// nfhd_clock_gate.v - integrated clock gate wrapper
// ============================================================================

module nfhd_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    input  wire in_reset,
    output wire gclk
);

    // The gate stays open during reset so that gated registers see it.
    wire gate_enable = enable | in_reset;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule
