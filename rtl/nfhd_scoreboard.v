// ============================================================================
// nfhd_scoreboard.v - section entries, tile maps and release
// ============================================================================

module nfhd_scoreboard #(
    parameter SB_ENTRIES = 24
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [8:0]   cfg_prbs,
    input  wire [7:0]   cfg_stream_enable,
    input  wire [15:0]  cfg_deadline,
    output wire         tiles_idle,

    input  wire         sec_valid,
    output wire         sec_ready,
    input  wire [2:0]   sec_stream,
    input  wire [7:0]   sec_symbol,
    input  wire [8:0]   sec_start_prb,
    input  wire [4:0]   sec_num_prb,
    input  wire [11:0]  sec_id,
    output wire         sec_drop,
    output wire [5:0]   sec_entry,

    input  wire         grp_valid,
    output wire         grp_ready,
    input  wire [5:0]   grp_entry,
    input  wire [2:0]   grp_stream,
    input  wire [7:0]   grp_symbol,
    input  wire [8:0]   grp_prb,
    input  wire [1:0]   grp_group,
    input  wire [127:0] grp_data,
    input  wire         grp_section_last,

    input  wire         pkt_valid,
    output wire         pkt_ready,
    input  wire         pkt_error,

    output wire         wr_valid,
    input  wire         wr_grant,
    output wire         wr_slot,
    output wire [2:0]   wr_stream,
    output wire [3:0]   wr_prb,
    output wire [1:0]   wr_group,
    output wire [127:0] wr_data,

    output wire         release_valid,
    output wire         release_slot,
    output wire [15:0]  slot_symbol,
    output wire [9:0]   slot_tile,
    output wire [7:0]   slot_last_prb,
    output wire [255:0] slot_map,
    input  wire         free_valid,
    input  wire         free_slot,

    output reg  [15:0]  count_error,
    output reg  [15:0]  count_duplicate,
    output reg  [15:0]  count_late,
    output reg  [15:0]  count_third_tile,
    output reg  [15:0]  count_deadline
);


    // Key a is newer than key b: symbol first, modulo 256, then tile
    function automatic newer;
        input [7:0] symbol_a;
        input [4:0] tile_a;
        input [7:0] symbol_b;
        input [4:0] tile_b;
        reg   [7:0] difference;
        begin
            difference = symbol_a - symbol_b;
            newer = ((difference != 8'd0) & ~difference[7]) | ((difference == 8'd0) & (tile_a > tile_b));
        end
    endfunction

    // Last PRB index of a tile under the current carrier
    function automatic [3:0] tile_last_prb;
        input [8:0] prbs;
        input [4:0] tile;
        reg   [9:0] remaining;
        begin
            remaining = {1'b0, prbs} - {1'b0, tile, 4'd0};
            tile_last_prb = (remaining[9:4] != 6'd0) ? 4'hF : remaining[3:0] - 4'd1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Tile slots
    // ------------------------------------------------------------------------

    reg  [1:0]   slot_open;
    reg  [1:0]   slot_released;
    reg  [7:0]   slot_symbol_q   [0:1];
    reg  [4:0]   slot_tile_q     [0:1];
    reg  [3:0]   slot_last_q     [0:1];
    reg  [15:0]  slot_prbs       [0:1];
    reg  [15:0]  slot_age        [0:1];
    reg  [15:0]  deadline_limit;
    reg  [127:0] slot_map_q      [0:1];
    reg  [15:0]  packet_map      [0:1];
    reg  [2:0]   packet_stream;

    reg          released_any;
    reg  [7:0]   released_symbol;
    reg  [4:0]   released_tile;

    wire [1:0]   slot_free = ~slot_open & ~slot_released;

    assign slot_symbol   = {slot_symbol_q[1], slot_symbol_q[0]};
    assign slot_tile     = {slot_tile_q[1], slot_tile_q[0]};
    assign slot_last_prb = {slot_last_q[1], slot_last_q[0]};
    assign slot_map      = {slot_map_q[1], slot_map_q[0]};
    assign tiles_idle    = &slot_free;

    // ------------------------------------------------------------------------
    // Release of the oldest open tile
    // ------------------------------------------------------------------------

    reg  [127:0] required [0:1];
    reg  [1:0]   slot_full;
    reg  [1:0]   slot_expired;

    always @* begin : release_terms
        integer i;
        integer s;

        for (i = 0; i < 2; i = i + 1) begin
            for (s = 0; s < 128; s = s + 1) begin
                required[i][s] = cfg_stream_enable[s / 16] & slot_prbs[i][s % 16];
            end
            slot_full[i]    = &(slot_map_q[i] | ~required[i]);
            slot_expired[i] = slot_age[i] >= deadline_limit;
        end
    end

    wire slot1_older = newer(slot_symbol_q[0], slot_tile_q[0], slot_symbol_q[1], slot_tile_q[1]);
    wire oldest      = (slot_open[0] & slot_open[1]) ? slot1_older : slot_open[1];
    wire release_now = slot_open[oldest] & (slot_full[oldest] | slot_expired[oldest]);

    assign release_valid = release_now;
    assign release_slot  = oldest;

    // ------------------------------------------------------------------------
    // Section entries
    // ------------------------------------------------------------------------

    reg  [SB_ENTRIES-1:0]    entry_valid;
    wire [3*SB_ENTRIES-1:0]  entry_stream;
    wire [8*SB_ENTRIES-1:0]  entry_symbol;
    wire [5*SB_ENTRIES-1:0]  entry_tile;
    wire [32*SB_ENTRIES-1:0] entry_keep;

    // Lowest free entry
    reg       any_free;
    reg [5:0] free_entry;

    always @* begin : free_search
        integer e;

        any_free   = 1'b0;
        free_entry = 6'd0;
        for (e = SB_ENTRIES - 1; e >= 0; e = e - 1) begin
            if (!entry_valid[e]) begin
                any_free   = 1'b1;
                free_entry = e[5:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Header match
    // ------------------------------------------------------------------------

    // The section fields settle one cycle before sec_valid rises and hold
    // while it waits, so every compare below is taken a cycle ahead from the
    // fields on the port into registers beside the match. An entry or slot
    // opened by the header just before, and a release in that cycle, are
    // covered by the bypass terms.

    // Incoming geometry
    wire [4:0] next_first  = sec_start_prb[8:4];
    wire [4:0] next_second = next_first + 5'd1;
    wire [4:0] next_end    = {1'b0, sec_start_prb[3:0]} + sec_num_prb - 5'd1;
    wire       next_spans  = next_end[4];

    reg [15:0] next_first_mask;
    reg [15:0] next_second_mask;

    always @* begin : section_masks
        integer i;

        for (i = 0; i < 16; i = i + 1) begin
            next_first_mask[i]  = (i >= sec_start_prb[3:0]) & (next_spans | (i <= next_end[3:0]));
            next_second_mask[i] = next_spans & (i <= next_end[3:0]);
        end
    end

    // Incoming against the entries
    // The neighbours of each entry's tile are formed on the entry side, so
    // that the incoming tile reaches the compares without an adder.
    reg [SB_ENTRIES-1:0] next_on_first;
    reg [SB_ENTRIES-1:0] next_on_before;
    reg [SB_ENTRIES-1:0] next_on_second;
    reg                  next_same;
    reg [4:0]            entry_above;
    reg [4:0]            entry_below;

    always @* begin : entry_compare
        integer e;

        for (e = 0; e < SB_ENTRIES; e = e + 1) begin
            entry_above = entry_tile[5 * e +: 5] + 5'd1;
            entry_below = entry_tile[5 * e +: 5] - 5'd1;
            next_same = (entry_stream[3 * e +: 3] == sec_stream) & (entry_symbol[8 * e +: 8] == sec_symbol);
            next_on_first[e]  = next_same & (entry_tile[5 * e +: 5] == next_first);
            next_on_before[e] = next_same & (entry_above == next_first);
            next_on_second[e] = next_same & (entry_below == next_first);
        end
    end

    // Incoming against the slot keys
    reg [1:0] next_hit_first;
    reg [1:0] next_hit_second;
    reg [1:0] next_slot_late_first;
    reg [1:0] next_slot_late_second;

    always @* begin : slot_compare
        integer i;

        for (i = 0; i < 2; i = i + 1) begin
            next_hit_first[i]        = (slot_symbol_q[i] == sec_symbol) & (slot_tile_q[i] == next_first);
            next_hit_second[i]       = (slot_symbol_q[i] == sec_symbol) & (slot_tile_q[i] == next_second);
            next_slot_late_first[i]  = ~newer(sec_symbol, next_first, slot_symbol_q[i], slot_tile_q[i]);
            next_slot_late_second[i] = ~newer(sec_symbol, next_second, slot_symbol_q[i], slot_tile_q[i]);
        end
    end

    // Current header
    reg  [2:0]   header_stream;
    reg  [7:0]   header_streams;
    reg  [7:0]   header_symbol;
    reg  [4:0]   first_tile;
    reg  [4:0]   second_tile;
    reg          spans;
    reg  [15:0]  first_mask;
    reg  [15:0]  second_mask;

    // Match terms
    reg  [15:0]  first_covered_old;
    reg  [15:0]  second_covered_old;
    reg  [1:0]   slot_hit_first;
    reg  [1:0]   slot_hit_second;
    reg  [1:0]   slot_late_first;
    reg  [1:0]   slot_late_second;
    reg          released_late_first;
    reg          released_late_second;

    // Bypass terms, incoming against the current header
    reg          bypass_first;
    reg          bypass_before;
    reg          bypass_second;
    reg          bypass_same_tile;
    reg          bypass_tile_above;
    reg          bypass_tile_below;

    wire         next_same_symbol = (header_symbol == sec_symbol);
    wire         next_same_header = next_same_symbol & (header_stream == sec_stream);

    // State changed at the last edge
    reg          taken;
    reg  [31:0]  taken_keep;
    reg  [1:0]   slot_seen;
    reg  [1:0]   slot_second;
    reg          release_seen;
    reg          release_seen_slot;

    always @(posedge clk) begin
        header_stream        <= sec_stream;
        header_streams       <= 8'd1 << sec_stream;
        header_symbol        <= sec_symbol;
        first_tile           <= next_first;
        second_tile          <= next_second;
        spans                <= next_spans;
        first_mask           <= next_first_mask;
        second_mask          <= next_second_mask;

        slot_hit_first       <= next_hit_first;
        slot_hit_second      <= next_hit_second;
        slot_late_first      <= next_slot_late_first;
        slot_late_second     <= next_slot_late_second;
        released_late_first  <= ~newer(sec_symbol, next_first, released_symbol, released_tile);
        released_late_second <= ~newer(sec_symbol, next_second, released_symbol, released_tile);

        bypass_first         <= next_same_header & (first_tile == next_first);
        bypass_before        <= next_same_header & (second_tile == next_first);
        bypass_second        <= next_same_header & (first_tile == next_second);
        bypass_same_tile     <= next_same_symbol & (first_tile == next_first);
        bypass_tile_above    <= next_same_symbol & (second_tile == next_first);
        bypass_tile_below    <= next_same_symbol & (first_tile == next_second);

        slot_seen            <= slot_open;
        release_seen         <= release_now;
        release_seen_slot    <= oldest;
    end

    // Late tiles, against a key released at the last edge if there was one
    wire first_late  = released_any & (release_seen ? slot_late_first[release_seen_slot] : released_late_first);
    wire second_late = released_any & (release_seen ? slot_late_second[release_seen_slot] : released_late_second);

    // Open tiles, with the bypass for a slot opened at the last edge
    reg [1:0] first_hit;
    reg [1:0] second_hit;

    always @* begin : open_match
        integer i;

        for (i = 0; i < 2; i = i + 1) begin
            if (slot_seen[i]) begin
                first_hit[i]  = slot_open[i] & slot_hit_first[i];
                second_hit[i] = slot_open[i] & slot_hit_second[i];
            end else if (slot_second[i]) begin
                first_hit[i]  = slot_open[i] & bypass_tile_above;
                second_hit[i] = slot_open[i] & bypass_same_tile;
            end else begin
                first_hit[i]  = slot_open[i] & bypass_same_tile;
                second_hit[i] = slot_open[i] & bypass_tile_below;
            end
        end
    end

    wire first_need  = ~first_late & ~(|first_hit);
    wire second_need = spans & ~second_late & ~(|second_hit);

    wire wait_slot = (first_need & second_need) ? ~(&slot_free) :
                     (first_need | second_need) ? ~(|slot_free) : 1'b0;

    wire first_slot  = ~slot_free[0];
    wire second_slot = first_need | ~slot_free[0];

    // Present in the maps, the stream selected one-hot
    reg [15:0] stream_map [0:1];

    always @* begin : stream_maps
        integer i;
        integer t;

        for (i = 0; i < 2; i = i + 1) begin
            stream_map[i] = 16'd0;
            for (t = 0; t < 8; t = t + 1) begin
                stream_map[i] = stream_map[i] | ({16{header_streams[t]}} & slot_map_q[i][16 * t +: 16]);
            end
        end
    end

    wire [15:0] first_present  = ({16{first_hit[0]}} & stream_map[0]) | ({16{first_hit[1]}} & stream_map[1]);
    wire [15:0] second_present = ({16{second_hit[0]}} & stream_map[0]) | ({16{second_hit[1]}} & stream_map[1]);

    // Covered by open entries, and by the entry taken at the last edge
    wire [15:0] first_covered  = first_covered_old |
                                 ({16{taken & bypass_first}} & taken_keep[15:0]) |
                                 ({16{taken & bypass_before}} & taken_keep[31:16]);
    wire [15:0] second_covered = second_covered_old |
                                 ({16{taken & bypass_first}} & taken_keep[31:16]) |
                                 ({16{taken & bypass_second}} & taken_keep[15:0]);

    // Kept PRBs
    wire [15:0] first_live  = first_mask & {16{~first_late}};
    wire [15:0] second_live = second_mask & {16{~second_late}};
    wire [15:0] first_keep  = first_live & ~(first_present | first_covered);
    wire [15:0] second_keep = second_live & ~(second_present | second_covered);

    wire any_duplicate = |(first_live & (first_present | first_covered)) |
                         |(second_live & (second_present | second_covered));
    wire all_late      = first_late & (~spans | second_late);
    wire drop          = ~(|first_keep) & ~(|second_keep);

    // No header is taken in a release cycle, so a tile never opens behind R.
    // A free entry is required even for a dropped section to keep the entry
    // compare out of the ready path.
    assign sec_ready = ~release_now & ~wait_slot & any_free;
    assign sec_drop  = drop;
    assign sec_entry = free_entry;

    wire accept   = sec_valid & sec_ready;
    wire allocate = accept & ~drop;

    wire [1:0] slot_opening = ({2{allocate & first_need}}  & {first_slot, ~first_slot}) |
                              ({2{allocate & second_need}} & {second_slot, ~second_slot});

    // ------------------------------------------------------------------------
    // Group stage
    // ------------------------------------------------------------------------

    reg          group_valid;
    reg  [5:0]   group_entry;
    reg  [2:0]   group_stream;
    reg  [7:0]   group_symbol;
    reg  [8:0]   group_prb;
    reg  [1:0]   group_index;
    reg          group_last;
    reg  [127:0] group_data;

    // Tag check against the open slots
    reg [1:0] group_hit;

    always @* begin : tag_check
        integer i;

        for (i = 0; i < 2; i = i + 1) begin
            group_hit[i] = slot_open[i] & (slot_symbol_q[i] == group_symbol) & (slot_tile_q[i] == group_prb[8:4]);
        end
    end

    // Keep mask of the section
    // Keep mask looked up as the group loads, to keep the entry multiplexer
    // out of the grp_ready path. The entry is written at its header, at least
    // two cycles before its first group can reach this stage.
    wire [4:0]  load_entry_tile = entry_tile[5 * grp_entry +: 5];
    wire [31:0] load_entry_keep = entry_keep[32 * grp_entry +: 32];
    wire        load_kept       = load_entry_keep[{grp_prb[8:4] != load_entry_tile, grp_prb[3:0]}];
    reg         group_kept;

    assign wr_valid  = group_valid & (|group_hit) & group_kept;
    assign wr_slot   = group_hit[1];
    assign wr_stream = group_stream;
    assign wr_prb    = group_prb[3:0];
    assign wr_group  = group_index;
    assign wr_data   = group_data;

    wire group_done = group_valid & (~wr_valid | wr_grant);
    wire map_set    = wr_grant & (group_index == 2'd2);

    assign grp_ready = ~group_valid | group_done;
    assign pkt_ready = ~group_valid;

    wire group_load = grp_valid & grp_ready;
    wire packet_end = pkt_valid & pkt_ready;
    wire rollback   = packet_end & pkt_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
        end else if (group_load) begin
            group_valid <= 1'b1;
        end else if (group_done) begin
            group_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (group_load) begin
            group_entry  <= grp_entry;
            group_stream <= grp_stream;
            group_symbol <= grp_symbol;
            group_prb    <= grp_prb;
            group_index  <= grp_group;
            group_last   <= grp_section_last;
            group_kept   <= load_kept;
        end
    end

    wire group_clock;

    nfhd_clock_gate u_gate_group (
        .clk      (clk),
        .enable   (group_load),
        .scan_en  (scan_en),
        .in_reset (~rst_n),
        .gclk     (group_clock)
    );

    always @(posedge group_clock) begin
        group_data <= grp_data;
    end

    // ------------------------------------------------------------------------
    // Entry registers
    // ------------------------------------------------------------------------

    wire entry_free_one = group_done & group_last;

    always @(posedge clk) begin : entry_flags
        integer e;

        if (!rst_n) begin
            entry_valid <= {SB_ENTRIES{1'b0}};
        end else begin
            for (e = 0; e < SB_ENTRIES; e = e + 1) begin
                if (allocate & (free_entry == e[5:0])) begin
                    entry_valid[e] <= 1'b1;
                end else if (packet_end | (entry_free_one & (group_entry == e[5:0]))) begin
                    entry_valid[e] <= 1'b0;
                end
            end
        end
    end

    genvar g;

    generate
        for (g = 0; g < SB_ENTRIES; g = g + 1) begin : gen_entry
            wire       entry_clock;
            reg  [2:0] stream;
            reg  [7:0] symbol;
            reg  [4:0] tile;
            reg [31:0] keep;

            // The gate opens for the lowest free entry on every header,
            // so the entry match stays out of its enable. A free entry's
            // registers are read only once entry_valid is set.
            nfhd_clock_gate u_gate (
                .clk      (clk),
                .enable   (sec_valid & (free_entry == g)),
                .scan_en  (scan_en),
                .in_reset (~rst_n),
                .gclk     (entry_clock)
            );

            always @(posedge entry_clock) begin
                stream <= header_stream;
                symbol <= header_symbol;
                tile   <= first_tile;
                keep   <= {second_keep, first_keep};
            end

            assign entry_stream[3 * g +: 3]  = stream;
            assign entry_symbol[8 * g +: 8]  = symbol;
            assign entry_tile[5 * g +: 5]    = tile;
            assign entry_keep[32 * g +: 32]  = keep;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Entry cover of the next header
    // ------------------------------------------------------------------------

    // Entries that stay open over the edge, against the incoming fields
    reg [15:0] next_first_covered;
    reg [15:0] next_second_covered;
    reg        entry_stays;

    always @* begin : entry_cover
        integer e;

        next_first_covered  = 16'd0;
        next_second_covered = 16'd0;
        for (e = 0; e < SB_ENTRIES; e = e + 1) begin
            entry_stays = entry_valid[e] & ~packet_end & ~(entry_free_one & (group_entry == e[5:0]));
            if (entry_stays & next_on_first[e]) begin
                next_first_covered  = next_first_covered  | entry_keep[32 * e +: 16];
                next_second_covered = next_second_covered | entry_keep[32 * e + 16 +: 16];
            end
            if (entry_stays & next_on_before[e]) begin
                next_first_covered  = next_first_covered  | entry_keep[32 * e + 16 +: 16];
            end
            if (entry_stays & next_on_second[e]) begin
                next_second_covered = next_second_covered | entry_keep[32 * e +: 16];
            end
        end
    end

    always @(posedge clk) begin
        first_covered_old  <= next_first_covered;
        second_covered_old <= next_second_covered;
        taken_keep         <= {second_keep, first_keep};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            taken <= 1'b0;
        end else begin
            taken <= allocate;
        end
    end

    // ------------------------------------------------------------------------
    // Slot registers
    // ------------------------------------------------------------------------

    wire [1:0] opening_second = {~(first_need & first_slot), ~(first_need & ~first_slot)};
    wire [3:0] first_last     = tile_last_prb(cfg_prbs, first_tile);
    wire [3:0] second_last    = tile_last_prb(cfg_prbs, second_tile);

    // PRBs of the tile, kept beside the last index for the full test
    reg [15:0] first_prbs;
    reg [15:0] second_prbs;

    always @* begin : tile_prbs
        integer p;

        for (p = 0; p < 16; p = p + 1) begin
            first_prbs[p]  = (p <= first_last);
            second_prbs[p] = (p <= second_last);
        end
    end

    always @(posedge clk) begin
        slot_second <= opening_second;
    end

    always @(posedge clk) begin : slot_states
        integer i;

        if (!rst_n) begin
            slot_open     <= 2'b00;
            slot_released <= 2'b00;
        end else begin
            for (i = 0; i < 2; i = i + 1) begin
                if (slot_opening[i]) begin
                    slot_open[i] <= 1'b1;
                end else if (release_now & (oldest == i[0])) begin
                    slot_open[i]     <= 1'b0;
                    slot_released[i] <= 1'b1;
                end else if (free_valid & (free_slot == i[0])) begin
                    slot_released[i] <= 1'b0;
                end
            end
        end
    end

    // A DEADLINE write applies to tiles already open, so each slot counts its
    // age and compares it with the register in force.
    always @(posedge clk) begin
        deadline_limit <= cfg_deadline - 16'd1;
    end

    // Keys are loaded while the slot is free, so that the header decision
    // stays out of their enables. The key in force when a slot opens is the
    // opening header's.
    always @(posedge clk) begin : slot_keys
        integer i;

        for (i = 0; i < 2; i = i + 1) begin
            if (slot_free[i]) begin
                slot_symbol_q[i] <= header_symbol;
                slot_tile_q[i]   <= opening_second[i] ? second_tile : first_tile;
                slot_last_q[i]   <= opening_second[i] ? second_last : first_last;
                slot_prbs[i]     <= opening_second[i] ? second_prbs : first_prbs;
            end
        end
    end

    // Age and map are cleared while the slot is free, which leaves them at
    // zero when it opens. Nothing reads a free slot's key, age or map.
    always @(posedge clk) begin : slot_ages
        integer i;

        for (i = 0; i < 2; i = i + 1) begin
            if (slot_free[i]) begin
                slot_age[i] <= 16'd0;
            end else if (slot_age[i] != 16'hFFFF) begin
                slot_age[i] <= slot_age[i] + 16'd1;
            end
        end
    end

    // Maps: set by the last group of a PRB, rolled back for an errored
    // packet. Rollback and writes never meet, because a packet end is taken
    // only while the group stage is empty. A slot released in the cycle of a
    // rollback keeps its map: its tile leaves as written, and the corner turn
    // reads the map for out_missing during the readout.
    always @(posedge clk) begin : slot_maps
        integer i;
        integer s;

        for (i = 0; i < 2; i = i + 1) begin
            if (slot_free[i]) begin
                slot_map_q[i] <= 128'd0;
            end else if (rollback & slot_open[i] & ~(release_now & (oldest == i[0]))) begin
                // Constant row bases: Verilator misreads the variable
                // part-select as Yosys writes it into a netlist
                for (s = 0; s < 8; s = s + 1) begin
                    if (packet_stream == s[2:0]) begin
                        slot_map_q[i][16 * s +: 16] <= slot_map_q[i][16 * s +: 16] & ~packet_map[i];
                    end
                end
            end else if (map_set & (wr_slot == i[0])) begin
                slot_map_q[i][{group_stream, group_prb[3:0]}] <= 1'b1;
            end
        end
    end

    // Per-packet map, by slot
    always @(posedge clk) begin : packet_maps
        integer i;

        if (!rst_n) begin
            packet_map[0] <= 16'd0;
            packet_map[1] <= 16'd0;
        end else begin
            for (i = 0; i < 2; i = i + 1) begin
                if (packet_end | (release_now & (oldest == i[0]))) begin
                    packet_map[i] <= 16'd0;
                end else if (map_set & (wr_slot == i[0])) begin
                    packet_map[i][group_prb[3:0]] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (map_set) begin
            packet_stream <= group_stream;
        end
    end

    // Key of the last released tile
    always @(posedge clk) begin
        if (!rst_n) begin
            released_any <= 1'b0;
        end else if (release_now) begin
            released_any    <= 1'b1;
            released_symbol <= slot_symbol_q[oldest];
            released_tile   <= slot_tile_q[oldest];
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    reg third_counted;

    // Only a wait while both slots hold open tiles counts. A wait for a slot
    // still in readout is ordinary back-pressure.
    wire third_stall = sec_valid & wait_slot & (&slot_open) & ~third_counted;

    always @(posedge clk) begin
        if (!rst_n) begin
            third_counted <= 1'b0;
        end else if (packet_end) begin
            third_counted <= 1'b0;
        end else if (third_stall) begin
            third_counted <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            count_error      <= 16'd0;
            count_duplicate  <= 16'd0;
            count_late       <= 16'd0;
            count_third_tile <= 16'd0;
            count_deadline   <= 16'd0;
        end else begin
            if (rollback & (count_error != 16'hFFFF)) begin
                count_error <= count_error + 16'd1;
            end
            if (accept & any_duplicate & (count_duplicate != 16'hFFFF)) begin
                count_duplicate <= count_duplicate + 16'd1;
            end
            if (accept & drop & all_late & (count_late != 16'hFFFF)) begin
                count_late <= count_late + 16'd1;
            end
            if (third_stall & (count_third_tile != 16'hFFFF)) begin
                count_third_tile <= count_third_tile + 16'd1;
            end
            if (release_now & ~slot_full[oldest] & (count_deadline != 16'hFFFF)) begin
                count_deadline <= count_deadline + 16'd1;
            end
        end
    end

endmodule
