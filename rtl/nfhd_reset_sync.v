// ============================================================================
// nfhd_reset_sync.v - reset synchronizer with test bypass
// ============================================================================

module nfhd_reset_sync (
    input  wire clk,
    input  wire rst_n_async,
    input  wire test_mode,
    output wire rst_n_sync
);

    // The raw level is sampled twice, since no ASAP7 scan flop has an
    // asynchronous reset. Assertion therefore also takes two clock edges.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n_async;
        stage2 <= stage1;
    end

    // Test bypass
    assign rst_n_sync = test_mode ? rst_n_async : stage2;

endmodule
