// ============================================================================
// nfhd_aligner.v - output sequencer across the four ports
// ============================================================================

module nfhd_aligner (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Settings
    input  wire [15:0]   align_timeout,
    input  wire [3:0]    port_enable,
    input  wire [11:0]   last_subcarrier,

    // Head beats of the four alignment buffers
    input  wire [3:0]    head_valid,
    input  wire [3:0]    head_fresh,
    input  wire [3:0]    head_match,
    input  wire [3:0]    head_older,
    input  wire [3:0]    head_newer,
    input  wire [31:0]   head_symbol,
    input  wire [31:0]   head_missing,
    input  wire [3:0]    old_drop,
    input  wire [1023:0] read_data,

    // Expected position and reads
    output reg  [7:0]    expected_symbol,
    output wire [51:0]   expected_subcarrier,
    output wire [3:0]    expected_change,
    output wire          drop_allowed,
    output wire [3:0]    serve_read,

    // Equalizer
    output reg           eq_valid,
    input  wire          eq_ready,
    output wire [255:0]  eq_data,
    output wire [1:0]    eq_port,
    output wire [11:0]   eq_subcarrier,
    output wire [7:0]    eq_symbol,
    output wire [7:0]    eq_missing,

    // Counters
    output wire [63:0]   old_count,
    output wire [63:0]   zero_count
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam BEAT_BITS     = 286;
    localparam CREDITS       = 3'd5;
    localparam SYMBOL_END    = 13'd4096;

    wire reset = !rst_n;

    // ------------------------------------------------------------------------
    // Sequencer state
    // ------------------------------------------------------------------------

    reg        resync;
    reg        has_last;
    reg [11:0] subcarrier;
    reg [1:0]  port;
    reg [3:0]  served;
    reg [3:0]  absent;
    reg [15:0] timer;
    reg        expired;
    reg [2:0]  credits;
    reg        departed;
    reg [12:0] port_subcarrier [0:3];

    assign expected_subcarrier = {port_subcarrier[3], port_subcarrier[2], port_subcarrier[1], port_subcarrier[0]};
    assign drop_allowed        = has_last | !resync;

    // ------------------------------------------------------------------------
    // Current port
    // ------------------------------------------------------------------------

    reg  [3:0] port_select;
    wire       enabled     = |(port_enable & port_select);
    wire       valid_now   = |(head_valid & port_select);
    wire       fresh_now   = |(head_fresh & port_select);
    wire       older_now   = |(head_older & port_select);
    wire       newer_now   = |(head_newer & port_select);
    wire       absent_now  = |(absent & port_select);
    wire [7:0] missing_now = head_missing[8*port +: 8];

    wire any_holding = |(head_valid & port_enable);
    wire credit_ok   = (credits != 3'd0) | departed;

    // Next enabled port, wrapping to the next subcarrier
    wire [3:0] above_mask = ~((4'b0010 << port) - 4'd1);
    wire [3:0] above      = port_enable & above_mask;
    wire       wrap       = (above == 4'd0);
    wire [3:0] candidates = wrap ? port_enable : above;
    wire [1:0] next_port  = candidates[0] ? 2'd0 :
                            candidates[1] ? 2'd1 :
                            candidates[2] ? 2'd2 :
                            candidates[3] ? 2'd3 : port;
    wire [1:0] first_port = port_enable[0] ? 2'd0 :
                            port_enable[1] ? 2'd1 :
                            port_enable[2] ? 2'd2 : 2'd3;

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    wire running     = !resync & (port_enable != 4'd0);
    wire head_ready  = valid_now & fresh_now;
    wire emit_read   = |serve_read;
    wire zero_newer  = head_ready & newer_now;
    wire zero_absent = absent_now & (!valid_now | (head_ready & older_now));
    wire zero_timer  = !valid_now & !absent_now & expired;
    wire emit_zero   = running & enabled & credit_ok & any_holding & (zero_newer | zero_absent | zero_timer);
    wire skip        = running & !enabled;
    wire issue       = emit_read | emit_zero;
    wire advance     = issue | skip;
    wire waiting     = running & enabled & !valid_now & !absent_now & any_holding;
    wire symbol_end  = advance & wrap & (subcarrier == last_subcarrier);

    // Reads are formed from flops in two gate levels, because each one steers
    // a whole alignment buffer in the same cycle.
    assign serve_read = port_select & port_enable & head_valid & head_fresh & head_match & {4{!resync & credit_ok}};

    // ------------------------------------------------------------------------
    // Symbol boundary
    // ------------------------------------------------------------------------

    // The oldest head symbol among the enabled ports that hold a beat
    wire [3:0] candidate = head_valid & port_enable;
    wire [3:0] settled;
    wire [3:0] oldest;

    genvar q;
    genvar r;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_oldest
            wire [3:0] beaten;

            for (r = 0; r < 4; r = r + 1) begin : g_other
                if (r != q) begin : g_compare
                    wire [7:0] distance = head_symbol[8*r +: 8] - head_symbol[8*q +: 8];
                    wire       tie_wins = (r < q) && (distance == 8'd0);

                    assign beaten[r] = candidate[r] & (distance[7] | tie_wins);
                end else begin : g_self
                    assign beaten[r] = 1'b0;
                end
            end

            assign oldest[q]  = candidate[q] & (beaten == 4'd0);
            assign settled[q] = !candidate[q] | !has_last | (head_fresh[q] & !head_older[q]);
        end
    endgenerate

    // Ties go to the lowest port, so oldest is one-hot
    wire [7:0] oldest_symbol = ({8{oldest[0]}} & head_symbol[7:0])   |
                               ({8{oldest[1]}} & head_symbol[15:8])  |
                               ({8{oldest[2]}} & head_symbol[23:16]) |
                               ({8{oldest[3]}} & head_symbol[31:24]);

    wire restart = resync & any_holding & (settled == 4'hF);

    // ------------------------------------------------------------------------
    // Sequencer registers
    // ------------------------------------------------------------------------

    wire [12:0] subcarrier_after = (subcarrier == last_subcarrier) ? SYMBOL_END : {1'b0, subcarrier} + 13'd1;

    assign expected_change[0] = restart | (advance & (port == 2'd0)) | (advance & wrap & !served[0]);
    assign expected_change[1] = restart | (advance & (port == 2'd1)) | (advance & wrap & !served[1]);
    assign expected_change[2] = restart | (advance & (port == 2'd2)) | (advance & wrap & !served[2]);
    assign expected_change[3] = restart | (advance & (port == 2'd3)) | (advance & wrap & !served[3]);

    always @(posedge clk) begin
        if (reset) begin
            resync          <= 1'b1;
            has_last        <= 1'b0;
            expected_symbol <= 8'd0;
            subcarrier      <= 12'd0;
            port            <= 2'd0;
            port_select     <= 4'b0001;
            served          <= 4'd0;
        end else if (restart) begin
            resync          <= 1'b0;
            expected_symbol <= oldest_symbol;
            subcarrier      <= 12'd0;
            port            <= first_port;
            port_select     <= 4'b0001 << first_port;
            served          <= 4'd0;
        end else if (advance) begin
            port        <= next_port;
            port_select <= 4'b0001 << next_port;
            if (symbol_end) begin
                resync   <= 1'b1;
                has_last <= 1'b1;
            end
            if (wrap) begin
                subcarrier <= subcarrier_after[11:0];
                served     <= 4'd0;
            end else begin
                served <= served | port_select;
            end
        end
    end

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_expected
            always @(posedge clk) begin
                if (reset) begin
                    port_subcarrier[q] <= SYMBOL_END;
                end else if (restart) begin
                    port_subcarrier[q] <= 13'd0;
                end else if (expected_change[q]) begin
                    port_subcarrier[q] <= subcarrier_after;
                end
            end
        end
    endgenerate

    // Absent ports, set at a timeout and cleared by a current beat
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_absent
            always @(posedge clk) begin
                if (reset) begin
                    absent[q] <= 1'b0;
                end else if (emit_zero & zero_timer & (port == q)) begin
                    absent[q] <= 1'b1;
                end else if (head_valid[q] & head_fresh[q] & !head_older[q]) begin
                    absent[q] <= 1'b0;
                end
            end
        end
    endgenerate

    // Alignment timeout; zero means 65536 cycles
    wire        timer_load = reset | advance | !waiting;
    wire [15:0] timer_next = timer_load ? align_timeout - 16'd1 : timer - {15'd0, !expired};

    always @(posedge clk) begin
        timer <= timer_next;
        if (timer_load) begin
            expired <= (align_timeout == 16'd1);
        end else begin
            expired <= (timer[15:1] == 15'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Output pipeline
    // ------------------------------------------------------------------------

    // Issue stage, beside the SRAM read
    reg        issue_valid;
    reg        issue_zero;
    reg [1:0]  issue_port;
    reg [7:0]  issue_symbol;
    reg [11:0] issue_subcarrier;
    reg [7:0]  issue_missing;

    always @(posedge clk) begin
        if (reset) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= issue;
        end
    end

    always @(posedge clk) begin
        issue_zero       <= !emit_read;
        issue_port       <= port;
        issue_symbol     <= expected_symbol;
        issue_subcarrier <= subcarrier;
        issue_missing    <= emit_read ? missing_now : 8'hFF;
    end

    // Read data registered right after the port multiplexer
    reg                 sequenced_valid;
    reg [BEAT_BITS-1:0] sequenced_beat;

    wire [255:0] selected_data = issue_zero ? 256'd0 : read_data[256*issue_port +: 256];

    always @(posedge clk) begin
        if (reset) begin
            sequenced_valid <= 1'b0;
        end else begin
            sequenced_valid <= issue_valid;
        end
    end

    always @(posedge clk) begin
        sequenced_beat <= {issue_port, issue_symbol, issue_subcarrier, issue_missing, selected_data};
    end

    // Channel register towards the equalizer pins
    reg                 channel_valid;
    reg [BEAT_BITS-1:0] channel_beat;

    always @(posedge clk) begin
        if (reset) begin
            channel_valid <= 1'b0;
        end else begin
            channel_valid <= sequenced_valid;
        end
    end

    always @(posedge clk) begin
        channel_beat <= sequenced_beat;
    end

    // ------------------------------------------------------------------------
    // Overflow queue for beats in flight when eq_ready falls
    // ------------------------------------------------------------------------

    wire [3*BEAT_BITS-1:0] overflow_beats;
    reg [1:0]           overflow_count;
    reg [1:0]           overflow_write_index;
    reg [1:0]           overflow_read_index;
    reg                 queue_full;

    wire                 overflow_empty = (overflow_count == 2'd0);
    wire                 stage_ready    = !queue_full;
    wire                 stage_valid    = !overflow_empty | channel_valid;
    wire [BEAT_BITS-1:0] stage_beat     = overflow_empty ? channel_beat : overflow_beats[BEAT_BITS*overflow_read_index +: BEAT_BITS];

    wire overflow_push = channel_valid & (!overflow_empty | !stage_ready);
    wire overflow_pop  = !overflow_empty & stage_ready;

    always @(posedge clk) begin
        if (reset) begin
            overflow_count       <= 2'd0;
            overflow_write_index <= 2'd0;
            overflow_read_index  <= 2'd0;
        end else begin
            overflow_count <= overflow_count + {1'b0, overflow_push} - {1'b0, overflow_pop};
            if (overflow_push) begin
                overflow_write_index <= (overflow_write_index == 2'd2) ? 2'd0 : overflow_write_index + 2'd1;
            end
            if (overflow_pop) begin
                overflow_read_index <= (overflow_read_index == 2'd2) ? 2'd0 : overflow_read_index + 2'd1;
            end
        end
    end

    // The entry at the write index takes every channel beat, pushed or not,
    // so that its gate opens on a register set a cycle ahead. A beat that is
    // not pushed finds the queue empty, so the entry it overwrites is free.
    wire [1:0] overflow_write_next = (overflow_push & (overflow_write_index == 2'd2)) ? 2'd0 :
                                     overflow_write_index + {1'b0, overflow_push};
    reg  [2:0] overflow_arm;

    always @(posedge clk) begin : overflow_arms
        integer e;

        if (reset) begin
            overflow_arm <= 3'd0;
        end else begin
            for (e = 0; e < 3; e = e + 1) begin
                overflow_arm[e] <= sequenced_valid & (overflow_write_next == e[1:0]);
            end
        end
    end

    generate
        for (q = 0; q < 3; q = q + 1) begin : g_overflow
            wire                 overflow_clk;
            reg  [BEAT_BITS-1:0] beat;

            nfhd_clock_gate u_gate (
                .clk      (clk),
                .enable   (overflow_arm[q]),
                .scan_en  (scan_en),
                .in_reset (reset),
                .gclk     (overflow_clk)
            );

            always @(posedge overflow_clk) begin
                beat <= channel_beat;
            end

            assign overflow_beats[BEAT_BITS*q +: BEAT_BITS] = beat;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Equalizer output queue
    // ------------------------------------------------------------------------

    // Two entries read by a pointer; eq_* are the entry at the read index.
    // eq_ready reaches only the queue's count, full and valid flops and the
    // read index. The entries load on clock gates whose enables come from
    // registers, so no eq_ready path fans out to the 286 beat flops. With an
    // output register loaded on eq_ready, the flow's hold repair at FF put
    // delay on that enable tree, and the paths from eq_ready missed setup by
    // 49.7 ps (tree run TC6, finding OW-18). A beat written into an empty
    // queue is at the outputs on the next cycle, as with the output register.
    // The write index is the read index plus the count, so an entry that is
    // written never holds the beat on the outputs while eq_valid is high.
    //
    // The read index is held in SELECT_COPIES flops, each selecting one slice
    // of SELECT_SLICE output bits. With one flop, its fanout of 286 selects
    // took 180 ps of the eq_data paths, which missed their output budget by
    // 35.2 ps (partial sign-off TS2 on layout TR8, OW-25). Each copy toggles
    // on its own output, so that synthesis keeps the copies apart; all hold
    // the same value in every cycle.
    localparam SELECT_COPIES = 8;
    localparam SELECT_SLICE  = (BEAT_BITS + SELECT_COPIES - 1) / SELECT_COPIES;

    reg  [1:0]               queue_count;
    reg                      queue_write_index;
    reg  [SELECT_COPIES-1:0] queue_read_index;
    reg  [BEAT_BITS-1:0]     queue_beat [0:1];

    wire       queue_write      = stage_valid & stage_ready;
    wire       queue_depart     = eq_valid & eq_ready;
    wire [1:0] queue_count_next = queue_count + {1'b0, queue_write} - {1'b0, queue_depart};

    always @(posedge clk) begin
        if (reset) begin
            queue_count       <= 2'd0;
            queue_full        <= 1'b0;
            queue_write_index <= 1'b0;
            queue_read_index  <= {SELECT_COPIES{1'b0}};
            eq_valid          <= 1'b0;
        end else begin
            queue_count       <= queue_count_next;
            queue_full        <= (queue_count_next == 2'd2);
            queue_write_index <= queue_write_index ^ queue_write;
            queue_read_index  <= queue_read_index ^ {SELECT_COPIES{queue_depart}};
            eq_valid          <= (queue_count_next != 2'd0);
        end
    end

    generate
        for (q = 0; q < 2; q = q + 1) begin : g_queue
            wire queue_clk;

            nfhd_clock_gate u_gate (
                .clk      (clk),
                .enable   (queue_write & (queue_write_index == q[0])),
                .scan_en  (scan_en),
                .in_reset (reset),
                .gclk     (queue_clk)
            );

            always @(posedge queue_clk) begin
                queue_beat[q] <= stage_beat;
            end
        end
    endgenerate

    wire [BEAT_BITS-1:0] queue_head;

    generate
        for (q = 0; q < BEAT_BITS; q = q + 1) begin : g_head
            assign queue_head[q] = queue_read_index[q / SELECT_SLICE] ? queue_beat[1][q] : queue_beat[0][q];
        end
    endgenerate

    assign {eq_port, eq_symbol, eq_subcarrier, eq_missing, eq_data} = queue_head;

    // ------------------------------------------------------------------------
    // Credits for the output storage
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            departed <= 1'b0;
            credits  <= CREDITS;
        end else begin
            departed <= eq_valid & eq_ready;
            credits  <= credits - {2'd0, issue} + {2'd0, departed};
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    reg [15:0] old_counter  [0:3];
    reg [15:0] zero_counter [0:3];
    reg [3:0]  old_event;
    reg [3:0]  zero_event;

    // Events are registered once, which keeps the counters off the decision path
    always @(posedge clk) begin
        if (reset) begin
            old_event  <= 4'd0;
            zero_event <= 4'd0;
        end else begin
            old_event  <= old_drop;
            zero_event <= {4{emit_zero}} & port_select;
        end
    end

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_counter
            always @(posedge clk) begin
                if (reset) begin
                    old_counter[q] <= 16'd0;
                end else if (old_event[q] & (old_counter[q] != 16'hFFFF)) begin
                    old_counter[q] <= old_counter[q] + 16'd1;
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    zero_counter[q] <= 16'd0;
                end else if (zero_event[q] & (zero_counter[q] != 16'hFFFF)) begin
                    zero_counter[q] <= zero_counter[q] + 16'd1;
                end
            end

            assign old_count[16*q +: 16]  = old_counter[q];
            assign zero_count[16*q +: 16] = zero_counter[q];
        end
    endgenerate

endmodule
