// ============================================================================
// fourstate_part.v - four-state reset bench of nfhd_part
// ============================================================================

`timescale 1ns / 1ps

module fourstate_part;

    // ------------------------------------------------------------------------
    // Run lengths
    // ------------------------------------------------------------------------

    // The Narbonne-FHD specification, section "Resets", sets 16 cycles at the
    // top's rst_n pin, of which the synchronizer can lose one, so the
    // partition pin sees 15.
    localparam CLOCK_PERIOD     = 0.889;
    localparam MIN_RESET_CYCLES = 15;
    localparam CHECK_CYCLES     = 600;
    localparam SELECT_HOLD      = 8;

    integer reset_cycles;
    integer cycle;
    integer unknowns;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg          clk;
    reg          rst_n;
    reg          scan_en;
    reg  [3:0]   scan_in;
    reg          in_valid;
    reg  [63:0]  in_data;
    reg  [7:0]   in_keep;
    reg          in_last;
    reg          in_error;
    reg          out_ready;
    reg  [2:0]   stat_sel;

    wire [3:0]   scan_out;
    wire         in_ready;
    wire         out_valid;
    wire [255:0] out_data;
    wire [11:0]  out_subcarrier;
    wire [7:0]   out_symbol;
    wire [7:0]   out_missing;
    wire         out_last;
    wire         cfg_valid;
    wire [5:0]   cfg_addr;
    wire [15:0]  cfg_data;
    wire [15:0]  stat_count;

    nfhd_part dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_data        (in_data),
        .in_keep        (in_keep),
        .in_last        (in_last),
        .in_error       (in_error),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_data       (out_data),
        .out_subcarrier (out_subcarrier),
        .out_symbol     (out_symbol),
        .out_missing    (out_missing),
        .out_last       (out_last),
        .cfg_valid      (cfg_valid),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data),
        .stat_sel       (stat_sel),
        .stat_count     (stat_count)
    );

    // ------------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever #(CLOCK_PERIOD / 2) clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------

    task report_unknown;
        input [8*16-1:0] name;
        input [15:0]     value;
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
    // Reset and idle inputs
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
            reset_cycles = MIN_RESET_CYCLES;
        end
        unknowns = 0;

        scan_en   = 1'b0;
        scan_in   = 4'd0;
        in_valid  = 1'b0;
        in_data   = 64'd0;
        in_keep   = 8'd0;
        in_last   = 1'b0;
        in_error  = 1'b0;
        out_ready = 1'b1;
        stat_sel  = 3'd0;
        rst_n     = reset_cycles == 0;

        repeat (reset_cycles) @(posedge clk);
        #(CLOCK_PERIOD / 4) rst_n = 1'b1;

        // Every counter select in turn
        for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
            @(posedge clk);
            #(CLOCK_PERIOD / 4);
            report_unknown("in_ready",    in_ready);
            report_unknown("out_valid",   out_valid);
            report_unknown("out_last",    out_last);
            report_unknown("out_missing", out_missing);
            report_unknown("cfg_valid",   cfg_valid);
            report_unknown("stat_count",  stat_count);
            report_unknown("scan_out",    scan_out);
            if (cycle % SELECT_HOLD == SELECT_HOLD - 1) begin
                stat_sel = stat_sel + 3'd1;
            end
        end

        $display("FOURSTATE nfhd_part reset %0d cycles, %0d cycles checked, %0d unknown", reset_cycles, CHECK_CYCLES,
                 unknowns);
        $finish;
    end

endmodule
