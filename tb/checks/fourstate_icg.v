// ============================================================================
// fourstate_icg.v - behavioural ICGx1_ASAP7_75t_R for four-state runs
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

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
