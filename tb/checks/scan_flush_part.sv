// ============================================================================
// scan_flush_part.sv - scan shift bench of the partition netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_part;

    wire [0:0] clocks;
    wire [3:0] scan_in;
    wire [3:0] scan_out;

    scan_flush_driver #(
        .CHAINS (4),
        .CLOCKS (1)
    ) u_driver (
        .clocks   (clocks),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Shift mode with the reset released, so that only the test enable
    // opens the clock gates
    nfhd_part u_part (
        .clk            (clocks[0]),
        .rst_n          (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .in_valid       (1'b0),
        .in_ready       (),
        .in_data        (64'd0),
        .in_keep        (8'd0),
        .in_last        (1'b0),
        .in_error       (1'b0),
        .out_valid      (),
        .out_ready      (1'b0),
        .out_data       (),
        .out_subcarrier (),
        .out_symbol     (),
        .out_missing    (),
        .out_last       (),
        .cfg_valid      (),
        .cfg_addr       (),
        .cfg_data       (),
        .stat_sel       (3'd0),
        .stat_count     ()
    );

endmodule
