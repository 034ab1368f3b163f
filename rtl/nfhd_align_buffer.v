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

    localparam SLOTS       = 5;

    // Local reset register, which also holds the clock gates open, so that
    // the gate enables stay off the reset tree.
    reg reset;

    always @(posedge clk) begin
        reset <= !rst_n;
    end

    // ------------------------------------------------------------------------
    // Capture slots at the partition pins
    // ------------------------------------------------------------------------

    // Slot index modulo SLOTS, for sums below twice SLOTS
    function automatic [2:0] ring;
        input [3:0] position;
        begin
            ring = (position >= SLOTS) ? position[2:0] - SLOTS[2:0] : position[2:0];
        end
    endfunction

    // A beat can reach the pins two cycles after part_ready was high. One slot
    // is armed in ring order for each such cycle, whether a beat comes or not,
    // so the ring order is the arrival order and an empty slot is skipped.
    reg  [2:0]                 arm_pointer;
    reg  [1:0]                 ready_delay;
    reg  [SLOTS-1:0]           slot_arm;
    reg  [SLOTS-1:0]           slot_done;
    wire [SLOTS-1:0]           slot_valid;
    wire [SLOTS*BEAT_BITS-1:0] slot_beats;

    wire [SLOTS-1:0] holding = slot_valid & ~slot_done;

    // Oldest held beat, one-hot by slot, searched from the slot armed longest
    // ago
    function automatic [SLOTS-1:0] oldest;
        input [SLOTS-1:0] held;
        input [2:0]       pointer;
        reg   [2*SLOTS-1:0] twice;
        reg   [SLOTS-1:0]   by_age;
        reg   [SLOTS-1:0]   first;
        reg                 seen;
        integer             k;
        begin
            twice  = {held, held};
            by_age = twice[{1'b0, pointer} +: SLOTS];
            seen   = 1'b0;
            for (k = 0; k < SLOTS; k = k + 1) begin
                first[k] = by_age[k] & !seen;
                seen     = seen | by_age[k];
            end
            twice = {first, first};
            for (k = 0; k < SLOTS; k = k + 1) begin
                oldest[k] = twice[k + SLOTS - pointer];
            end
        end
    endfunction

    // The one-hot source select is a register, loaded with the oldest slot
    // that will be held in the next cycle, so that the SRAM write inputs see
    // only the AND-OR of the slots behind it (OW-16). It always equals
    // oldest(holding, arm_pointer). part_valid decides only the last
    // multiplexer, so that the search stays off the partition pins' paths.
    reg  [SLOTS-1:0]     source_select;
    reg  [BEAT_BITS-1:0] source_beat;

    genvar i;

    always @* begin : source_mux
        integer k;

        source_beat = {BEAT_BITS{1'b0}};
        for (k = 0; k < SLOTS; k = k + 1) begin
            source_beat = source_beat | ({BEAT_BITS{source_select[k]}} & slot_beats[BEAT_BITS*k +: BEAT_BITS]);
        end
    end

    wire source_valid = |holding;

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
    wire [SLOTS-1:0] slot_continues;

    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_continue
            wire [27:0] key = slot_beats[BEAT_BITS*i + 256 +: 28];

            assign slot_continues[i] = (key == {tail_missing, tail_symbol, tail_next});
        end
    endgenerate

    // A beat joins the tail record only while at least two beats are held, so
    // the head can never leave the tail record in the cycle that it grows.
    wire continuation = (beat_count >= 9'd2) & |(slot_continues & source_select) & (tail_offset != 4'd15);

    // A full record store stops every write, also one that would continue
    // the tail record, to keep the continuation test off the write path.
    wire full       = (beat_count == 9'd256) | (record_used == RECORDS);
    wire write_beat = source_valid & !serve_read & !full;
    wire new_record = write_beat & !continuation;

    // ------------------------------------------------------------------------
    // Capture slot control and ready
    // ------------------------------------------------------------------------

    wire [SLOTS-1:0] written;
    wire [SLOTS-1:0] arm_next;
    wire [2:0]       arm_pointer_next = ring({1'b0, arm_pointer} + {3'd0, ready_delay[1]});

    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_slot_control
            assign written[i]  = write_beat & source_select[i];
            assign arm_next[i] = ready_delay[0] & (arm_pointer_next == i);
        end
    endgenerate

    // The beat that part_ready lets through lands three armed slots on at
    // most. That slot must be free once this cycle's write is done, and no
    // later write is counted.
    wire [2:0]       ready_slot = ring({1'b0, arm_pointer} + {3'd0, ready_delay[1]} + {3'd0, ready_delay[0]} + {3'd0, part_ready});
    wire [SLOTS-1:0] kept       = holding & ~written;
    wire             ready_next = !kept[ready_slot];

    always @(posedge clk) begin
        if (reset) begin
            slot_done   <= {SLOTS{1'b1}};
            slot_arm    <= {SLOTS{1'b0}};
            arm_pointer <= 3'd0;
            ready_delay <= 2'd0;
            part_ready  <= 1'b0;
        end else begin
            slot_done   <= (slot_done | written) & ~slot_arm;
            slot_arm    <= arm_next;
            arm_pointer <= arm_pointer_next;
            ready_delay <= {ready_delay[0], part_ready};
            part_ready  <= ready_next;
        end
    end

    // Slots held in the next cycle: a slot's gate opens when it is armed and
    // during reset, and its valid flop then takes part_valid.
    wire [SLOTS-1:0] valid_load     = slot_arm | {SLOTS{reset}};
    wire [SLOTS-1:0] done_next      = reset ? {SLOTS{1'b1}} : (slot_done | written) & ~slot_arm;
    wire [2:0]       pointer_next   = reset ? 3'd0 : arm_pointer_next;
    wire [SLOTS-1:0] held_if_beat   = (slot_valid | valid_load) & ~done_next;
    wire [SLOTS-1:0] held_if_none   = (slot_valid & ~valid_load) & ~done_next;
    wire [SLOTS-1:0] select_if_beat = oldest(held_if_beat, pointer_next);
    wire [SLOTS-1:0] select_if_none = oldest(held_if_none, pointer_next);

    always @(posedge clk) begin
        source_select <= part_valid ? select_if_beat : select_if_none;
    end

    // Source select check
    // The registered select must equal the first held slot in ring order from
    // arm_pointer in every cycle after a reset with scan_en low. The flag
    // starts at zero, so the state before the first reset is never checked.
    reg select_checked = 1'b0;

    always @(posedge clk) begin : select_check
        reg [SLOTS-1:0] first_held;
        reg             found;
        integer         step;
        integer         slot;

        first_held = {SLOTS{1'b0}};
        found      = 1'b0;
        for (step = 0; step < SLOTS; step = step + 1) begin
            slot             = (arm_pointer + step) % SLOTS;
            first_held[slot] = holding[slot] & !found;
            found            = found | holding[slot];
        end

        if (select_checked & !scan_en) begin
            select_is_oldest: assert ((arm_pointer < SLOTS) && (source_select == first_held));
        end

        select_checked <= (reset | select_checked) & !scan_en;
    end

    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_slot
            wire                 slot_clk;
            reg  [BEAT_BITS-1:0] beat;
            reg                  beat_valid;

            nfhd_clock_gate u_gate (
                .clk      (clk),
                .enable   (slot_arm[i]),
                .scan_en  (scan_en),
                .in_reset (reset),
                .gclk     (slot_clk)
            );

            always @(posedge slot_clk) begin
                beat       <= {part_missing, part_symbol, part_subcarrier, part_data};
                beat_valid <= part_valid;
            end

            assign slot_beats[BEAT_BITS*i +: BEAT_BITS] = beat;
            assign slot_valid[i]                        = beat_valid;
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

    // Record reads, the tail record from its registers
    wire [RECORD_BITS-1:0] tail_record = {tail_symbol, tail_first, tail_missing, tail_offset};
    wire [RECORD_BITS-1:0] head_record = (head_index == tail_index) ? tail_record
                                                                    : records[RECORD_BITS*head_index +: RECORD_BITS];
    wire [RECORD_BITS-1:0] next_record = (head_next_index == tail_index) ? tail_record
                                                                         : records[RECORD_BITS*head_next_index +: RECORD_BITS];

    wire [3:0]  head_last_offset = head_record[3:0];
    wire [7:0]  next_symbol      = next_record[31:24];
    wire [11:0] next_first       = next_record[23:12];
    wire [7:0]  next_missing     = next_record[11:4];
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
    wire [4:0]             record_index = continuation ? tail_index : record_write_index;

    // A record is stored a cycle after its beat, so that each gate opens on a
    // register. Until then the tail registers hold the newer copy, and reads
    // of the tail record take them.
    reg  [RECORD_BITS-1:0] record_pending;
    reg  [RECORDS-1:0]     record_arm;

    always @(posedge clk) begin
        record_pending <= record_word;
    end

    always @(posedge clk) begin : record_arms
        integer r;

        if (reset) begin
            record_arm <= {RECORDS{1'b0}};
        end else begin
            for (r = 0; r < RECORDS; r = r + 1) begin
                record_arm[r] <= write_beat & (record_index == r[4:0]);
            end
        end
    end

    generate
        for (i = 0; i < RECORDS; i = i + 1) begin : g_record
            wire                   record_clk;
            reg  [RECORD_BITS-1:0] word;

            nfhd_clock_gate u_gate (
                .clk      (clk),
                .enable   (record_arm[i]),
                .scan_en  (scan_en),
                .in_reset (reset),
                .gclk     (record_clk)
            );

            always @(posedge record_clk) begin
                word <= record_pending;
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

    // Every capture slot is compared before the source slot is chosen
    wire [SLOTS-1:0] slot_match;
    wire [SLOTS-1:0] slot_older;
    wire [SLOTS-1:0] slot_newer;

    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_compare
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

    wire       source_match       = |(slot_match & source_select);
    wire       source_older       = |(slot_older & source_select);
    wire       source_newer       = |(slot_newer & source_select);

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
