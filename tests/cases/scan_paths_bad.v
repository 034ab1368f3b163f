// ============================================================================
// scan_paths_bad.v - scan structure with one fault of each kind
// ============================================================================

module scan_paths_bad (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       data_in,
    input  wire       scan_en,
    input  wire [2:0] scan_in,
    output wire [2:0] scan_out,
    output wire       data_out
);

    wire enable_buffered;
    wire enable_inverted;
    wire enable_restored;
    wire enable_gated;
    wire chain0_head;
    wire chain1_head;
    wire q_first;
    wire q_second;
    wire q_tied;
    wire q_inverted;
    wire q_broken;
    wire si_gated;

    // Enable tree: one buffer, then two inverters
    BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable_buffered));
    INVx1_ASAP7_75t_R enable_inverter1 (.A(enable_buffered), .Y(enable_inverted));
    INVx1_ASAP7_75t_R enable_inverter2 (.A(enable_inverted), .Y(enable_restored));

    // Fault: the block's scan_en through an AND gate
    AND2x2_ASAP7_75t_R enable_and (.A(scan_en), .B(rst_n), .Y(enable_gated));

    // Chain 0, intact
    BUFx2_ASAP7_75t_R chain0_buffer (.A(scan_in[0]), .Y(chain0_head));
    SDFHx1_ASAP7_75t_R flop_first (.CLK(clk), .D(data_in), .SE(enable_restored), .SI(chain0_head), .QN(q_first));
    SDFHx1_ASAP7_75t_R flop_second (.CLK(clk), .D(q_first), .SE(enable_buffered), .SI(q_first), .QN(q_second));
    BUFx2_ASAP7_75t_R chain0_out (.A(q_second), .Y(scan_out[0]));

    // Fault: SE tied to the reset, and scan_in[1] feeding a gate
    BUFx2_ASAP7_75t_R chain1_buffer (.A(scan_in[1]), .Y(chain1_head));
    SDFHx1_ASAP7_75t_R flop_tied (.CLK(clk), .D(q_second), .SE(rst_n), .SI(chain1_head), .QN(q_tied));
    NAND2xp33_ASAP7_75t_R data_gate (.A(chain1_head), .B(q_tied), .Y(data_out));

    // Fault: SE inverted, and SI from a gate
    NOR2xp33_ASAP7_75t_R chain_gate (.A(q_tied), .B(data_in), .Y(si_gated));
    SDFHx1_ASAP7_75t_R flop_inverted (.CLK(clk), .D(q_tied), .SE(enable_inverted), .SI(si_gated), .QN(q_inverted));
    BUFx2_ASAP7_75t_R chain1_out (.A(q_inverted), .Y(scan_out[1]));

    // Fault: a scan flop whose SI wins over D with SE low
    broken_scan_flop flop_broken (.CLK(clk), .D(q_inverted), .SE(enable_restored), .SI(q_first), .QN(q_broken));

    // Block on chain 2
    scan_block block (.clk(clk), .scan_en(enable_gated), .scan_in(scan_in[2]), .scan_out(scan_out[2]));

endmodule
