// ============================================================================
// fakeram_256x64.v - 256x64 SRAM model with plain writes
// ============================================================================

module fakeram_256x64 (
    output reg  [63:0]  rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [63:0]  wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [63:0] memory [0:255];

    // Read first, output held while disabled
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end
    end

endmodule
