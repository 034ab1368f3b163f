// ============================================================================
// nfhd_part.v - one fronthaul port, input stream to output beats
// ============================================================================

module nfhd_part #(
    parameter SB_ENTRIES = 24
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    input  wire         in_valid,
    output reg          in_ready,
    input  wire [63:0]  in_data,
    input  wire [7:0]   in_keep,
    input  wire         in_last,
    input  wire         in_error,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [255:0] out_data,
    output wire [11:0]  out_subcarrier,
    output wire [7:0]   out_symbol,
    output wire [7:0]   out_missing,
    output wire         out_last,

    output reg          cfg_valid,
    output reg  [5:0]   cfg_addr,
    output reg  [15:0]  cfg_data,

    input  wire [2:0]   stat_sel,
    output reg  [15:0]  stat_count
);

    // Scan is stitched after synthesis
    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Reset register
    // ------------------------------------------------------------------------

    reg reset_pin;

    always @(posedge clk) begin
        reset_pin <= rst_n;
    end

    wire part_rst_n = reset_pin;

    // ------------------------------------------------------------------------
    // Input registers and buffer
    // ------------------------------------------------------------------------

    reg         in_valid_pin;
    reg  [63:0] in_data_pin;
    reg  [7:0]  in_keep_pin;
    reg         in_last_pin;
    reg         in_error_pin;

    always @(posedge clk) begin
        in_valid_pin <= in_valid;
        in_data_pin  <= in_data;
        in_keep_pin  <= in_keep;
        in_last_pin  <= in_last;
        in_error_pin <= in_error;
    end

    // in_ready of the cycle that the pin registers sampled
    reg in_accepted;

    always @(posedge clk) begin
        if (!part_rst_n) begin
            in_accepted <= 1'b0;
        end else begin
            in_accepted <= in_ready;
        end
    end

    wire        pin_beat = in_valid_pin & in_accepted;
    wire [73:0] pin_word = {in_error_pin, in_last_pin, in_keep_pin, in_data_pin};

    // Two-entry buffer with bypass. in_ready is set only while the buffer has
    // room for the beat now in flight and one more, counting no future pops.
    reg  [1:0]  buffer_count;
    reg  [73:0] buffer_head;
    reg  [73:0] buffer_tail;

    wire        parser_ready;
    wire        buffer_valid = (buffer_count != 2'd0) | pin_beat;
    wire [73:0] buffer_word  = (buffer_count != 2'd0) ? buffer_head : pin_word;
    wire        buffer_take  = buffer_valid & parser_ready;
    wire        buffer_pop   = (buffer_count != 2'd0) & parser_ready;
    wire        buffer_push  = pin_beat & ~((buffer_count == 2'd0) & parser_ready);
    wire [1:0]  buffer_next  = buffer_count + {1'b0, pin_beat} - {1'b0, buffer_take};

    always @(posedge clk) begin
        if (!part_rst_n) begin
            buffer_count <= 2'd0;
            in_ready     <= 1'b0;
        end else begin
            buffer_count <= buffer_next;
            in_ready     <= (buffer_next + {1'b0, in_ready}) <= 2'd1;
        end
    end

    always @(posedge clk) begin
        if (buffer_pop) begin
            buffer_head <= (buffer_count == 2'd2) ? buffer_tail : pin_word;
        end else if (buffer_push & (buffer_count == 2'd0)) begin
            buffer_head <= pin_word;
        end
    end

    always @(posedge clk) begin
        if (buffer_push & (buffer_count != 2'd0)) begin
            buffer_tail <= pin_word;
        end
    end

    // ------------------------------------------------------------------------
    // Output ready register
    // ------------------------------------------------------------------------

    reg out_ready_pin;

    always @(posedge clk) begin
        out_ready_pin <= out_ready;
    end

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------

    wire         sec_valid;
    wire         sec_ready;
    wire [2:0]   sec_stream;
    wire [7:0]   sec_symbol;
    wire [8:0]   sec_start_prb;
    wire [4:0]   sec_num_prb;
    wire [11:0]  sec_id;
    wire         sec_drop;
    wire [5:0]   sec_entry;

    wire         tiles_idle;
    wire         pkt_done;
    wire [8:0]   cfg_prbs;
    wire [7:0]   cfg_stream_enable;
    wire [15:0]  cfg_deadline;
    wire         parser_cfg_valid;
    wire [5:0]   parser_cfg_addr;
    wire [15:0]  parser_cfg_data;
    wire [15:0]  count_packets;
    wire [15:0]  count_discarded;
    wire [15:0]  count_invalid;

    wire         unp_valid;
    wire         unp_ready;
    wire [30:0]  unp_tag;
    wire [1:0]   unp_method;
    wire [3:0]   unp_exponent;
    wire [3:0]   unp_scale;
    wire [127:0] unp_samples;

    nfhd_hdr_parser u_parser (
        .clk               (clk),
        .rst_n             (part_rst_n),
        .in_valid          (buffer_valid),
        .in_ready          (parser_ready),
        .in_data           (buffer_word[63:0]),
        .in_keep           (buffer_word[71:64]),
        .in_last           (buffer_word[72]),
        .in_error          (buffer_word[73]),
        .sec_valid         (sec_valid),
        .sec_ready         (sec_ready),
        .sec_stream        (sec_stream),
        .sec_symbol        (sec_symbol),
        .sec_start_prb     (sec_start_prb),
        .sec_num_prb       (sec_num_prb),
        .sec_id            (sec_id),
        .sec_drop          (sec_drop),
        .sec_entry         (sec_entry),
        .tiles_idle        (tiles_idle),
        .pkt_done          (pkt_done),
        .cfg_prbs          (cfg_prbs),
        .cfg_stream_enable (cfg_stream_enable),
        .cfg_deadline      (cfg_deadline),
        .cfg_valid         (parser_cfg_valid),
        .cfg_addr          (parser_cfg_addr),
        .cfg_data          (parser_cfg_data),
        .count_packets     (count_packets),
        .count_discarded   (count_discarded),
        .count_invalid     (count_invalid),
        .unp_valid         (unp_valid),
        .unp_ready         (unp_ready),
        .unp_tag           (unp_tag),
        .unp_method        (unp_method),
        .unp_exponent      (unp_exponent),
        .unp_scale         (unp_scale),
        .unp_samples       (unp_samples)
    );

    wire         dec_valid;
    wire         dec_ready;
    wire [30:0]  dec_tag;
    wire [3:0]   dec_left;
    wire [3:0]   dec_right;
    wire [127:0] dec_mantissa;

    nfhd_decompress u_decompress (
        .clk          (clk),
        .rst_n        (part_rst_n),
        .in_valid     (unp_valid),
        .in_ready     (unp_ready),
        .in_tag       (unp_tag),
        .in_method    (unp_method),
        .in_exponent  (unp_exponent),
        .in_scale     (unp_scale),
        .in_samples   (unp_samples),
        .out_valid    (dec_valid),
        .out_ready    (dec_ready),
        .out_tag      (dec_tag),
        .out_left     (dec_left),
        .out_right    (dec_right),
        .out_mantissa (dec_mantissa)
    );

    wire         grp_valid;
    wire         grp_ready;
    wire [5:0]   grp_entry;
    wire [2:0]   grp_stream;
    wire [7:0]   grp_symbol;
    wire [8:0]   grp_prb;
    wire [1:0]   grp_group;
    wire [127:0] grp_data;
    wire         grp_section_last;
    wire         pkt_valid;
    wire         pkt_ready;
    wire         pkt_error;

    nfhd_exp_align u_align (
        .clk              (clk),
        .rst_n            (part_rst_n),
        .in_valid         (dec_valid),
        .in_ready         (dec_ready),
        .in_tag           (dec_tag),
        .in_left          (dec_left),
        .in_right         (dec_right),
        .in_mantissa      (dec_mantissa),
        .grp_valid        (grp_valid),
        .grp_ready        (grp_ready),
        .grp_entry        (grp_entry),
        .grp_stream       (grp_stream),
        .grp_symbol       (grp_symbol),
        .grp_prb          (grp_prb),
        .grp_group        (grp_group),
        .grp_data         (grp_data),
        .grp_section_last (grp_section_last),
        .pkt_valid        (pkt_valid),
        .pkt_ready        (pkt_ready),
        .pkt_error        (pkt_error),
        .pkt_done         (pkt_done)
    );

    // ------------------------------------------------------------------------
    // Scoreboard and corner turn
    // ------------------------------------------------------------------------

    wire         wr_valid;
    wire         wr_grant;
    wire         wr_slot;
    wire [2:0]   wr_stream;
    wire [3:0]   wr_prb;
    wire [1:0]   wr_group;
    wire [127:0] wr_data;

    wire         release_valid;
    wire         release_slot;
    wire [15:0]  slot_symbol;
    wire [9:0]   slot_tile;
    wire [7:0]   slot_last_prb;
    wire [255:0] slot_map;
    wire         free_valid;
    wire         free_slot;

    wire [15:0]  count_error;
    wire [15:0]  count_duplicate;
    wire [15:0]  count_late;
    wire [15:0]  count_third_tile;
    wire [15:0]  count_deadline;

    nfhd_scoreboard #(
        .SB_ENTRIES (SB_ENTRIES)
    ) u_scoreboard (
        .clk               (clk),
        .rst_n             (part_rst_n),
        .scan_en           (scan_en),
        .cfg_prbs          (cfg_prbs),
        .cfg_stream_enable (cfg_stream_enable),
        .cfg_deadline      (cfg_deadline),
        .tiles_idle        (tiles_idle),
        .sec_valid         (sec_valid),
        .sec_ready         (sec_ready),
        .sec_stream        (sec_stream),
        .sec_symbol        (sec_symbol),
        .sec_start_prb     (sec_start_prb),
        .sec_num_prb       (sec_num_prb),
        .sec_id            (sec_id),
        .sec_drop          (sec_drop),
        .sec_entry         (sec_entry),
        .grp_valid         (grp_valid),
        .grp_ready         (grp_ready),
        .grp_entry         (grp_entry),
        .grp_stream        (grp_stream),
        .grp_symbol        (grp_symbol),
        .grp_prb           (grp_prb),
        .grp_group         (grp_group),
        .grp_data          (grp_data),
        .grp_section_last  (grp_section_last),
        .pkt_valid         (pkt_valid),
        .pkt_ready         (pkt_ready),
        .pkt_error         (pkt_error),
        .wr_valid          (wr_valid),
        .wr_grant          (wr_grant),
        .wr_slot           (wr_slot),
        .wr_stream         (wr_stream),
        .wr_prb            (wr_prb),
        .wr_group          (wr_group),
        .wr_data           (wr_data),
        .release_valid     (release_valid),
        .release_slot      (release_slot),
        .slot_symbol       (slot_symbol),
        .slot_tile         (slot_tile),
        .slot_last_prb     (slot_last_prb),
        .slot_map          (slot_map),
        .free_valid        (free_valid),
        .free_slot         (free_slot),
        .count_error       (count_error),
        .count_duplicate   (count_duplicate),
        .count_late        (count_late),
        .count_third_tile  (count_third_tile),
        .count_deadline    (count_deadline)
    );

    nfhd_corner_turn u_corner_turn (
        .clk            (clk),
        .rst_n          (part_rst_n),
        .scan_en        (scan_en),
        .wr_valid       (wr_valid),
        .wr_grant       (wr_grant),
        .wr_slot        (wr_slot),
        .wr_stream      (wr_stream),
        .wr_prb         (wr_prb),
        .wr_group       (wr_group),
        .wr_data        (wr_data),
        .release_valid  (release_valid),
        .release_slot   (release_slot),
        .slot_symbol    (slot_symbol),
        .slot_tile      (slot_tile),
        .slot_last_prb  (slot_last_prb),
        .slot_map       (slot_map),
        .free_valid     (free_valid),
        .free_slot      (free_slot),
        .out_valid      (out_valid),
        .out_ready      (out_ready_pin),
        .out_data       (out_data),
        .out_subcarrier (out_subcarrier),
        .out_symbol     (out_symbol),
        .out_missing    (out_missing),
        .out_last       (out_last)
    );

    // ------------------------------------------------------------------------
    // Top settings
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!part_rst_n) begin
            cfg_valid <= 1'b0;
            cfg_addr  <= 6'd0;
            cfg_data  <= 16'd0;
        end else begin
            cfg_valid <= parser_cfg_valid;
            cfg_addr  <= parser_cfg_addr;
            cfg_data  <= parser_cfg_data;
        end
    end

    // ------------------------------------------------------------------------
    // Status counters
    // ------------------------------------------------------------------------

    reg [2:0] stat_sel_pin;

    always @(posedge clk) begin
        stat_sel_pin <= stat_sel;
    end

    reg [15:0] stat_selected;

    always @* begin
        case (stat_sel_pin)
            3'd0:    stat_selected = count_packets;
            3'd1:    stat_selected = count_discarded;
            3'd2:    stat_selected = count_error;
            3'd3:    stat_selected = count_duplicate;
            3'd4:    stat_selected = count_late;
            3'd5:    stat_selected = count_invalid;
            3'd6:    stat_selected = count_third_tile;
            default: stat_selected = count_deadline;
        endcase
    end

    always @(posedge clk) begin
        if (!part_rst_n) begin
            stat_count <= 16'd0;
        end else begin
            stat_count <= stat_selected;
        end
    end

endmodule
