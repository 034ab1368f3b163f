// ============================================================================
// fourstate_top.v - four-state reset bench of nfhd_top
// ============================================================================

`timescale 1ns / 1ps

module fourstate_top;

    // ------------------------------------------------------------------------
    // Run lengths
    // ------------------------------------------------------------------------

    // Minimum reset lengths at the pins, in cycles of each reset's own clock,
    // from the Narbonne-FHD specification, section "Resets"
    localparam CLOCK_PERIOD         = 0.889;
    localparam MAC_CLOCK_PERIOD     = 2.56;
    localparam MIN_RESET_CYCLES     = 16;
    localparam MIN_MAC_RESET_CYCLES = 8;
    localparam CHECK_CYCLES         = 800;
    localparam SELECT_HOLD          = 8;

    integer reset_cycles;
    integer mac_reset_cycles;
    integer cycle;
    integer unknowns;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg          clk;
    reg          rst_n;
    reg          mac_clk;
    reg          mac_rst_n;
    reg          scan_en;
    reg          test_mode;
    reg  [19:0]  scan_in;
    reg  [3:0]   rx_valid;
    reg  [63:0]  rx_data;
    reg  [7:0]   rx_keep;
    reg          rx_last;
    reg          rx_error;
    reg          eq_ready;
    reg  [1:0]   stat_port;
    reg  [3:0]   stat_sel;

    wire [19:0]  scan_out;
    wire [3:0]   rx_ready;
    wire         eq_valid;
    wire [255:0] eq_data;
    wire [1:0]   eq_port;
    wire [11:0]  eq_subcarrier;
    wire [7:0]   eq_symbol;
    wire [7:0]   eq_missing;
    wire [15:0]  stat_count;

    nfhd_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .mac_clk       (mac_clk),
        .mac_rst_n     (mac_rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .rx0_valid     (rx_valid[0]),
        .rx0_ready     (rx_ready[0]),
        .rx0_data      (rx_data),
        .rx0_keep      (rx_keep),
        .rx0_last      (rx_last),
        .rx0_error     (rx_error),
        .rx1_valid     (rx_valid[1]),
        .rx1_ready     (rx_ready[1]),
        .rx1_data      (rx_data),
        .rx1_keep      (rx_keep),
        .rx1_last      (rx_last),
        .rx1_error     (rx_error),
        .rx2_valid     (rx_valid[2]),
        .rx2_ready     (rx_ready[2]),
        .rx2_data      (rx_data),
        .rx2_keep      (rx_keep),
        .rx2_last      (rx_last),
        .rx2_error     (rx_error),
        .rx3_valid     (rx_valid[3]),
        .rx3_ready     (rx_ready[3]),
        .rx3_data      (rx_data),
        .rx3_keep      (rx_keep),
        .rx3_last      (rx_last),
        .rx3_error     (rx_error),
        .eq_valid      (eq_valid),
        .eq_ready      (eq_ready),
        .eq_data       (eq_data),
        .eq_port       (eq_port),
        .eq_subcarrier (eq_subcarrier),
        .eq_symbol     (eq_symbol),
        .eq_missing    (eq_missing),
        .stat_port     (stat_port),
        .stat_sel      (stat_sel),
        .stat_count    (stat_count)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever #(CLOCK_PERIOD / 2) clk = ~clk;
    end

    initial begin
        mac_clk = 1'b0;
        forever #(MAC_CLOCK_PERIOD / 2) mac_clk = ~mac_clk;
    end

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------

    task report_unknown;
        input [8*16-1:0] name;
        input [19:0]     value;
        begin
            if (^value === 1'bx) begin
                if (unknowns < 20) begin
                    $display("UNKNOWN %0s = %b in cycle %0d after reset", name, value, cycle);
                end
                unknowns = unknowns + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Idle inputs, both resets from one instant as at power-up
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
            reset_cycles = MIN_RESET_CYCLES;
        end
        if (!$value$plusargs("mac_reset_cycles=%d", mac_reset_cycles)) begin
            mac_reset_cycles = MIN_MAC_RESET_CYCLES;
        end
        unknowns = 0;

        scan_en   = 1'b0;
        test_mode = 1'b0;
        scan_in   = 20'd0;
        rx_valid  = 4'd0;
        rx_data   = 64'd0;
        rx_keep   = 8'd0;
        rx_last   = 1'b0;
        rx_error  = 1'b0;
        eq_ready  = 1'b1;
        stat_port = 2'd0;
        stat_sel  = 4'd0;
        rst_n     = reset_cycles == 0;
        mac_rst_n = mac_reset_cycles == 0;

        fork
            begin
                repeat (reset_cycles) @(posedge clk);
                #(CLOCK_PERIOD / 4) rst_n = 1'b1;
            end
            begin
                repeat (mac_reset_cycles) @(posedge mac_clk);
                #(MAC_CLOCK_PERIOD / 4) mac_rst_n = 1'b1;
            end
        join

        // Every counter select in turn
        for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
            @(posedge clk);
            #(CLOCK_PERIOD / 4);
            report_unknown("rx_ready",   rx_ready);
            report_unknown("eq_valid",   eq_valid);
            report_unknown("eq_missing", eq_missing);
            report_unknown("stat_count", stat_count);
            report_unknown("scan_out",   scan_out);
            if (cycle % SELECT_HOLD == SELECT_HOLD - 1) begin
                {stat_port, stat_sel} = {stat_port, stat_sel} + 6'd1;
            end
        end

        $display("FOURSTATE nfhd_top reset %0d and %0d cycles, %0d cycles checked, %0d unknown", reset_cycles,
                 mac_reset_cycles, CHECK_CYCLES, unknowns);
        $finish;
    end

endmodule
