// ============================================================================
// scan_flush_icg.v - ICGx1_ASAP7_75t_R model for the scan flush
// ============================================================================

`timescale 1ns / 1ps

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    // Enable latch, open while the clock is low
    reg enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
