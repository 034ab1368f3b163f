// ============================================================================
// nfhd_align_buffer.v - alignment buffer of one partition's beats
// ============================================================================

module nfhd_align_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Partition output beats
    input  wire         part_valid,
    output reg          part_ready,
    input  wire [255:0] part_data,
    input  wire [11:0]  part_subcarrier,
    input  wire [7:0]   part_symbol,
    input  wire [7:0]   part_missing,

    // Expected position of this port
    input  wire [7:0]   expected_symbol,
    input  wire [12:0]  expected_subcarrier,
    input  wire         expected_change,
    input  wire         port_enabled,
    input  wire         drop_allowed,

    // Sequencer read of the head beat
    input  wire         serve_read,
    output wire [255:0] read_data,

    // Head beat
    output reg          head_valid,
    output reg          head_fresh,
    output reg          head_match,
    output reg          head_older,
    output reg          head_newer,
    output reg  [7:0]   head_symbol,
    output reg  [7:0]   head_missing,
    output wire         old_drop
);

    // ------------------------------------------------------------------------
    // Beat layout
    // ------------------------------------------------------------------------

    localparam BEAT_BITS   = 284;
    localparam RECORDS     = 24;
    localparam RECORD_BITS = 32;

    wire reset = !rst_n;

    // ------------------------------------------------------------------------
    // Capture registers at the partition pins
    // ------------------------------------------------------------------------

    // Two capture slots take the pins as they stand, one slot at each edge.
    // A slot holds a beat if out_valid and our own out_ready were both high
    // when it loaded, until the beat has been written to the SRAM.
    wire [1:0]             slot_valid;
    wire [1:0]             slot_ready;
    reg  [1:0]             slot_done;
    wire [2*BEAT_BITS-1:0] slot_beats;
    reg                    current_slot;
    reg                    older_slot;

    wire [1:0] holding = slot_valid & slot_ready & ~slot_done;

    wire                 source_index = (holding == 2'b11) ? older_slot : holding[1];
    wire                 source_valid = |holding;
    wire [BEAT_BITS-1:0] source_beat  = slot_beats[BEAT_BITS*source_index +: BEAT_BITS];

    wire [255:0] source_data        = source_beat[255:0];
    wire [11:0]  source_subcarrier  = source_beat[267:256];
    wire [7:0]   source_symbol      = source_beat[275:268];
    wire [7:0]   source_missing     = source_beat[283:276];

    // ------------------------------------------------------------------------
    // Ring occupancy and PRB records
    // ------------------------------------------------------------------------

    reg [8:0] beat_count;
    reg [7:0] write_pointer;
    reg [7:0] read_pointer;

    wire [RECORDS*RECORD_BITS-1:0] records;
    reg  [4:0]                     record_write_index;
    reg  [4:0]                     record_used;

    // Tail record, kept in flops for the continuation test
    reg [7:0]  tail_symbol;
    reg [11:0] tail_first;
    reg [11:0] tail_next;
    reg [7:0]  tail_missing;
    reg [3:0]  tail_offset;
    reg [4:0]  tail_index;

    // Each slot is compared with the tail record before the slot is chosen
    wire [1:0] slot_continues;

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_continue
            wire [27:0] key = slot_beats[BEAT_BITS*i + 256 +: 28];

            assign slot_continues[i] = (key == {tail_missing, tail_symbol, tail_next});
        end
    endgenerate

    // A beat joins the tail record only while at least two beats are held, so
    // the head can never leave the tail record in the cycle that it grows.
    wire continuation = (beat_count >= 9'd2) & slot_continues[source_index] & (tail_offset != 4'd15);

    // A full record store stops every write, also one that would continue
    // the tail record, to keep the continuation test off the write path.
    wire full       = (beat_count == 9'd256) | (record_used == RECORDS);
    wire write_beat = source_valid & !serve_read & !full;
    wire new_record = write_beat & !continuation;

    // ------------------------------------------------------------------------
    // Capture slot control and ready
    // ------------------------------------------------------------------------

    wire [1:0] written    = {write_beat & source_index, write_beat & !source_index};
    wire [1:0] kept       = holding & ~written;
    wire       load_index = kept[current_slot] ? !current_slot : current_slot;
    wire       load_any   = !(kept == 2'b11);
    wire [1:0] load       = {2{load_any}} & {load_index, !load_index};
    wire [1:0] kept_count = {1'b0, kept[0]} + {1'b0, kept[1]};

    // A beat may still arrive at the next edge while part_ready is high, and
    // the one after it must find a slot without counting on a write.
    wire ready_next = (kept_count + {1'b0, part_ready}) <= 2'd1;

    always @(posedge clk) begin
        if (reset) begin
            slot_done    <= 2'b11;
            current_slot <= 1'b0;
            older_slot   <= 1'b0;
            part_ready   <= 1'b0;
        end else begin
            slot_done    <= (slot_done | written) & ~load;
            current_slot <= load_index;
            part_ready   <= ready_next;
            if (load_any & kept[!load_index]) begin
                older_slot <= !load_index;
            end
        end
    end

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_slot
            wire                 slot_clk;
            reg  [BEAT_BITS-1:0] beat;
            reg                  beat_valid;
            reg                  beat_ready;

            nfhd_clock_gate u_gate (
                .clk      (clk),
                .enable   (load[i]),
                .scan_en  (scan_en),
                .in_reset (reset),
                .gclk     (slot_clk)
            );

            always @(posedge slot_clk) begin
                beat       <= {part_missing, part_symbol, part_subcarrier, part_data};
                beat_valid <= part_valid;
                beat_ready <= part_ready;
            end

            assign slot_beats[BEAT_BITS*i +: BEAT_BITS] = beat;
            assign slot_valid[i]                        = beat_valid;
            assign slot_ready[i]                        = beat_ready;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // SRAM, a sequencer read wins over a write
    // ------------------------------------------------------------------------

    nfhd_align_ram u_align_ram (
        .clk   (clk),
        .ce    (serve_read | write_beat),
        .we    (write_beat),
        .addr  (serve_read ? read_pointer : write_pointer),
        .wdata (source_data),
        .rdata (read_data)
    );

    // ------------------------------------------------------------------------
    // Head beat removal
    // ------------------------------------------------------------------------

    reg [3:0]  head_offset;
    reg [4:0]  head_index;
    reg [4:0]  head_next_index;
    reg [11:0] head_subcarrier;

    wire drop = head_valid & !serve_read & (port_enabled ? (head_fresh & head_older & drop_allowed) : 1'b1);
    wire pop  = serve_read | drop;

    assign old_drop = drop & port_enabled;

    wire [3:0]  head_last_offset = records[RECORD_BITS*head_index +: 4];
    wire [7:0]  next_symbol      = records[RECORD_BITS*head_next_index + 24 +: 8];
    wire [11:0] next_first       = records[RECORD_BITS*head_next_index + 12 +: 12];
    wire [7:0]  next_missing     = records[RECORD_BITS*head_next_index + 4 +: 8];
    wire        head_leaves      = pop & (head_offset == head_last_offset);

    // Count arithmetic is prepared from flops, so that the read decision
    // only selects among the results.
    wire [8:0]  count_plus       = beat_count + 9'd1;
    wire [8:0]  count_minus      = beat_count - 9'd1;
    wire        count_zero       = (beat_count == 9'd0);
    wire        count_one        = (beat_count == 9'd1);
    wire        runs_empty       = count_zero | (count_one & pop);

    // ------------------------------------------------------------------------
    // Ring pointers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            beat_count    <= 9'd0;
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
            head_valid    <= 1'b0;
        end else begin
            head_valid <= write_beat | !runs_empty;
            if (write_beat & !pop) begin
                beat_count <= count_plus;
            end else if (pop & !write_beat) begin
                beat_count <= count_minus;
            end
            if (write_beat) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Record store
    // ------------------------------------------------------------------------

    wire [RECORD_BITS-1:0] record_word = continuation ? {tail_symbol, tail_first, tail_missing, tail_offset + 4'd1}
                                                      : {source_symbol, source_subcarrier, source_missing, 4'd0};

    generate
        for (i = 0; i < RECORDS; i = i + 1) begin : g_record
            wire                   record_clk;
            reg  [RECORD_BITS-1:0] word;

            nfhd_clock_gate u_gate (
                .clk      (clk),
                .enable   (write_beat && (continuation ? (tail_index == i) : (record_write_index == i))),
                .scan_en  (scan_en),
                .in_reset (reset),
                .gclk     (record_clk)
            );

            always @(posedge record_clk) begin
                word <= record_word;
            end

            assign records[RECORD_BITS*i +: RECORD_BITS] = word;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            record_write_index <= 5'd0;
            record_used        <= 5'd0;
        end else begin
            if (new_record & !head_leaves) begin
                record_used <= record_used + 5'd1;
            end else if (head_leaves & !new_record) begin
                record_used <= record_used - 5'd1;
            end
            if (new_record) begin
                record_write_index <= (record_write_index == RECORDS - 1) ? 5'd0 : record_write_index + 5'd1;
            end
        end
    end

    wire [11:0] tail_next_update   = continuation ? tail_next + 12'd1 : source_subcarrier + 12'd1;
    wire [3:0]  tail_offset_update = continuation ? tail_offset + 4'd1 : 4'd0;

    always @(posedge clk) begin
        if (write_beat) begin
            tail_next   <= tail_next_update;
            tail_offset <= tail_offset_update;
        end
    end

    always @(posedge clk) begin
        if (new_record) begin
            tail_symbol  <= source_symbol;
            tail_first   <= source_subcarrier;
            tail_missing <= source_missing;
            tail_index   <= record_write_index;
        end
    end

    // ------------------------------------------------------------------------
    // Head key
    // ------------------------------------------------------------------------

    // The head moves to the next record when its last written beat leaves.
    // A buffer that runs empty waits there for the next record to be opened.
    wire load_source = write_beat & runs_empty;

    always @(posedge clk) begin
        if (reset) begin
            head_index      <= 5'd0;
            head_next_index <= 5'd1;
            head_offset     <= 4'd0;
        end else if (head_leaves) begin
            head_index      <= head_next_index;
            head_next_index <= (head_next_index == RECORDS - 1) ? 5'd0 : head_next_index + 5'd1;
            head_offset     <= 4'd0;
        end else if (pop) begin
            head_offset     <= head_offset + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (load_source) begin
            head_symbol     <= source_symbol;
            head_subcarrier <= source_subcarrier;
            head_missing    <= source_missing;
        end else if (head_leaves) begin
            head_symbol     <= next_symbol;
            head_subcarrier <= next_first;
            head_missing    <= next_missing;
        end else if (pop) begin
            head_subcarrier <= head_subcarrier + 12'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Head against the expected position
    // ------------------------------------------------------------------------

    // Flags are registered and lag the head by a cycle. They are fresh when
    // neither the head nor the expected position moved in the cycle before,
    // and a beat written into an empty buffer is compared at once.
    wire [7:0] head_distance      = head_symbol - expected_symbol;
    wire       head_behind        = (head_distance > 8'd127);
    wire       head_same_symbol   = (head_symbol == expected_symbol);
    wire       head_equal         = ({1'b0, head_subcarrier} == expected_subcarrier);
    wire       head_before        = ({1'b0, head_subcarrier} < expected_subcarrier);

    wire       head_match_next    = head_same_symbol & head_equal;
    wire       head_older_next    = head_behind | (head_same_symbol & head_before);
    wire       head_newer_next    = !head_behind & !head_match_next & !head_older_next;

    // Both capture slots are compared before the source slot is chosen
    wire [1:0] slot_match;
    wire [1:0] slot_older;
    wire [1:0] slot_newer;

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_compare
            wire [11:0] subcarrier   = slot_beats[BEAT_BITS*i + 256 +: 12];
            wire [7:0]  symbol       = slot_beats[BEAT_BITS*i + 268 +: 8];
            wire [7:0]  distance     = symbol - expected_symbol;
            wire        behind       = (distance > 8'd127);
            wire        same_symbol  = (symbol == expected_symbol);
            wire        equal        = ({1'b0, subcarrier} == expected_subcarrier);
            wire        earlier      = ({1'b0, subcarrier} < expected_subcarrier);

            assign slot_match[i] = same_symbol & equal;
            assign slot_older[i] = behind | (same_symbol & earlier);
            assign slot_newer[i] = !behind & !slot_match[i] & !slot_older[i];
        end
    endgenerate

    wire       source_match       = slot_match[source_index];
    wire       source_older       = slot_older[source_index];
    wire       source_newer       = slot_newer[source_index];

    always @(posedge clk) begin
        if (reset) begin
            head_fresh <= 1'b0;
            head_match <= 1'b0;
            head_older <= 1'b0;
            head_newer <= 1'b0;
        end else begin
            head_fresh <= !pop & !expected_change;
            head_match <= load_source ? source_match : head_match_next;
            head_older <= load_source ? source_older : head_older_next;
            head_newer <= load_source ? source_newer : head_newer_next;
        end
    end

endmodule
