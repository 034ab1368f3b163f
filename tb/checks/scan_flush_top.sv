// ============================================================================
// scan_flush_top.sv - scan shift bench of the top netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_top;

    // clocks[0] is clk, clocks[1] is mac_clk
    wire [1:0]  clocks;
    wire [19:0] scan_in;
    wire [19:0] scan_out;

    scan_flush_driver #(
        .CHAINS (20),
        .CLOCKS (2)
    ) u_driver (
        .clocks   (clocks),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Shift mode with both resets released, so that only the test enable
    // opens the clock gates
    nfhd_top u_top (
        .clk           (clocks[0]),
        .rst_n         (1'b1),
        .mac_clk       (clocks[1]),
        .mac_rst_n     (1'b1),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .rx0_valid     (1'b0),
        .rx0_ready     (),
        .rx0_data      (64'd0),
        .rx0_keep      (8'd0),
        .rx0_last      (1'b0),
        .rx0_error     (1'b0),
        .rx1_valid     (1'b0),
        .rx1_ready     (),
        .rx1_data      (64'd0),
        .rx1_keep      (8'd0),
        .rx1_last      (1'b0),
        .rx1_error     (1'b0),
        .rx2_valid     (1'b0),
        .rx2_ready     (),
        .rx2_data      (64'd0),
        .rx2_keep      (8'd0),
        .rx2_last      (1'b0),
        .rx2_error     (1'b0),
        .rx3_valid     (1'b0),
        .rx3_ready     (),
        .rx3_data      (64'd0),
        .rx3_keep      (8'd0),
        .rx3_last      (1'b0),
        .rx3_error     (1'b0),
        .eq_valid      (),
        .eq_ready      (1'b0),
        .eq_data       (),
        .eq_port       (),
        .eq_subcarrier (),
        .eq_symbol     (),
        .eq_missing    (),
        .stat_port     (2'd0),
        .stat_sel      (4'd0),
        .stat_count    ()
    );

endmodule
