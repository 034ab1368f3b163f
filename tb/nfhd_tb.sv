// ============================================================================
// nfhd_tb.sv - self-checking top-level testbench of Narbonne-FHD
// ============================================================================

`timescale 1ns / 1ps

module nfhd_tb;

    // ------------------------------------------------------------------------
    // Sizes, opcodes and limits
    // ------------------------------------------------------------------------

    localparam int FRAME_WORDS        = 1 << 16;
    localparam int INDEX_WORDS        = 1 << 11;
    localparam int SCRIPT_WORDS       = 1 << 11;
    localparam int EXPECT_WORDS       = 1 << 15;
    localparam int PORTS              = 4;
    localparam int TILE_SUBCARRIERS   = 192;
    localparam int LATENCY_LIMIT      = 20;
    localparam longint PROGRESS_LIMIT = 60000;
    localparam int ERROR_PRINT_LIMIT  = 40;

    // Port threads
    localparam logic [7:0] OP_SEND            = 8'h01;
    localparam logic [7:0] OP_IDLE            = 8'h02;
    localparam logic [7:0] OP_WAIT_EVENT      = 8'h03;
    localparam logic [7:0] OP_SET_EVENT       = 8'h04;
    localparam logic [7:0] OP_GAP             = 8'h05;
    localparam logic [7:0] OP_LOOP            = 8'h06;
    localparam logic [7:0] OP_SET_SYMBOL      = 8'h07;
    localparam logic [7:0] OP_SYNC_SYMBOL     = 8'h08;
    localparam logic [7:0] OP_PASS_ROTATED    = 8'h0A;
    localparam logic [7:0] OP_MAC_PERIOD      = 8'h0B;
    localparam logic [7:0] OP_BURST_BEGIN     = 8'h0C;
    localparam logic [7:0] OP_BURST_END       = 8'h0D;
    localparam logic [7:0] OP_END             = 8'h0F;

    // Control thread
    localparam logic [7:0] OP_EQ_READY        = 8'h10;
    localparam logic [7:0] OP_WAIT_EQ         = 8'h11;
    localparam logic [7:0] OP_WAIT_CLK        = 8'h12;
    localparam logic [7:0] OP_RESET           = 8'h13;
    localparam logic [7:0] OP_CHECK_STAT      = 8'h14;
    localparam logic [7:0] OP_MODE            = 8'h17;
    localparam logic [7:0] OP_RELAX           = 8'h18;
    localparam logic [7:0] OP_WAIT_QUIET      = 8'h19;
    localparam logic [7:0] OP_WAIT_STALL      = 8'h1A;
    localparam logic [7:0] OP_RATE_WINDOW     = 8'h1B;
    localparam logic [7:0] OP_LATENCY         = 8'h1C;
    localparam logic [7:0] OP_CHECK_COUNTS    = 8'h1D;
    localparam logic [7:0] OP_WAIT_SYMBOL     = 8'h1E;
    localparam logic [7:0] OP_SET_MASK        = 8'h1F;
    localparam logic [7:0] OP_CHECK_ZERO      = 8'h20;
    localparam logic [7:0] OP_CHECK_READY_LOW = 8'h21;
    localparam logic [7:0] OP_EXPECT_IDLE     = 8'h22;
    localparam logic [7:0] OP_STRICT_NEXT     = 8'h23;
    localparam logic [7:0] OP_WATCHDOG        = 8'h24;
    localparam logic [7:0] OP_DATA_SET        = 8'h25;
    localparam logic [7:0] OP_RESET_TIMED     = 8'h26;

    localparam int CONTROL            = 4;
    localparam int RESET_CLK          = 1;
    localparam int RESET_MAC          = 2;

    // A beat written at a mac_clk edge reaches the partition's in_* pins after the clk edges of the
    // two synchronizer flops of the write pointer and of the FIFO's output register, counted from the
    // first clk edge after the write.
    localparam real FIFO_CYCLES       = 3.0;

    localparam real MAC_HALF_PERIOD   = 1.28;

    // An input burst is timed from the end of its first frame that ends at or after this transfer,
    // once the FIFO has filled, so that each later transfer answers one beat taken by the partition
    localparam int BURST_SETTLE       = 16;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clk;
    logic mac_clk;
    real  mac_half;
    real  clk_period;
    real  clk_high;
    real  clk_low;

    initial begin
        clk = 1'b0;
        clk_period = 0.889;
        if ($value$plusargs("period_ns=%f", clk_period)) begin
        end
        clk_high = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
        clk_low = clk_period - clk_high;
        forever begin
            #(clk_low) clk = 1'b1;
            #(clk_high) clk = 1'b0;
        end
    end

    initial begin
        mac_clk = 1'b0;
        mac_half = MAC_HALF_PERIOD;
        forever begin
            #(mac_half) mac_clk = 1'b1;
            #(mac_half) mac_clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         rst_n;
    logic         mac_rst_n;
    logic         test_mode;
    logic         rx_valid [PORTS];
    logic [63:0]  rx_data  [PORTS];
    logic [7:0]   rx_keep  [PORTS];
    logic         rx_last  [PORTS];
    logic         rx_error [PORTS];
    wire          rx_ready [PORTS];
    logic         eq_ready;
    wire          eq_valid;
    wire  [255:0] eq_data;
    wire  [1:0]   eq_port;
    wire  [11:0]  eq_subcarrier;
    wire  [7:0]   eq_symbol;
    wire  [7:0]   eq_missing;
    logic [1:0]   stat_port;
    logic [3:0]   stat_sel;
    wire  [15:0]  stat_count;
    wire  [19:0]  scan_out;

    nfhd_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .mac_clk       (mac_clk),
        .mac_rst_n     (mac_rst_n),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (20'd0),
        .scan_out      (scan_out),
        .rx0_valid     (rx_valid[0]),
        .rx0_ready     (rx_ready[0]),
        .rx0_data      (rx_data[0]),
        .rx0_keep      (rx_keep[0]),
        .rx0_last      (rx_last[0]),
        .rx0_error     (rx_error[0]),
        .rx1_valid     (rx_valid[1]),
        .rx1_ready     (rx_ready[1]),
        .rx1_data      (rx_data[1]),
        .rx1_keep      (rx_keep[1]),
        .rx1_last      (rx_last[1]),
        .rx1_error     (rx_error[1]),
        .rx2_valid     (rx_valid[2]),
        .rx2_ready     (rx_ready[2]),
        .rx2_data      (rx_data[2]),
        .rx2_keep      (rx_keep[2]),
        .rx2_last      (rx_last[2]),
        .rx2_error     (rx_error[2]),
        .rx3_valid     (rx_valid[3]),
        .rx3_ready     (rx_ready[3]),
        .rx3_data      (rx_data[3]),
        .rx3_keep      (rx_keep[3]),
        .rx3_last      (rx_last[3]),
        .rx3_error     (rx_error[3]),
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
    // Case files
    // ------------------------------------------------------------------------

    logic [63:0]  frame_memory  [FRAME_WORDS];
    logic [63:0]  index_memory  [INDEX_WORDS];
    logic [63:0]  script_memory [SCRIPT_WORDS];
    logic [319:0] expect_memory [EXPECT_WORDS];
    string        test_name;
    string        data_name;
    bit           built_in;
    int           expect_total;

    // ------------------------------------------------------------------------
    // Shared state
    // ------------------------------------------------------------------------

    longint       cycle;
    longint       reset_end_cycle;
    longint       last_rx_cycle;
    int           errors;
    bit           finished;
    bit           drivers_start;
    bit           event_flag [256];
    longint       watchdog_cycles;

    // Checker settings
    bit           table_mode;
    bit           rotate_streams;
    bit           tolerate_terminator;
    int           carrier_prbs;
    logic [3:0]   port_mask;
    logic [3:0]   strict_default;
    logic [3:0]   relax_mask [256];
    bit           expect_idle;

    // Checker state
    int           beat_count;
    int           expect_index;
    bit           position_valid;
    bit           have_last_symbol;
    logic [7:0]   position_symbol;
    int           position_subcarrier;
    int           position_port;
    logic [7:0]   last_symbol;
    bit           sent_symbol [256];
    int           zero_beats [PORTS];
    int           tolerance [PORTS];
    longint       last_beat_cycle;
    logic [3:0]   strict_pending;
    bit           strict_armed;
    int           strict_skip;
    bit           strict_active;
    logic [7:0]   strict_symbol;
    logic [3:0]   strict_mask;
    bit           strict_done;
    int           tolerated;

    // Rate windows
    int           window_start  [4];
    int           window_end    [4];
    int           window_figure [4];
    int           window_minimum[4];
    realtime      window_start_time [4];
    realtime      window_end_time   [4];
    int           window_count;

    // Latency
    real          latency_worst;
    real          latency_rx_worst;
    realtime      latency_rx_time [16];
    realtime      latency_sync_time [16];
    int           latency_rx_beat [16];
    realtime      tile_first_time [int];

    // Equalizer handshake
    int           eq_ready_mode;
    int           eq_ready_percent;
    logic         held_valid;
    logic [293:0] held_beat;

    // MAC drivers
    int           next_symbol [PORTS];
    int           synced_symbol;
    bit           symbol_synced;
    int           gap_bytes [PORTS];
    int           beats_accepted [PORTS];
    int           frame_first_beat [PORTS];
    bit           frame_open [PORTS];
    bit           frame_maybe [PORTS];
    bit           port_done [PORTS];
    int           stall_run [PORTS];
    bit           transfer [PORTS];
    realtime      transfer_time [PORTS];

    // Input bursts
    bit           burst_active [PORTS];
    int           burst_beats [PORTS];
    int           burst_first_beats [PORTS];
    int           burst_last_beats [PORTS];
    realtime      burst_first_time [PORTS];
    realtime      burst_last_time [PORTS];

    // Counts since the last rst_n
    int           sure_packets [PORTS];
    int           sure_cuts [PORTS];
    int           maybe_frames [PORTS];
    int           maybe_cuts [PORTS];
    realtime      clk_reset_time;
    bit           clk_reset_seen;
    int           clk_reset_low_edges;
    int           clk_reset_high_edges;
    int           mac_reset_low_edges;
    int           mac_reset_high_edges;
    int           clear_delay [2];

    // ------------------------------------------------------------------------
    // Common functions
    // ------------------------------------------------------------------------

    function automatic void fail(string message);
        errors++;
        if (errors <= ERROR_PRINT_LIMIT) begin
            $display("ERROR: [cycle %0d] %s", cycle, message);
        end
    endfunction

    function automatic bit symbol_newer(logic [7:0] a, logic [7:0] b);
        logic [7:0] difference;
        difference = a - b;
        return difference >= 8'd1 && difference <= 8'd127;
    endfunction

    function automatic int lowest_port(logic [3:0] mask);
        for (int port = 0; port < PORTS; port++) begin
            if (mask[port]) begin
                return port;
            end
        end
        return -1;
    endfunction

    function automatic int next_port(logic [3:0] mask, int after);
        for (int port = after + 1; port < PORTS; port++) begin
            if (mask[port]) begin
                return port;
            end
        end
        return -1;
    endfunction

    function automatic logic [63:0] next_word(int thread, inout int pointer);
        while (pointer < SCRIPT_WORDS) begin
            if (script_memory[pointer] == 64'd0) begin
                return 64'd0;
            end
            if (int'(script_memory[pointer][63:60]) == thread) begin
                pointer++;
                return script_memory[pointer - 1];
            end
            pointer++;
        end
        return 64'd0;
    endfunction

    function automatic int tile_key(int port, logic [7:0] symbol, int subcarrier);
        return (port << 20) | (int'(symbol) << 12) | subcarrier;
    endfunction

    // ------------------------------------------------------------------------
    // Built-in case: framing
    // ------------------------------------------------------------------------

    // This run builds its own frames, script and expected beats. Its samples are
    // plain 16-bit, or 8-bit block floating point with small exponents, so each
    // output word follows from its input word alone. Its symbols 16 to 31 have
    // bit 4 set, which the file cases never use. Port 1 then sends 31 to 33,
    // port 2 sends 34, and port 1 sends 33 again after a reset.
    localparam int          FRAMING_CARRIER     = 20;
    localparam int          FRAMING_SUBCARRIERS = 12 * FRAMING_CARRIER;
    localparam int          FRAMING_FIRST       = 16;
    localparam logic [15:0] COMP_PLAIN          = 16'h0210;
    localparam logic [15:0] COMP_BFP8           = 16'h0008;
    localparam logic [15:0] COMP_ILLEGAL        = 16'h000A;
    localparam int          REG_CARRIER_PRBS    = 8'h00;
    localparam int          REG_STREAM_ENABLE   = 8'h01;
    localparam int          REG_COMP            = 8'h10;
    localparam int          TOP_ALIGN_TIMEOUT   = 8'h40;
    localparam int          TOP_PORT_ENABLE     = 8'h41;
    localparam int          TOP_CARRIER_PRBS    = 8'h42;

    logic [7:0]   frame_bytes [$];
    bit           dense;
    int           expected_symbols [$];
    int           build_words;
    int           build_frames;
    int           build_script;
    int           build_expect;
    int           build_packets [PORTS];
    int           build_discarded;
    int           build_errors;
    int           build_invalid;
    int           build_duplicates;

    function automatic void put_short(int value);
        frame_bytes.push_back(8'(value >> 8));
        frame_bytes.push_back(8'(value));
    endfunction

    function automatic void put_addresses();
        frame_bytes.delete();
        for (int i = 0; i < 12; i++) begin
            frame_bytes.push_back(8'h10 + 8'(i));
        end
    endfunction

    // Payload size is filled in by finish_ecpri
    function automatic int put_ecpri(logic [7:0] message);
        int header;
        header = frame_bytes.size();
        frame_bytes.push_back(8'h10);
        frame_bytes.push_back(message);
        put_short(0);
        return header;
    endfunction

    function automatic void finish_ecpri(int header);
        int size;
        size = frame_bytes.size() - header - 4;
        frame_bytes[header + 2] = 8'(size >> 8);
        frame_bytes[header + 3] = 8'(size);
    endfunction

    // Symbols 16 to 27 are slot 1 of subframe 0, and 28 to 33 slot 0 of subframe 1
    function automatic int put_iq_headers(int stream, int symbol);
        int header;
        put_short(16'hAEFE);
        header = put_ecpri(8'h00);
        put_short(stream);
        put_short(0);
        frame_bytes.push_back(8'h10);
        frame_bytes.push_back(8'h00);
        if (symbol < 28) begin
            frame_bytes.push_back(8'h00);
            frame_bytes.push_back(8'h40 | 8'(symbol - 14));
        end else begin
            frame_bytes.push_back(8'h10);
            frame_bytes.push_back(8'(symbol - 28));
        end
        return header;
    endfunction

    // 8-bit samples of the dense format, I then Q
    function automatic logic [15:0] dense_pair(int symbol, int stream, int subcarrier);
        logic [7:0] in_phase;
        logic [7:0] quadrature;
        in_phase = 8'(5 * subcarrier + 29 * stream + 3 * symbol);
        quadrature = 8'(11 * subcarrier) ^ 8'(stream << 4) ^ 8'(symbol);
        return {quadrature, in_phase};
    endfunction

    function automatic logic [31:0] sample_word(int symbol, int stream, int subcarrier, bit altered,
                                                bit dense_format);
        logic [15:0] in_phase;
        logic [15:0] quadrature;
        logic [15:0] pair;
        int exponent;
        if (dense_format) begin
            pair = dense_pair(symbol, stream, subcarrier);
            exponent = (subcarrier / 12) % 4;
            in_phase = 16'($signed(pair[7:0])) << exponent;
            quadrature = 16'($signed(pair[15:8])) << exponent;
        end else begin
            in_phase = {4'(symbol), 3'(stream), 9'(subcarrier)};
            quadrature = in_phase ^ (altered ? 16'h5A3C : 16'hA5C3);
        end
        return {quadrature, in_phase};
    endfunction

    function automatic void put_section(int stream, int symbol, int first, int count, bit altered);
        logic [31:0] word;
        logic [15:0] pair;
        int subcarrier;
        int count_byte;
        int identifier;
        identifier = (first * 8 + stream) & 12'hFFF;
        frame_bytes.push_back(8'(identifier >> 4));
        frame_bytes.push_back(8'((identifier & 15) << 4) | 8'(first >> 8));
        frame_bytes.push_back(8'(first));
        frame_bytes.push_back(8'(count));
        // The PRB count is read back from the header, which keeps the compiler
        // from unrolling every section of the case
        count_byte = frame_bytes.size() - 1;
        for (int index = 0; index < 12 * int'(frame_bytes[count_byte]); index++) begin
            subcarrier = 12 * first + index;
            if (dense && index % 12 == 0) begin
                frame_bytes.push_back(8'((subcarrier / 12) % 4));
            end
            if (dense) begin
                pair = dense_pair(symbol, stream, subcarrier);
                frame_bytes.push_back(pair[7:0]);
                frame_bytes.push_back(pair[15:8]);
            end else begin
                word = sample_word(symbol, stream, subcarrier, altered, 1'b0);
                put_short(int'(word[15:0]));
                put_short(int'(word[31:16]));
            end
        end
    endfunction

    // One frame of a stream: tile 0 and the 4 PRBs of tile 1
    function automatic void iq_frame(int stream, int symbol, bit altered);
        int header;
        put_addresses();
        header = put_iq_headers(stream, symbol);
        put_section(stream, symbol, 0, 16, altered);
        put_section(stream, symbol, 16, 4, altered);
        finish_ecpri(header);
    endfunction

    // One frame of a stream in sections of the given first PRBs and counts
    function automatic void split_frame(int port, int stream, int symbol, int firsts [$], int counts [$]);
        int header;
        put_addresses();
        header = put_iq_headers(stream, symbol);
        foreach (firsts[i]) begin
            put_section(stream, symbol, firsts[i], counts[i], 1'b0);
        end
        finish_ecpri(header);
        send(port, 0);
        build_packets[port]++;
    endfunction

    function automatic void script(int thread, logic [7:0] opcode, longint argument);
        script_memory[build_script] = {4'(thread), opcode, 52'(argument)};
        build_script++;
    endfunction

    // The frame is cut to length when one is given
    function automatic void send(int port, int length, bit error = 1'b0);
        logic [63:0] word;
        if (length > 0) begin
            frame_bytes = frame_bytes[0:length - 1];
        end
        for (int index = 0; index < (frame_bytes.size() + 7) / 8; index++) begin
            word = 64'd0;
            for (int lane = 0; lane < 8 && 8 * index + lane < frame_bytes.size(); lane++) begin
                word[8 * lane +: 8] = frame_bytes[8 * index + lane];
            end
            frame_memory[build_words + index] = word;
        end
        index_memory[2 * build_frames] = 64'(build_words) | (64'(frame_bytes.size()) << 24) | (64'(error) << 48);
        index_memory[2 * build_frames + 1] = 64'hFFF << 32;
        script(port, OP_SEND, build_frames);
        build_words += (frame_bytes.size() + 7) / 8;
        build_frames++;
    endfunction

    // Records as address << 16 | data
    function automatic void send_config(int port, int records [$]);
        int header;
        put_addresses();
        put_short(16'hAEFE);
        header = put_ecpri(8'h3F);
        foreach (records[i]) begin
            frame_bytes.push_back(8'(records[i] >> 16));
            frame_bytes.push_back(8'h00);
            put_short(records[i] & 16'hFFFF);
        end
        finish_ecpri(header);
        while (frame_bytes.size() < 60) begin
            frame_bytes.push_back(8'h00);
        end
        send(port, 0);
        build_packets[port]++;
    endfunction

    function automatic void send_symbol(int symbol);
        for (int stream = 0; stream < 8; stream++) begin
            iq_frame(stream, symbol, 1'b0);
            send(0, 0);
            build_packets[0]++;
        end
        expect_symbol(symbol);
    endfunction

    // Expected beats are made as they are checked
    function automatic void expect_symbol(int symbol, int port = 0);
        expected_symbols.push_back(symbol | (int'(dense) << 8) | (port << 9));
        build_expect += FRAMING_SUBCARRIERS;
    endfunction

    function automatic logic [319:0] framing_record(int index);
        logic [255:0] words;
        int symbol;
        int port;
        int subcarrier;
        symbol = expected_symbols[index / FRAMING_SUBCARRIERS] & 8'hFF;
        port = (expected_symbols[index / FRAMING_SUBCARRIERS] >> 9) & 3;
        subcarrier = index % FRAMING_SUBCARRIERS;
        for (int stream = 0; stream < 8; stream++) begin
            words[32 * stream +: 32] = sample_word(symbol, stream, subcarrier, 1'b0,
                                                   expected_symbols[index / FRAMING_SUBCARRIERS][8]);
        end
        return {26'd0, 2'(port), 8'(symbol), 12'(subcarrier), 8'd0, 8'd0, words};
    endfunction

    function automatic void check_count(int port, int select, int value);
        script(CONTROL, OP_CHECK_STAT, port | (select << 4) | (value << 8) | (longint'(value) << 24));
    endfunction

    function automatic void build_framing();
        int header;
        int records [$];
        int lengths [$];
        int reset_lengths [$];
        int symbols [$];

        build_words = 0;
        build_frames = 0;
        build_script = 0;
        build_expect = 0;
        build_discarded = 0;
        build_errors = 0;
        build_invalid = 0;
        build_duplicates = 0;
        dense = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
            build_packets[port] = 0;
        end
        script(CONTROL, OP_WATCHDOG, 300000);
        script(CONTROL, OP_MODE, 0);
        script(CONTROL, OP_EQ_READY, 1);

        // Carrier of 20 PRBs on port 0 alone. Ports 1 and 2 write top settings,
        // port 2 later, so that each write stands alone.
        records = {(REG_CARRIER_PRBS << 16) | FRAMING_CARRIER, (TOP_PORT_ENABLE << 16) | 1,
                   (TOP_CARRIER_PRBS << 16) | FRAMING_CARRIER};
        for (int stream = 0; stream < 8; stream++) begin
            records.push_back(((REG_COMP + stream) << 16) | COMP_PLAIN);
        end
        send_config(0, records);
        records = {(TOP_ALIGN_TIMEOUT << 16) | 30000, (TOP_CARRIER_PRBS << 16) | FRAMING_CARRIER};
        send_config(1, records);
        records = {(TOP_ALIGN_TIMEOUT << 16) | 30000};
        script(2, OP_IDLE, 200);
        send_config(2, records);
        send_symbol(FRAMING_FIRST);
        script(CONTROL, OP_WAIT_EQ, build_expect);

        // Ethertype 0x8102 is no VLAN tag, so the eCPRI packet behind it is discarded
        put_addresses();
        put_short(16'h8102);
        put_short(16'h0005);
        header = put_iq_headers(0, FRAMING_FIRST + 1);
        put_section(0, FRAMING_FIRST + 1, 0, 16, 1'b1);
        put_section(0, FRAMING_FIRST + 1, 16, 4, 1'b1);
        finish_ecpri(header);
        send(0, 0);
        build_discarded++;

        // Ends inside a VLAN tag, and inside the ethertype
        put_addresses();
        put_short(16'h8100);
        frame_bytes.push_back(8'h00);
        send(0, 0);
        put_addresses();
        frame_bytes.push_back(8'hAE);
        send(0, 0);
        build_discarded += 2;

        // Truncated inside the application header, and inside a section header
        iq_frame(1, FRAMING_FIRST + 1, 1'b1);
        send(0, 22);
        iq_frame(1, FRAMING_FIRST + 1, 1'b1);
        send(0, 28);
        build_errors += 2;

        // Under an illegal compression code the rest of the packet is ignored,
        // so a section longer than the payload is no truncation
        records = {((REG_COMP + 5) << 16) | COMP_ILLEGAL};
        send_config(0, records);
        put_addresses();
        header = put_iq_headers(5, FRAMING_FIRST + 1);
        put_section(5, FRAMING_FIRST + 1, 0, 1, 1'b1);
        frame_bytes[header + 15] = 8'd16;
        finish_ecpri(header);
        send(0, 0);
        build_packets[0]++;
        build_invalid++;
        records = {((REG_COMP + 5) << 16) | COMP_PLAIN};
        send_config(0, records);
        send_symbol(FRAMING_FIRST + 1);
        script(CONTROL, OP_WAIT_EQ, build_expect);

        // Stream 7 sends PRBs 16 and 17, then PRBs 14 to 17 across the tile
        // edge while the entry of the first section is still open. Stream 1
        // opens both tiles, so tile 1 takes the second slot. Stream 0 then
        // sends altered PRBs 16 to 19 in a packet that ends with in_error,
        // which must clear all four from the map before its good frame.
        for (int stream = 1; stream < 7; stream++) begin
            iq_frame(stream, FRAMING_FIRST + 2, 1'b0);
            send(0, 0);
            build_packets[0]++;
            if (stream == 1) begin
                put_addresses();
                header = put_iq_headers(0, FRAMING_FIRST + 2);
                put_section(0, FRAMING_FIRST + 2, 16, 4, 1'b1);
                finish_ecpri(header);
                send(0, 0, 1'b1);
                build_errors++;
                iq_frame(0, FRAMING_FIRST + 2, 1'b0);
                send(0, 0);
                build_packets[0]++;
            end
        end
        put_addresses();
        header = put_iq_headers(7, FRAMING_FIRST + 2);
        put_section(7, FRAMING_FIRST + 2, 16, 2, 1'b0);
        put_section(7, FRAMING_FIRST + 2, 14, 4, 1'b0);
        put_section(7, FRAMING_FIRST + 2, 0, 14, 1'b0);
        put_section(7, FRAMING_FIRST + 2, 18, 2, 1'b0);
        finish_ecpri(header);
        send(0, 0);
        build_packets[0]++;
        build_duplicates++;
        expect_symbol(FRAMING_FIRST + 2);
        script(CONTROL, OP_WAIT_EQ, build_expect);

        // Two symbols held in readout, then a layout record that waits for them,
        // with short frames and two more symbols queued behind it. Each short
        // frame is then whole in the parser's beat slots when its turn comes.
        script(CONTROL, OP_EQ_READY, 0);
        send_symbol(FRAMING_FIRST + 3);
        send_symbol(FRAMING_FIRST + 4);
        records = {(REG_STREAM_ENABLE << 16) | 8'hFF};
        send_config(0, records);
        lengths = {5, 8, 3, 10, 6, 7, 20, 4, 8, 2, 12, 1, 9, 8, 8, 8, 17, 6};
        foreach (lengths[i]) begin
            put_addresses();
            put_short(16'h0800);
            while (frame_bytes.size() < lengths[i]) begin
                frame_bytes.push_back(8'(i));
            end
            send(0, lengths[i]);
            build_discarded++;
        end
        send_symbol(FRAMING_FIRST + 5);
        send_symbol(FRAMING_FIRST + 6);
        script(CONTROL, OP_WAIT_STALL, 1 | (300 << 8));
        script(CONTROL, OP_EQ_READY, 2 | (50 << 8));
        script(CONTROL, OP_WAIT_EQ, build_expect);
        script(CONTROL, OP_EQ_READY, 1);

        // Dense samples meet a readout: with eq_ready low the later symbols of
        // each group of four wait for a slot, and their queued frames then
        // reach the scoreboard at up to one group a cycle during the readout
        records = {};
        for (int stream = 0; stream < 8; stream++) begin
            records.push_back(((REG_COMP + stream) << 16) | COMP_BFP8);
        end
        send_config(0, records);
        dense = 1'b1;
        for (int symbol = FRAMING_FIRST + 7; symbol < FRAMING_FIRST + 15; symbol += 4) begin
            script(CONTROL, OP_WAIT_EQ, build_expect);
            script(CONTROL, OP_EQ_READY, 0);
            send_symbol(symbol);
            send_symbol(symbol + 1);
            send_symbol(symbol + 2);
            send_symbol(symbol + 3);
            script(CONTROL, OP_WAIT_STALL, 1 | (300 << 8));
            script(CONTROL, OP_EQ_READY, 1);
        end
        script(CONTROL, OP_WAIT_EQ, build_expect);

        // Counters, and a status select that names no counter
        check_count(0, 0, build_packets[0]);
        check_count(0, 1, build_discarded);
        check_count(0, 2, build_errors);
        check_count(0, 3, build_duplicates);
        check_count(0, 4, 0);
        check_count(0, 5, build_invalid);
        check_count(0, 6, 0);
        check_count(0, 7, 0);
        check_count(0, 12, 0);

        // Port 1 alone, in sections whose PRB counts have bit 1 set, some of
        // them across the tile edge. The file cases give ports 1 to 3 only
        // sections of 1, 4 and 16 PRBs. With eq_ready low, two symbols are
        // held in readout, and the first section of the third, which
        // straddles the tile edge, waits until both slots are free.
        script(CONTROL, OP_SET_EVENT, 1);
        script(CONTROL, OP_EQ_READY, 0);
        script(1, OP_WAIT_EVENT, 1);
        records = {(REG_CARRIER_PRBS << 16) | FRAMING_CARRIER, (TOP_PORT_ENABLE << 16) | 2};
        for (int stream = 0; stream < 8; stream++) begin
            records.push_back(((REG_COMP + stream) << 16) | COMP_PLAIN);
        end
        send_config(1, records);
        dense = 1'b0;
        symbols = {FRAMING_FIRST + 15, FRAMING_FIRST + 16, FRAMING_FIRST + 17};
        foreach (symbols[i]) begin
            for (int stream = 0; stream < 8; stream += 2) begin
                if (i == 2 && stream == 0) begin
                    split_frame(1, stream, symbols[i], {12, 0, 3, 10, 18}, {6, 3, 7, 2, 2});
                end else begin
                    split_frame(1, stream, symbols[i], {0, 3, 10, 12, 18}, {3, 7, 2, 6, 2});
                end
                split_frame(1, stream + 1, symbols[i], {0, 2, 5, 15, 18}, {2, 3, 10, 3, 2});
            end
            expect_symbol(symbols[i], 1);
        end
        script(CONTROL, OP_WAIT_STALL, 2 | (300 << 8));
        script(CONTROL, OP_EQ_READY, 1);
        script(CONTROL, OP_WAIT_EQ, build_expect);
        check_count(1, 0, build_packets[1]);
        for (int select = 1; select < 8; select++) begin
            check_count(1, select, 0);
        end
        check_count(2, 0, build_packets[2]);

        // Port 2 alone. Stream 0 opens tile 0 in slot 0, then stream 1 sends
        // altered PRBs 0 to 3 in a packet that ends with in_error, whose
        // rollback must clear them from that slot before the good frame.
        script(CONTROL, OP_SET_EVENT, 2);
        script(2, OP_WAIT_EVENT, 2);
        records = {(REG_CARRIER_PRBS << 16) | FRAMING_CARRIER, (TOP_PORT_ENABLE << 16) | 4};
        for (int stream = 0; stream < 8; stream++) begin
            records.push_back(((REG_COMP + stream) << 16) | COMP_PLAIN);
        end
        send_config(2, records);
        for (int stream = 0; stream < 8; stream++) begin
            iq_frame(stream, FRAMING_FIRST + 18, 1'b0);
            send(2, 0);
            build_packets[2]++;
            if (stream == 0) begin
                put_addresses();
                header = put_iq_headers(1, FRAMING_FIRST + 18);
                put_section(1, FRAMING_FIRST + 18, 0, 4, 1'b1);
                finish_ecpri(header);
                send(2, 0, 1'b1);
            end
        end
        expect_symbol(FRAMING_FIRST + 18, 2);
        script(CONTROL, OP_WAIT_EQ, build_expect);
        check_count(2, 0, build_packets[2]);
        check_count(2, 2, 1);
        check_count(2, 3, 0);

        // rst_n alone with every port idle, at the minimum length and then at
        // 18 cycles, each time followed by port 1's last symbol again. The
        // parser holds the fields of its last section through the reset, and
        // the scoreboard must start empty, so the symbol is taken whole.
        // Stream 1 comes last with PRB 13 in a section of its own, and tile 0
        // must wait for it.
        reset_lengths = {16, 18};
        foreach (reset_lengths[i]) begin
            script(CONTROL, OP_RESET, RESET_CLK | (reset_lengths[i] << 8));
            script(CONTROL, OP_SET_EVENT, 3 + i);
            script(1, OP_WAIT_EVENT, 3 + i);
            build_packets[1] = 0;
            records = {(REG_CARRIER_PRBS << 16) | FRAMING_CARRIER, (TOP_PORT_ENABLE << 16) | 2,
                       (TOP_CARRIER_PRBS << 16) | FRAMING_CARRIER, (TOP_ALIGN_TIMEOUT << 16) | 30000};
            for (int stream = 0; stream < 8; stream++) begin
                records.push_back(((REG_COMP + stream) << 16) | COMP_PLAIN);
            end
            send_config(1, records);
            split_frame(1, 0, FRAMING_FIRST + 17, {0, 3, 10, 12, 18}, {3, 7, 2, 6, 2});
            for (int stream = 2; stream < 8; stream += 2) begin
                split_frame(1, stream, FRAMING_FIRST + 17, {0, 3, 10, 12, 18}, {3, 7, 2, 6, 2});
                split_frame(1, stream + 1, FRAMING_FIRST + 17, {0, 2, 5, 15, 18}, {2, 3, 10, 3, 2});
            end
            split_frame(1, 1, FRAMING_FIRST + 17, {14, 0, 13}, {6, 13, 1});
            expect_symbol(FRAMING_FIRST + 17, 1);
            script(CONTROL, OP_WAIT_EQ, build_expect);
            check_count(1, 0, build_packets[1]);
            for (int select = 1; select < 8; select++) begin
                check_count(1, select, 0);
            end
        end
        for (int port = 0; port < PORTS; port++) begin
            script(port, OP_END, 0);
        end
        script(CONTROL, OP_END, 0);
    endfunction

    // ------------------------------------------------------------------------
    // Start
    // ------------------------------------------------------------------------

    initial begin
        int pointer;
        logic [63:0] word;

        rst_n = 1'b0;
        mac_rst_n = 1'b0;
        test_mode = 1'b0;
        eq_ready = 1'b0;
        stat_port = 2'd0;
        stat_sel = 4'd0;
        for (int port = 0; port < PORTS; port++) begin
            rx_valid[port] = 1'b0;
            rx_data[port] = 64'd0;
            rx_keep[port] = 8'd0;
            rx_last[port] = 1'b0;
            rx_error[port] = 1'b0;
            next_symbol[port] = 0;
            gap_bytes[port] = 24;
            beats_accepted[port] = 0;
            frame_first_beat[port] = 0;
            frame_open[port] = 1'b0;
            frame_maybe[port] = 1'b0;
            port_done[port] = 1'b0;
            stall_run[port] = 0;
            transfer[port] = 1'b0;
            transfer_time[port] = 0.0;
            burst_active[port] = 1'b0;
            sure_packets[port] = 0;
            sure_cuts[port] = 0;
            maybe_frames[port] = 0;
            maybe_cuts[port] = 0;
            zero_beats[port] = 0;
            tolerance[port] = 0;
        end
        for (int i = 0; i < 256; i++) begin
            event_flag[i] = 1'b0;
            relax_mask[i] = 4'd0;
            sent_symbol[i] = 1'b0;
        end
        for (int i = 0; i < 16; i++) begin
            latency_rx_time[i] = 0.0;
            latency_sync_time[i] = 0.0;
            latency_rx_beat[i] = 0;
        end
        for (int i = 0; i < 4; i++) begin
            clk_edges[i] = 0.0;
        end
        cycle = 0;
        reset_end_cycle = 0;
        last_rx_cycle = 0;
        errors = 0;
        latency_worst = 0.0;
        latency_rx_worst = 0.0;
        eq_ready_mode = 0;
        eq_ready_percent = 100;
        held_valid = 1'b0;
        held_beat = '0;
        finished = 1'b0;
        drivers_start = 1'b0;
        synced_symbol = 0;
        symbol_synced = 1'b0;
        watchdog_cycles = 1000000;
        table_mode = 1'b0;
        rotate_streams = 1'b0;
        tolerate_terminator = 1'b0;
        carrier_prbs = 273;
        port_mask = 4'hF;
        strict_default = 4'hF;
        expect_idle = 1'b0;
        beat_count = 0;
        expect_index = 0;
        expect_total = 0;
        position_valid = 1'b0;
        have_last_symbol = 1'b0;
        position_symbol = 8'd0;
        position_subcarrier = 0;
        position_port = 0;
        last_symbol = 8'd0;
        last_beat_cycle = 0;
        strict_pending = 4'd0;
        strict_armed = 1'b0;
        strict_skip = 0;
        strict_active = 1'b0;
        strict_symbol = 8'd0;
        strict_mask = 4'd0;
        strict_done = 1'b0;
        tolerated = 0;
        window_count = 0;
        clk_reset_time = 0.0;
        clk_reset_seen = 1'b0;
        clk_reset_low_edges = 0;
        clk_reset_high_edges = 100;
        mac_reset_low_edges = 0;
        mac_reset_high_edges = 100;
        clear_delay[0] = -1;
        clear_delay[1] = -1;

        // Files; words past a file's end must read as zero, also after a random fill
        for (int i = 0; i < FRAME_WORDS; i++) begin
            frame_memory[i] = 64'd0;
        end
        for (int i = 0; i < INDEX_WORDS; i++) begin
            index_memory[i] = 64'd0;
        end
        for (int i = 0; i < SCRIPT_WORDS; i++) begin
            script_memory[i] = 64'd0;
        end
        for (int i = 0; i < EXPECT_WORDS; i++) begin
            expect_memory[i] = 320'd0;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        built_in = (test_name == "framing");
        if (built_in) begin
            build_framing();
        end else begin
            $readmemh({"tests/cases/", test_name, "_script.hex"}, script_memory);
        end
        data_name = test_name;
        pointer = 0;
        forever begin
            word = next_word(CONTROL, pointer);
            if (word == 64'd0) begin
                break;
            end
            if (word[59:52] == OP_DATA_SET && word[3:0] == 4'd1) begin
                data_name = "workload";
            end
            if (word[59:52] == OP_WAIT_EQ && int'(word[31:0]) > expect_total) begin
                expect_total = int'(word[31:0]);
            end
            if (word[59:52] == OP_WATCHDOG) begin
                watchdog_cycles = longint'(word[31:0]);
            end
        end
        if (script_memory[0] == 64'd0) begin
            $display("ERROR: no script for test %s", test_name);
            $display("BENCH FAIL");
            $finish;
        end
        if (!built_in) begin
            $readmemh({"tests/cases/", data_name, "_frames.hex"}, frame_memory);
            $readmemh({"tests/cases/", data_name, "_index.hex"}, index_memory);
            $readmemh({"tests/cases/", data_name, "_expect.hex"}, expect_memory);
        end
        if (index_memory[0] == 64'd0 && index_memory[1] == 64'd0) begin
            $display("ERROR: no frames for data set %s", data_name);
            $display("BENCH FAIL");
            $finish;
        end
        $display("test %s, data set %s, clk period %0.3f ns", test_name, data_name, clk_period);

        // Power-up: both resets together, longer than either minimum
        repeat (40) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        mac_rst_n = 1'b1;
        repeat (30) @(posedge clk);
        reset_end_cycle = cycle;
        last_rx_cycle = cycle;
        last_beat_cycle = cycle;

        drivers_start = 1'b1;
        control_thread();
    end

    // ------------------------------------------------------------------------
    // Cycle count, watchdog, reset edge counts
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            clk_reset_low_edges <= 0;
            clk_reset_high_edges <= clk_reset_high_edges + 1;
        end else begin
            clk_reset_low_edges <= clk_reset_low_edges + 1;
            clk_reset_high_edges <= 0;
        end
        if (!finished && cycle - reset_end_cycle > watchdog_cycles && reset_end_cycle != 0) begin
            $display("ERROR: watchdog after %0d cycles, %0d beats checked", cycle - reset_end_cycle, beat_count);
            report_progress();
            $display("BENCH FAIL");
            $finish;
        end
        if (!finished && reset_end_cycle != 0 && cycle - last_rx_cycle > PROGRESS_LIMIT &&
            cycle - last_beat_cycle > PROGRESS_LIMIT) begin
            $display("ERROR: no beat and no MAC transfer for %0d cycles, %0d beats checked", PROGRESS_LIMIT,
                     beat_count);
            report_progress();
            $display("BENCH FAIL");
            $finish;
        end
    end

    // First clk edge after a marked MAC beat, which the driver learns of up to two clk edges later
    realtime clk_edges [4];

    always @(posedge clk) begin
        clk_edges[3] = clk_edges[2];
        clk_edges[2] = clk_edges[1];
        clk_edges[1] = clk_edges[0];
        clk_edges[0] = $realtime;
        for (int i = 0; i < 16; i++) begin
            if (latency_rx_time[i] != 0.0 && latency_sync_time[i] == 0.0) begin
                for (int edge_index = 0; edge_index < 4; edge_index++) begin
                    if (clk_edges[edge_index] > latency_rx_time[i]) begin
                        latency_sync_time[i] = clk_edges[edge_index];
                    end
                end
            end
        end
    end

    function automatic void report_progress();
        for (int port = 0; port < PORTS; port++) begin
            $display("  port %0d: %0d beats accepted, rx_valid %0b rx_ready %0b, next symbol %0d, done %0b",
                     port, beats_accepted[port], rx_valid[port], rx_ready[port], next_symbol[port], port_done[port]);
        end
        $display("  expected record %0d of %0d, position valid %0b symbol %0d subcarrier %0d port %0d",
                 expect_index, expect_total, position_valid, position_symbol, position_subcarrier, position_port);
    endfunction

    // ------------------------------------------------------------------------
    // MAC side checks
    // ------------------------------------------------------------------------

    always @(posedge mac_clk) begin
        if (mac_rst_n) begin
            mac_reset_low_edges <= 0;
            mac_reset_high_edges <= mac_reset_high_edges + 1;
        end else begin
            mac_reset_low_edges <= mac_reset_low_edges + 1;
            mac_reset_high_edges <= 0;
        end
        for (int port = 0; port < PORTS; port++) begin

            // Transfers as the FIFO sees them, read by the drivers at the falling edge
            transfer[port] = rx_valid[port] && rx_ready[port];
            if (transfer[port]) begin
                transfer_time[port] = $realtime;
            end
            if (transfer[port] && burst_active[port]) begin
                burst_beats[port]++;
                if (rx_last[port] && burst_first_beats[port] < 0 && burst_beats[port] >= BURST_SETTLE) begin
                    burst_first_beats[port] = burst_beats[port];
                    burst_first_time[port] = $realtime;
                end else if (rx_last[port] && burst_first_beats[port] >= 0) begin
                    burst_last_beats[port] = burst_beats[port];
                    burst_last_time[port] = $realtime;
                end
            end
            if (rx_valid[port] && rx_ready[port]) begin
                last_rx_cycle <= cycle;
                if (mac_reset_low_edges >= 3 || (mac_rst_n && mac_reset_high_edges < 2)) begin
                    fail($sformatf("port %0d accepted a beat while mac_rst_n holds the write side in reset", port));
                end
            end
            if (rx_valid[port] && !rx_ready[port]) begin
                stall_run[port] <= stall_run[port] + 1;
            end else begin
                stall_run[port] <= 0;
            end
            if (!mac_rst_n && mac_reset_low_edges >= 3 && rx_ready[port]) begin
                fail($sformatf("rx%0d_ready high during mac_rst_n", port));
            end
        end
    end

    // ------------------------------------------------------------------------
    // MAC drivers
    // ------------------------------------------------------------------------

    function automatic logic [63:0] patch_byte(logic [63:0] word, int lane, logic [7:0] value);
        logic [63:0] result;
        result = word;
        result[8 * lane +: 8] = value;
        return result;
    endfunction

    function automatic void frame_start(int port);
        frame_open[port] = 1'b1;
        frame_first_beat[port] = beats_accepted[port];
        frame_maybe[port] = clk_reset_seen && ($realtime - clk_reset_time) < 12.0 * clk_period;
    endfunction

    function automatic void frame_end(int port);
        frame_open[port] = 1'b0;
        if (frame_maybe[port]) begin
            maybe_frames[port]++;
        end else begin
            sure_packets[port]++;
        end
    endfunction

    function automatic void frame_cut(int port);
        frame_open[port] = 1'b0;
        tolerance[port]++;
        if (frame_maybe[port] || !rst_n || clk_reset_high_edges < 60) begin
            maybe_cuts[port]++;
        end else begin
            sure_cuts[port]++;
        end
    endfunction

    // Each port has its own copy of the driver tasks, whose variables are static
    for (genvar g = 0; g < PORTS; g++) begin : mac_port

        localparam int port = g;

        // Drivers change their outputs at the falling edge, after the rising edge's transfer is known
        task idle_cycles(int count);
            rx_valid[port] = 1'b0;
            repeat (count) @(negedge mac_clk);
        endtask

        task send_frame(int frame, bit patch_symbol, int symbol, bit patch_eaxc, int eaxc);
            logic [63:0] header;
            logic [63:0] extra;
            int start;
            int length;
            int patch;
            int words;
            int slow_gap;
            int slow_first;
            int slow_last;
            int mark_word;
            int mark_id;
            bit error_flag;
            bit accepted_any;
            int frame_id;
            int frame_symbol;
            logic [7:0] patch_value [5];
            int patch_offset [5];
            int patch_count;
            logic [63:0] word;
            bit accepted;
            int idle;

            header = index_memory[2 * frame];
            extra = index_memory[2 * frame + 1];
            start = int'(header[23:0]);
            length = int'(header[39:24]);
            patch = int'(header[47:40]);
            error_flag = header[48];
            slow_gap = int'(extra[7:0]);
            slow_first = int'(extra[19:8]);
            slow_last = int'(extra[31:20]);
            mark_word = int'(extra[43:32]);
            mark_id = int'(extra[47:44]);
            words = (length + 7) / 8;

            // Symbol fields and eAxC of a template frame
            patch_count = 0;
            if (patch != 0 && patch_symbol) begin
                frame_id = (symbol / 280) % 256;
                frame_symbol = symbol % 280;
                patch_offset[0] = patch;
                patch_value[0] = 8'(frame_id);
                patch_offset[1] = patch + 1;
                patch_value[1] = 8'((frame_symbol / 28) << 4);
                patch_offset[2] = patch + 2;
                patch_value[2] = 8'((((frame_symbol % 28) / 14) << 6) | (frame_symbol % 14));
                patch_count = 3;
                sent_symbol[symbol % 256] = 1'b1;
            end
            if (patch != 0 && patch_eaxc) begin
                patch_offset[patch_count] = patch - 5;
                patch_value[patch_count] = 8'(eaxc >> 8);
                patch_offset[patch_count + 1] = patch - 4;
                patch_value[patch_count + 1] = 8'(eaxc);
                patch_count += 2;
            end

            accepted_any = 1'b0;
            for (int index = 0; index < words; index++) begin
                word = frame_memory[start + index];
                for (int i = 0; i < patch_count; i++) begin
                    if (patch_offset[i] / 8 == index) begin
                        word = patch_byte(word, patch_offset[i] % 8, patch_value[i]);
                    end
                end
                if (slow_gap != 0 && index > 0 && index >= slow_first && index <= slow_last) begin
                    idle_cycles(slow_gap);
                end
                rx_data[port] = word;
                rx_keep[port] = (index == words - 1) ? 8'((1 << (length - 8 * index)) - 1) : 8'hFF;
                rx_last[port] = (index == words - 1);
                rx_error[port] = (index == words - 1) && error_flag;
                rx_valid[port] = 1'b1;
                accepted = 1'b0;
                while (!accepted) begin
                    @(negedge mac_clk);
                    if (transfer[port]) begin
                        accepted = 1'b1;
                    end else if (!mac_rst_n && accepted_any) begin
                        // The MAC drops a frame cut by its reset
                        rx_valid[port] = 1'b0;
                        frame_cut(port);
                        return;
                    end
                end
                beats_accepted[port]++;
                if (index == 0) begin
                    frame_start(port);
                    accepted_any = 1'b1;
                end
                if (index == mark_word) begin
                    latency_rx_time[mark_id] = transfer_time[port];
                    latency_rx_beat[mark_id] = beats_accepted[port];
                end
            end
            rx_valid[port] = 1'b0;
            frame_end(port);

            // Preamble, FCS and interframe gap
            if (gap_bytes[port] != 0) begin
                idle = (length + gap_bytes[port] + 7) / 8 - words;
                if (idle > 0) begin
                    idle_cycles(idle);
                end
            end
        endtask

        task port_thread();
            int pointer;
            logic [63:0] word;
            int first;
            int count;
            int frame;
            int highest;
            bit stop;

            pointer = 0;
            forever begin
                word = next_word(port, pointer);
                if (word == 64'd0 || word[59:52] == OP_END) begin
                    break;
                end
                case (word[59:52])
                    OP_SEND: begin
                        send_frame(int'(word[15:0]), 1'b0, 0, 1'b0, 0);
                    end
                    OP_IDLE: begin
                        idle_cycles(int'(word[31:0]));
                    end
                    OP_WAIT_EVENT: begin
                        wait (event_flag[word[7:0]]);
                        @(negedge mac_clk);
                    end
                    OP_SET_EVENT: begin
                        event_flag[word[7:0]] = 1'b1;
                    end
                    OP_GAP: begin
                        gap_bytes[port] = int'(word[7:0]);
                    end
                    OP_SET_SYMBOL: begin
                        next_symbol[port] = int'(word[31:0]);
                    end
                    OP_MAC_PERIOD: begin
                        mac_half = word[31:0] == 0 ? MAC_HALF_PERIOD : real'(word[31:0]) / 2000.0;
                    end
                    OP_BURST_BEGIN: begin
                        burst_beats[port] = 0;
                        burst_first_beats[port] = -1;
                        burst_last_beats[port] = -1;
                        burst_active[port] = 1'b1;
                    end
                    OP_BURST_END: begin
                        burst_active[port] = 1'b0;
                        report_burst(port, int'(word[3:0]));
                    end
                    OP_SYNC_SYMBOL: begin
                        if (!symbol_synced) begin
                            highest = next_symbol[port];
                            for (int other = 0; other < PORTS; other++) begin
                                if (next_symbol[other] > highest) begin
                                    highest = next_symbol[other];
                                end
                            end
                            synced_symbol = highest + 1;
                            symbol_synced = 1'b1;
                        end
                        next_symbol[port] = synced_symbol;
                    end
                    OP_PASS_ROTATED, OP_LOOP: begin
                        first = int'(word[15:0]);
                        count = int'(word[31:16]);
                        stop = 1'b0;
                        while (!stop) begin
                            for (int i = 0; i < count && !stop; i++) begin
                                frame = first + (i / 8) * 8 + (i % 8 + port) % 8;
                                send_frame(frame, 1'b1, next_symbol[port], 1'b1, i % 8);
                                if (word[59:52] == OP_LOOP && event_flag[word[39:32]]) begin
                                    stop = 1'b1;
                                end
                            end
                            next_symbol[port]++;
                            if (word[59:52] == OP_PASS_ROTATED) begin
                                stop = 1'b1;
                            end
                        end
                    end
                    default: begin
                        fail($sformatf("port %0d: unknown opcode %02x", port, word[59:52]));
                    end
                endcase
            end
            rx_valid[port] = 1'b0;
            port_done[port] = 1'b1;
        endtask

        initial begin
            wait (drivers_start);
            port_thread();
        end

    end

    // ------------------------------------------------------------------------
    // Equalizer side
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        case (eq_ready_mode)
            0: eq_ready <= 1'b0;
            1: eq_ready <= 1'b1;
            default: eq_ready <= ($urandom_range(99) < eq_ready_percent);
        endcase
    end

    always @(posedge clk) begin
        logic [293:0] beat;
        beat = {eq_port, eq_symbol, eq_subcarrier, eq_missing, eq_missing, eq_data};

        // A beat held by eq_ready low stays unchanged
        if (held_valid && rst_n && clk_reset_high_edges > 8) begin
            if (!eq_valid) begin
                fail("eq_valid fell before the beat was taken");
            end else if (beat != held_beat) begin
                fail("eq beat changed before it was taken");
            end
        end
        held_valid <= eq_valid && !eq_ready;
        held_beat <= beat;

        if (!rst_n && clk_reset_low_edges >= 4 && eq_valid) begin
            fail("eq_valid high during rst_n");
        end
        if (eq_valid && eq_ready) begin
            last_beat_cycle <= cycle;
            check_beat(int'(eq_port), eq_symbol, int'(eq_subcarrier), eq_missing, eq_data);
        end
    end

    function automatic void check_beat(int port, logic [7:0] symbol, int subcarrier, logic [7:0] missing,
                                       logic [255:0] data);
        if (expect_idle) begin
            fail($sformatf("beat port %0d symbol %0d subcarrier %0d while every port is idle", port, symbol,
                           subcarrier));
        end
        for (int i = 0; i < window_count; i++) begin
            if (beat_count == window_start[i]) begin
                window_start_time[i] = $realtime;
            end
            if (beat_count == window_end[i]) begin
                window_end_time[i] = $realtime;
            end
        end
        if (missing == 8'hFF && data == 256'd0) begin
            zero_beats[port]++;
        end
        if (table_mode) begin
            check_table_beat(port, symbol, subcarrier, missing, data);
        end else begin
            check_sequence_beat(port, symbol, subcarrier, missing, data);
        end
        beat_count++;
    endfunction

    function automatic void check_sequence_beat(int port, logic [7:0] symbol, int subcarrier, logic [7:0] missing,
                                                logic [255:0] data);
        logic [319:0] record;
        logic [31:0]  expected;
        logic [31:0]  actual;
        logic [7:0]   uncertain;
        int           key;

        if (subcarrier % TILE_SUBCARRIERS == 0) begin
            key = tile_key(port, symbol, subcarrier);
            if (!tile_first_time.exists(key)) begin
                tile_first_time[key] = $realtime;
            end
        end
        if (expect_index >= expect_total) begin
            fail($sformatf("beat port %0d symbol %0d subcarrier %0d after the last expected beat", port, symbol,
                           subcarrier));
            return;
        end
        record = built_in ? framing_record(expect_index) : expect_memory[expect_index];
        expect_index++;
        if (port != int'(record[293:292]) || symbol != record[291:284] || subcarrier != int'(record[283:272])) begin
            fail($sformatf("beat %0d: port %0d symbol %0d subcarrier %0d, expected port %0d symbol %0d subcarrier %0d",
                           expect_index - 1, port, symbol, subcarrier, record[293:292], record[291:284],
                           record[283:272]));
            return;
        end
        uncertain = record[271:264];
        for (int stream = 0; stream < 8; stream++) begin
            expected = record[32 * stream +: 32];
            actual = data[32 * stream +: 32];
            if (uncertain[stream]) begin
                if (missing[stream] ? actual != 32'd0 : actual != expected) begin
                    fail($sformatf("beat %0d port %0d symbol %0d subcarrier %0d stream %0d: %08x flag %0b, expected %08x or a flagged zero",
                                   expect_index - 1, port, symbol, subcarrier, stream, actual, missing[stream],
                                   expected));
                end
            end else if (missing[stream] != record[256 + stream] || actual != expected) begin
                fail($sformatf("beat %0d port %0d symbol %0d subcarrier %0d stream %0d: %08x flag %0b, expected %08x flag %0b",
                               expect_index - 1, port, symbol, subcarrier, stream, actual, missing[stream], expected,
                               record[256 + stream]));
            end
        end
    endfunction

    function automatic void check_table_beat(int port, logic [7:0] symbol, int subcarrier, logic [7:0] missing,
                                             logic [255:0] data);
        int          expected_port;
        int          expected_subcarrier;
        logic [7:0]  expected_symbol;
        logic [255:0] entry;
        logic [31:0] expected;
        logic [31:0] actual;
        logic [3:0]  strict;
        int          source;

        // Order
        if (!position_valid) begin
            if (subcarrier != 0 || port != lowest_port(port_mask) ||
                (have_last_symbol && !symbol_newer(symbol, last_symbol))) begin
                fail($sformatf("symbol start: port %0d symbol %0d subcarrier %0d after symbol %0d", port, symbol,
                               subcarrier, last_symbol));
            end
            if (!sent_symbol[symbol]) begin
                fail($sformatf("symbol %0d was never sent", symbol));
            end
            strict_active = strict_armed && strict_skip == 0;
            if (strict_armed && strict_skip > 0) begin
                strict_skip--;
            end else begin
                strict_armed = 1'b0;
            end
            strict_symbol = symbol;
            if (strict_active) begin
                strict_mask = strict_pending;
            end
        end else begin
            expected_symbol = position_symbol;
            expected_port = next_port(port_mask, position_port);
            expected_subcarrier = position_subcarrier;
            if (expected_port < 0) begin
                expected_port = lowest_port(port_mask);
                expected_subcarrier++;
            end
            if (port != expected_port || symbol != expected_symbol || subcarrier != expected_subcarrier) begin
                fail($sformatf("order: port %0d symbol %0d subcarrier %0d, expected port %0d symbol %0d subcarrier %0d",
                               port, symbol, subcarrier, expected_port, expected_symbol, expected_subcarrier));
            end
        end
        position_valid = 1'b1;
        position_symbol = symbol;
        position_subcarrier = subcarrier;
        position_port = port;
        if (subcarrier >= 12 * carrier_prbs - 1 && next_port(port_mask, port) < 0) begin
            position_valid = 1'b0;
            have_last_symbol = 1'b1;
            last_symbol = symbol;
            if (strict_active && symbol == strict_symbol) begin
                strict_done = 1'b1;
                strict_active = 1'b0;
            end
        end

        // Data
        if (subcarrier >= 12 * carrier_prbs) begin
            fail($sformatf("subcarrier %0d beyond the carrier", subcarrier));
            return;
        end
        entry = expect_memory[subcarrier][255:0];
        for (int stream = 0; stream < 8; stream++) begin
            source = rotate_streams ? (stream + port) % 8 : stream;
            expected = entry[32 * source +: 32];
            actual = data[32 * stream +: 32];
            if (missing[stream]) begin
                if (actual != 32'd0) begin
                    fail($sformatf("port %0d symbol %0d subcarrier %0d stream %0d flagged but %08x", port, symbol,
                                   subcarrier, stream, actual));
                end
            end else if (actual != expected) begin
                if (tolerate_terminator && tolerance[port] > 0 && subcarrier % 12 >= 8) begin
                    tolerated++;
                    $display("note: port %0d symbol %0d subcarrier %0d stream %0d holds %08x for %08x, a tile completed by a terminator beat",
                             port, symbol, subcarrier, stream, actual, expected);
                    if (subcarrier % 12 == 11) begin
                        tolerance[port]--;
                    end
                end else begin
                    fail($sformatf("port %0d symbol %0d subcarrier %0d stream %0d: %08x, expected %08x", port, symbol,
                                   subcarrier, stream, actual, expected));
                end
            end
        end
        strict = strict_default & ~relax_mask[symbol];
        if (strict_active && symbol == strict_symbol) begin
            strict = strict | strict_mask;
        end
        if (strict[port] && missing != 8'd0) begin
            fail($sformatf("port %0d symbol %0d subcarrier %0d flagged %02x in a complete symbol", port, symbol,
                           subcarrier, missing));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Status reads
    // ------------------------------------------------------------------------

    task automatic read_stat(int port, int select, output int value);
        @(posedge clk);
        stat_port <= 2'(port);
        stat_sel <= 4'(select);
        repeat (6) @(posedge clk);
        value = int'(stat_count);
    endtask

    task automatic check_stat(int port, int select, int low, int high);
        int value;
        read_stat(port, select, value);
        if (value < low || value > high) begin
            if (low == high) begin
                fail($sformatf("counter %0d of port %0d is %0d, expected %0d", select, port, value, low));
            end else begin
                fail($sformatf("counter %0d of port %0d is %0d, expected %0d to %0d", select, port, value, low,
                               high));
            end
        end
    endtask

    task automatic check_counts();
        int packets;
        int discarded;
        int bad;
        int invalid;
        for (int port = 0; port < PORTS; port++) begin
            read_stat(port, 0, packets);
            read_stat(port, 1, discarded);
            read_stat(port, 2, bad);
            read_stat(port, 5, invalid);
            $display("port %0d: packets %0d (sure %0d, maybe %0d), discarded %0d, error %0d (cuts %0d, maybe %0d), invalid %0d",
                     port, packets, sure_packets[port], maybe_frames[port], discarded, bad, sure_cuts[port],
                     maybe_cuts[port], invalid);
            if (packets < sure_packets[port] || packets > sure_packets[port] + maybe_frames[port]) begin
                fail($sformatf("port %0d counted %0d packets, expected %0d to %0d", port, packets,
                               sure_packets[port], sure_packets[port] + maybe_frames[port]));
            end
            // A cut frame ends with the terminator: bad, or discarded when cut inside its headers
            if (discarded + bad < sure_cuts[port] || discarded + bad > sure_cuts[port] + maybe_cuts[port]) begin
                fail($sformatf("port %0d counted %0d discarded and %0d bad frames, expected %0d to %0d together",
                               port, discarded, bad, sure_cuts[port], sure_cuts[port] + maybe_cuts[port]));
            end
            if (invalid > sure_cuts[port] + maybe_cuts[port]) begin
                fail($sformatf("port %0d counted %0d invalid sections", port, invalid));
            end
            check_stat(port, 3, 0, 0);
            check_stat(port, 4, 0, 0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic apply_reset(logic [63:0] word);
        int which;
        int clk_length;
        int mac_length;
        int start;
        int delay;
        int value;

        which = int'(word[1:0]);
        clk_length = int'(word[15:8]);
        mac_length = int'(word[23:16]);
        start = int'(word[27:24]);
        delay = int'(word[51:32]);

        // Start state
        case (start)
            1: begin
                repeat ($urandom_range(delay)) @(posedge clk);
            end
            2: begin
                do begin
                    @(negedge mac_clk);
                end while (!transfer[0]);
                repeat (delay) @(posedge clk);
            end
            default: begin
                @(posedge clk);
            end
        endcase

        // Pins change away from the clock edges
        #0.1;
        if ((which & RESET_CLK) != 0) begin
            rst_n = 1'b0;
            clock_reset_begin();
        end
        if ((which & RESET_MAC) != 0) begin
            mac_rst_n = 1'b0;
        end
        fork
            begin
                if ((which & RESET_CLK) != 0) begin
                    repeat (clk_length) @(posedge clk);
                    #0.1;
                    rst_n = 1'b1;

                    // Beats may still leave until the reset reaches the logic, so the order restarts here
                    position_valid = 1'b0;
                    have_last_symbol = 1'b0;
                    for (int port = 0; port < PORTS; port++) begin
                        zero_beats[port] = 0;
                    end

                    // Access in the first cycle after the reset
                    @(posedge clk);
                    stat_port <= 2'd1;
                    stat_sel <= 4'd2;
                    repeat (7) @(posedge clk);
                    value = int'(stat_count);
                    if (value != 0) begin
                        fail($sformatf("error counter of port 1 reads %0d right after rst_n", value));
                    end
                end
            end
            begin
                if ((which & RESET_MAC) != 0) begin
                    repeat (mac_length) @(posedge mac_clk);
                    #0.1;
                    mac_rst_n = 1'b1;
                end
            end
        join
    endtask

    // rst_n at its minimum length while no frame is in flight, timed from the pin to the clearing of
    // a counter at stat_count; test_mode bypasses the synchronizer, so that path is two cycles shorter
    task automatic timed_reset(logic [63:0] word);
        int mode;
        int edges;
        int value;

        mode = int'(word[0]);
        @(posedge clk);
        stat_port <= 2'(word[5:4]);
        stat_sel <= 4'(word[11:8]);
        repeat (6) @(posedge clk);
        if (stat_count == 16'd0) begin
            fail($sformatf("timed reset: counter %0d of port %0d is already 0", word[11:8], word[5:4]));
        end
        test_mode = mode[0];
        repeat (4) @(posedge clk);

        #0.1;
        rst_n = 1'b0;
        clock_reset_begin();
        edges = 0;
        value = int'(stat_count);
        while (value != 0 && edges < 16) begin
            @(posedge clk);
            edges++;
            #0.1;
            value = int'(stat_count);
        end
        clear_delay[mode] = edges;
        $display("timed reset, test_mode %0d: stat_count cleared %0d cycles after rst_n fell", mode, edges);
        if (value != 0) begin
            fail($sformatf("timed reset, test_mode %0d: stat_count not cleared during rst_n", mode));
        end
        repeat (16 - edges) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        position_valid = 1'b0;
        have_last_symbol = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
            zero_beats[port] = 0;
        end
        repeat (4) @(posedge clk);
        test_mode = 1'b0;
        repeat (20) @(posedge clk);

        if (clear_delay[0] >= 0 && clear_delay[1] >= 0 && clear_delay[1] != clear_delay[0] - 2) begin
            fail($sformatf("rst_n reached the counters %0d cycles after the pin under test_mode and %0d without it",
                           clear_delay[1], clear_delay[0]));
        end
    endtask

    function automatic void clock_reset_begin();
        clk_reset_seen = 1'b1;
        clk_reset_time = $realtime;
        for (int port = 0; port < PORTS; port++) begin
            sure_packets[port] = 0;
            sure_cuts[port] = 0;
            maybe_frames[port] = 0;
            maybe_cuts[port] = 0;

            // A frame in flight, or one whose first beat may still sit in the FIFO, may be delivered
            if (frame_open[port] || beats_accepted[port] - frame_first_beat[port] < 9) begin
                frame_maybe[port] = 1'b1;
            end
            if (!frame_open[port] && beats_accepted[port] - frame_first_beat[port] < 9) begin
                maybe_frames[port]++;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Control thread
    // ------------------------------------------------------------------------

    task automatic control_thread();
        int pointer;
        logic [63:0] word;
        int value;
        int quiet;
        bit all;
        int mac_count;

        eq_ready_mode = 1;
        eq_ready_percent = 100;
        pointer = 0;
        forever begin
            word = next_word(CONTROL, pointer);
            if (word == 64'd0) begin
                fail("script ends without END");
                break;
            end
            if (word[59:52] == OP_END) begin
                break;
            end
            case (word[59:52])
                OP_WATCHDOG, OP_DATA_SET: begin
                end
                OP_EQ_READY: begin
                    eq_ready_mode = int'(word[1:0]);
                    eq_ready_percent = int'(word[15:8]);
                end
                OP_WAIT_EQ: begin
                    wait (beat_count >= int'(word[31:0]));
                    @(posedge clk);
                end
                OP_WAIT_CLK: begin
                    repeat (int'(word[31:0])) @(posedge clk);
                end
                OP_RESET: begin
                    apply_reset(word);
                end
                OP_RESET_TIMED: begin
                    timed_reset(word);
                end
                OP_CHECK_STAT: begin
                    check_stat(int'(word[1:0]), int'(word[7:4]), int'(word[23:8]), int'(word[39:24]));
                end
                OP_MODE: begin
                    table_mode = word[0];
                    carrier_prbs = int'(word[24:16]);
                    port_mask = word[31:28];
                    strict_default = word[35:32];
                    tolerate_terminator = word[36];
                    rotate_streams = word[37];
                end
                OP_RELAX: begin
                    relax_mask[word[7:0]] = word[11:8];
                end
                OP_WAIT_QUIET: begin
                    quiet = 0;
                    while (quiet < int'(word[31:0])) begin
                        @(posedge clk);
                        all = 1'b1;
                        for (int port = 0; port < PORTS; port++) begin
                            all &= !rx_valid[port];
                        end
                        quiet = (cycle - last_beat_cycle > 2 && all) ? quiet + 1 : 0;
                    end
                end
                OP_WAIT_STALL: begin
                    all = 1'b0;
                    while (!all) begin
                        @(posedge mac_clk);
                        all = 1'b1;
                        for (int port = 0; port < PORTS; port++) begin
                            if (word[port] && stall_run[port] < int'(word[31:8])) begin
                                all = 1'b0;
                            end
                        end
                    end
                end
                OP_RATE_WINDOW: begin
                    window_start[window_count] = int'(word[19:0]);
                    window_end[window_count] = int'(word[39:20]);
                    window_figure[window_count] = int'(word[43:40]);
                    window_minimum[window_count] = int'(word[51:44]);
                    window_start_time[window_count] = 0.0;
                    window_end_time[window_count] = 0.0;
                    window_count++;
                end
                OP_LATENCY: begin
                    latency_check(word);
                end
                OP_CHECK_COUNTS: begin
                    check_counts();
                end
                OP_WAIT_SYMBOL: begin
                    wait (strict_done);
                    @(posedge clk);
                end
                OP_SET_MASK: begin
                    port_mask = word[3:0];
                    carrier_prbs = int'(word[12:4]);
                end
                OP_CHECK_ZERO: begin
                    read_stat(int'(word[1:0]), 9, value);
                    $display("port %0d: zero_filled %0d, %0d zero beats seen", word[1:0], value, zero_beats[word[1:0]]);
                    if (word[8] ? value > zero_beats[word[1:0]] : value != zero_beats[word[1:0]]) begin
                        fail($sformatf("zero_filled of port %0d is %0d, %0d zero beats seen", word[1:0], value,
                                       zero_beats[word[1:0]]));
                    end
                end
                OP_CHECK_READY_LOW: begin
                    mac_count = 0;
                    while (mac_count < int'(word[31:0])) begin
                        @(posedge mac_clk);
                        for (int port = 0; port < PORTS; port++) begin
                            if (rx_ready[port]) begin
                                fail($sformatf("rx%0d_ready rose while the FIFO could not drain", port));
                            end
                        end
                        mac_count++;
                    end
                end
                OP_EXPECT_IDLE: begin
                    expect_idle = word[0];
                end
                OP_STRICT_NEXT: begin
                    strict_pending = word[3:0];
                    strict_skip = int'(word[7:4]);
                    strict_armed = 1'b1;
                    strict_done = 1'b0;
                end
                OP_SET_EVENT: begin
                    event_flag[word[7:0]] = 1'b1;
                end
                OP_WAIT_EVENT: begin
                    wait (event_flag[word[7:0]]);
                    @(posedge clk);
                end
                default: begin
                    fail($sformatf("control: unknown opcode %02x", word[59:52]));
                end
            endcase
        end
        finish_test();
    endtask

    // ------------------------------------------------------------------------
    // Latency and figures
    // ------------------------------------------------------------------------

    task automatic latency_check(logic [63:0] word);
        int          mark;
        int          port;
        logic [7:0]  symbol;
        int          subcarrier;
        int          key;
        real         raw;
        real         latency;

        mark = int'(word[3:0]);
        port = int'(word[5:4]);
        symbol = word[13:6];
        subcarrier = int'(word[25:14]);
        key = tile_key(port, symbol, subcarrier);
        if (!tile_first_time.exists(key) || latency_rx_time[mark] == 0.0) begin
            fail($sformatf("latency mark %0d: no beat for port %0d symbol %0d subcarrier %0d", mark, port, symbol,
                           subcarrier));
            return;
        end
        raw = (tile_first_time[key] - latency_rx_time[mark]) / clk_period;
        latency = $rtoi((tile_first_time[key] - latency_sync_time[mark]) / clk_period + 0.5) - FIFO_CYCLES;
        $display("latency port %0d symbol %0d subcarrier %0d: %0.1f cycles from the rx beat, %0.0f from in_*",
                 port, symbol, subcarrier, raw, latency);
        if (latency > latency_worst) begin
            latency_worst = latency;
        end
        if (raw > latency_rx_worst) begin
            latency_rx_worst = raw;
        end
    endtask

    // Input rate of a burst, printed and not judged
    function automatic void report_burst(int port, int burst);
        string name;
        int    beats;
        int    cycles;
        case (burst)
            0: name = "discarded";
            1: name = "config";
            default: name = "iq";
        endcase
        if (burst_last_beats[port] < 0) begin
            fail($sformatf("input burst %s of port %0d: %0d beats, too few frames to time", name, port,
                           burst_beats[port]));
            return;
        end
        beats = burst_last_beats[port] - burst_first_beats[port];
        cycles = $rtoi((burst_last_time[port] - burst_first_time[port]) / clk_period + 0.5);
        $display("input burst %s of port %0d: %0d beats sent, %0d taken in %0d cycles after the first %0d", name,
                 port, burst_beats[port], beats, cycles, burst_first_beats[port]);
        $display("FIGURE input_beats_%s %0d", name, beats);
        $display("FIGURE input_cycles_%s %0d", name, cycles);
    endfunction

    function automatic string figure_name(int figure);
        return figure == 0 ? "samples_per_cycle" : "stopped_port_samples_per_cycle";
    endfunction

    task automatic finish_test();
        real rate;
        string name;

        repeat (20) @(posedge clk);
        finished = 1'b1;
        if (!table_mode && expect_index != expect_total) begin
            fail($sformatf("%0d of %0d expected beats seen", expect_index, expect_total));
        end

        // Throughput windows
        for (int i = 0; i < window_count; i++) begin
            name = figure_name(window_figure[i]);
            if (window_end_time[i] <= window_start_time[i]) begin
                fail($sformatf("window %0d of beats %0d to %0d not completed", i, window_start[i], window_end[i]));
            end else begin
                rate = 8.0 * (window_end[i] - window_start[i]) * clk_period /
                       (window_end_time[i] - window_start_time[i]);
                $display("FIGURE %s %0.3f", name, rate);
                if (rate * 10.0 < window_minimum[i]) begin
                    fail($sformatf("%s %0.3f below %0.1f", name, rate, window_minimum[i] / 10.0));
                end
            end
        end
        if (latency_rx_worst > 0.0) begin
            $display("FIGURE latency_rx_cycles %0.1f", latency_rx_worst);
            $display("FIGURE latency_cycles %0.0f", latency_worst);
            if (latency_worst > LATENCY_LIMIT) begin
                fail($sformatf("latency %0.1f cycles over %0d", latency_worst, LATENCY_LIMIT));
            end
        end
        if (tolerated != 0) begin
            $display("note: %0d stream words tolerated after terminator beats", tolerated);
        end
        $display("FIGURE cycles %0d", cycle - reset_end_cycle);
        $display("%0d beats checked, %0d errors", beat_count, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

endmodule
