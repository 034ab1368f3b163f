// ============================================================================
// nfhd_latency_probe.sv - tile latency from partition pins to eq
// ============================================================================

`timescale 1ns / 1ps

module nfhd_latency_probe;

    localparam int PORTS            = 4;
    localparam int MARKS            = 16;
    localparam int TILE_SUBCARRIERS = 192;
    localparam int CONTROL          = 4;
    localparam logic [7:0] OP_LATENCY = 8'h1C;

    // ------------------------------------------------------------------------
    // Partition input pins
    // ------------------------------------------------------------------------

    wire        in_valid [PORTS];
    wire        in_ready [PORTS];
    wire [63:0] in_data  [PORTS];

    assign in_valid[0] = nfhd_tb.dut.u_part0.in_valid;
    assign in_ready[0] = nfhd_tb.dut.u_part0.in_ready;
    assign in_data[0]  = nfhd_tb.dut.u_part0.in_data;
    assign in_valid[1] = nfhd_tb.dut.u_part1.in_valid;
    assign in_ready[1] = nfhd_tb.dut.u_part1.in_ready;
    assign in_data[1]  = nfhd_tb.dut.u_part1.in_data;
    assign in_valid[2] = nfhd_tb.dut.u_part2.in_valid;
    assign in_ready[2] = nfhd_tb.dut.u_part2.in_ready;
    assign in_data[2]  = nfhd_tb.dut.u_part2.in_data;
    assign in_valid[3] = nfhd_tb.dut.u_part3.in_valid;
    assign in_ready[3] = nfhd_tb.dut.u_part3.in_ready;
    assign in_data[3]  = nfhd_tb.dut.u_part3.in_data;

    // ------------------------------------------------------------------------
    // Beat records
    // ------------------------------------------------------------------------

    longint      cycle;
    longint      in_cycle [PORTS][$];
    logic [63:0] in_word  [PORTS][$];
    logic [63:0] rx_word  [PORTS][$];
    longint      eq_first [int];

    initial begin
        cycle = 0;
    end

    always @(posedge nfhd_tb.mac_clk) begin
        for (int port = 0; port < PORTS; port++) begin
            if (nfhd_tb.rx_valid[port] && nfhd_tb.rx_ready[port]) begin
                rx_word[port].push_back(nfhd_tb.rx_data[port]);
            end
        end
    end

    always @(posedge nfhd_tb.clk) begin
        int key;

        cycle <= cycle + 1;
        for (int port = 0; port < PORTS; port++) begin
            if (in_valid[port] && in_ready[port]) begin
                in_cycle[port].push_back(cycle);
                in_word[port].push_back(in_data[port]);
            end
        end
        if (nfhd_tb.eq_valid && nfhd_tb.eq_ready && nfhd_tb.eq_subcarrier % TILE_SUBCARRIERS == 0) begin
            key = (int'(nfhd_tb.eq_port) << 20) | (int'(nfhd_tb.eq_symbol) << 12) | int'(nfhd_tb.eq_subcarrier);
            if (!eq_first.exists(key)) begin
                eq_first[key] = cycle;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    // One line per latency mark of the script. The marked beat is found at
    // the partition pins by its count, which holds while no reset cuts a
    // frame, and its data must match the MAC beat of the same count.
    final begin
        logic [63:0] word;
        int          mark;
        int          port;
        int          symbol;
        int          subcarrier;
        int          beat;
        int          key;

        for (int pointer = 0; pointer < $size(nfhd_tb.script_memory); pointer++) begin
            word = nfhd_tb.script_memory[pointer];
            if (word == 64'd0) begin
                break;
            end
            if (int'(word[63:60]) != CONTROL || word[59:52] != OP_LATENCY) begin
                continue;
            end
            mark = int'(word[3:0]);
            port = int'(word[5:4]);
            symbol = int'(word[13:6]);
            subcarrier = int'(word[25:14]);
            beat = nfhd_tb.latency_rx_beat[mark];
            key = (port << 20) | (symbol << 12) | subcarrier;
            if (beat < 1 || beat > in_cycle[port].size() || beat > rx_word[port].size()) begin
                $display("LATENCY mark %0d port %0d symbol %0d tile %0d no input beat", mark, port, symbol,
                         subcarrier / TILE_SUBCARRIERS);
            end else if (in_word[port][beat - 1] != rx_word[port][beat - 1]) begin
                $display("LATENCY mark %0d port %0d symbol %0d tile %0d input beat %0d does not match the MAC beat",
                         mark, port, symbol, subcarrier / TILE_SUBCARRIERS, beat);
            end else if (!eq_first.exists(key)) begin
                $display("LATENCY mark %0d port %0d symbol %0d tile %0d no output beat", mark, port, symbol,
                         subcarrier / TILE_SUBCARRIERS);
            end else begin
                $display("LATENCY mark %0d port %0d symbol %0d tile %0d in_cycle %0d eq_cycle %0d cycles %0d", mark,
                         port, symbol, subcarrier / TILE_SUBCARRIERS, in_cycle[port][beat - 1], eq_first[key],
                         eq_first[key] - in_cycle[port][beat - 1]);
            end
        end
    end

endmodule

bind nfhd_tb nfhd_latency_probe latency_probe ();
