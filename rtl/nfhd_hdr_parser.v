// ============================================================================
// nfhd_hdr_parser.v    Frame, eCPRI and O-RAN section header parser
// ============================================================================

module nfhd_hdr_parser (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         in_valid,
  output reg          in_ready,
  input  wire [63:0]  in_data,
  input  wire [7:0]   in_keep,
  input  wire         in_last,
  input  wire         in_error,

  output reg          sec_valid,
  input  wire         sec_ready,
  output reg  [2:0]   sec_stream,
  output reg  [7:0]   sec_symbol,
  output reg  [8:0]   sec_start_prb,
  output reg  [4:0]   sec_num_prb,
  output reg  [11:0]  sec_id,
  input  wire         sec_drop,
  input  wire [5:0]   sec_entry,

  input  wire         tiles_idle,
  input  wire         pkt_done,

  output reg  [8:0]   cfg_prbs,
  output reg  [7:0]   cfg_stream_enable,
  output reg  [15:0]  cfg_deadline,
  output reg          cfg_valid,
  output reg  [5:0]   cfg_addr,
  output reg  [15:0]  cfg_data,

  output reg  [15:0]  count_packets,
  output reg  [15:0]  count_discarded,
  output reg  [15:0]  count_invalid,

  output reg          unp_valid,
  input  wire         unp_ready,
  output reg  [30:0]  unp_tag,
  output reg  [1:0]   unp_method,
  output wire [3:0]   unp_exponent,
  output reg  [3:0]   unp_scale,
  output wire [127:0] unp_samples
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

  localparam [3:0] STATE_ADDRESS   = 4'd0;
  localparam [3:0] STATE_TYPE      = 4'd1;
  localparam [3:0] STATE_ECPRI     = 4'd2;
  localparam [3:0] STATE_IQ_WAIT   = 4'd3;
  localparam [3:0] STATE_SECTION   = 4'd4;
  localparam [3:0] STATE_BODY      = 4'd5;
  localparam [3:0] STATE_RECORD    = 4'd6;
  localparam [3:0] STATE_SKIP      = 4'd7;
  localparam [3:0] STATE_LOAD      = 4'd8;

  localparam [2:0] ITEM_IQ_HEADER  = 3'd0;
  localparam [2:0] ITEM_SECTION    = 3'd1;
  localparam [2:0] ITEM_GROUP      = 3'd2;
  localparam [2:0] ITEM_RECORD     = 3'd3;
  localparam [2:0] ITEM_END        = 3'd4;

  localparam [1:0] METHOD_BFP      = 2'd0;
  localparam [1:0] METHOD_MULAW    = 2'd1;
  localparam [1:0] METHOD_PLAIN    = 2'd2;

  localparam [8:0] PRBS_MAX        = 9'd273;
  localparam       ITEM_WIDTH      = 158;

  // --------------------------------------------------------------------------
  // Slot buffer
  // --------------------------------------------------------------------------

  // Four beat slots. A frame always starts in a fresh slot, so the bytes after
  // the last valid byte of a frame's last slot are never read.
  reg  [63:0]  slot_data  [0:3];
  reg  [3:0]   slot_count [0:3];
  reg  [3:0]   slot_full;
  reg  [3:0]   slot_last;
  reg  [3:0]   slot_error;
  reg  [1:0]   write_slot;
  reg  [1:0]   read_slot;
  reg  [2:0]   read_byte;

  wire         beat_write = in_valid && in_ready;
  reg  [3:0]   beat_count;

  always @(*) begin
    casez (in_keep)
      8'b1???????: beat_count = 4'd8;
      8'b01??????: beat_count = 4'd7;
      8'b001?????: beat_count = 4'd6;
      8'b0001????: beat_count = 4'd5;
      8'b00001???: beat_count = 4'd4;
      8'b000001??: beat_count = 4'd3;
      8'b0000001?: beat_count = 4'd2;
      8'b00000001: beat_count = 4'd1;
      default:     beat_count = 4'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Read window
  // --------------------------------------------------------------------------

  // The window multiplexer has its own one-hot copy of the read pointer, so
  // that its load of several hundred select inputs stays off the control paths.
  reg  [3:0]   window_slot;
  reg  [7:0]   window_byte;

  wire [1:0]   slot1 = read_slot + 2'd1;
  wire [1:0]   slot2 = read_slot + 2'd2;
  wire [1:0]   slot3 = read_slot + 2'd3;

  reg  [191:0] span;
  reg  [127:0] window;

  always @(*) begin : window_span
    integer b;

    span = 192'd0;
    for (b = 0; b < 4; b = b + 1)
      if (window_slot[b])
        span = span | {slot_data[(b + 2) % 4], slot_data[(b + 1) % 4], slot_data[b]};
    window = 128'd0;
    for (b = 0; b < 8; b = b + 1)
      if (window_byte[b])
        window = window | span[8*b +: 128];
  end

  // --------------------------------------------------------------------------
  // Frame byte count
  // --------------------------------------------------------------------------

  // Bytes of the current frame behind the read pointer are counted as they
  // arrive, so that the pop decision reads flops only. After a frame switch,
  // one cycle recounts the next frame's bytes from the slots. All four slots
  // can hold the next frame when a pop has already released the old frame's
  // last slot.
  reg  [5:0]   avail;
  reg          end_seen;
  reg  [1:0]   end_slot;
  reg          frame_error;
  reg          frame_consumed;

  reg  [5:0]   recount_avail;
  reg          recount_end;
  reg  [1:0]   recount_slot;

  always @(*) begin
    recount_slot = read_slot;
    if (!slot_full[read_slot]) begin
      recount_avail = 6'd0;
      recount_end   = 1'b0;
    end else if (slot_last[read_slot]) begin
      recount_avail = {2'd0, slot_count[read_slot]};
      recount_end   = 1'b1;
    end else if (!slot_full[slot1]) begin
      recount_avail = 6'd8;
      recount_end   = 1'b0;
    end else if (slot_last[slot1]) begin
      recount_avail = 6'd8 + {2'd0, slot_count[slot1]};
      recount_end   = 1'b1;
      recount_slot  = slot1;
    end else if (!slot_full[slot2]) begin
      recount_avail = 6'd16;
      recount_end   = 1'b0;
    end else if (slot_last[slot2]) begin
      recount_avail = 6'd16 + {2'd0, slot_count[slot2]};
      recount_end   = 1'b1;
      recount_slot  = slot2;
    end else if (!slot_full[slot3]) begin
      recount_avail = 6'd24;
      recount_end   = 1'b0;
    end else begin
      recount_avail = 6'd24 + {2'd0, slot_count[slot3]};
      recount_end   = slot_last[slot3];
      recount_slot  = slot3;
    end
  end

  // --------------------------------------------------------------------------
  // Item queue
  // --------------------------------------------------------------------------

  reg  [ITEM_WIDTH-1:0] queue_head;
  reg  [ITEM_WIDTH-1:0] queue_tail;
  reg  [1:0]            queue_count;
  wire                  queue_room = (queue_count != 2'd2);
  wire                  head_valid = (queue_count != 2'd0);
  wire                  take;

  wire [2:0]   head_kind;
  wire         head_parity;
  wire         head_param;
  wire [1:0]   head_group;
  wire [3:0]   head_prb_index;
  wire         head_section_last;
  wire [15:0]  head_remaining;
  wire         head_error;
  wire         head_discard;
  wire [127:0] head_data;

  assign {head_kind, head_parity, head_param, head_group, head_prb_index, head_section_last,
          head_remaining, head_error, head_discard, head_data} = queue_head;

  // --------------------------------------------------------------------------
  // Item extraction (first stage)
  // --------------------------------------------------------------------------

  reg  [3:0]   state;
  reg  [15:0]  remaining;
  reg          vlan_seen;
  reg  [7:0]   prb_left;
  reg  [3:0]   prb_index;
  reg  [1:0]   group_index;
  reg          packet_parity;
  reg          skip_error;
  reg          skip_discard;

  // Header fields are compared one cycle after they settle in the window.
  reg          peek_ok;
  reg          peek_vlan;
  reg          peek_ecpri;
  reg          peek_revision;
  reg          peek_iq;
  reg          peek_config;
  reg          peek_short;
  reg  [15:0]  peek_size;

  // Packet settings returned by the second stage
  reg  [4:0]   length_first;
  reg  [4:0]   length_rest;
  reg          length_legal;
  reg          group_param;
  reg          header_done;
  reg          header_discard;
  reg          abort_valid;
  reg          abort_parity;

  wire         abort_now       = abort_valid && (abort_parity == packet_parity);
  wire         remaining_zero  = (remaining == 16'd0);
  wire         remaining_short = (remaining < 16'd4);

  reg  [4:0]   pop_len;

  always @(*) begin
    case (state)
      STATE_ADDRESS: pop_len = 5'd12;
      STATE_TYPE:    pop_len = (peek_vlan && !vlan_seen) ? 5'd4 : 5'd2;
      STATE_ECPRI:   pop_len = peek_config ? 5'd4 : 5'd12;
      STATE_BODY:    pop_len = (group_index == 2'd0) ? length_first : length_rest;
      STATE_SKIP:    pop_len = 5'd8 - {2'd0, read_byte};
      default:       pop_len = 5'd4;
    endcase
  end

  wire         enough_2     = (avail >= 6'd2);
  wire         enough_4     = (avail >= 6'd4);
  wire         enough_8     = (avail >= 6'd8);
  wire         enough_12    = (avail >= 6'd12);
  wire         enough_first = (avail >= {1'b0, length_first});
  wire         enough_rest  = (avail >= {1'b0, length_rest});
  reg          enough;

  always @(*) begin
    case (state)
      STATE_ADDRESS: enough = enough_12;
      STATE_TYPE:    enough = (peek_vlan && !vlan_seen) ? enough_4 : enough_2;
      STATE_ECPRI:   enough = peek_config ? enough_4 : enough_12;
      STATE_BODY:    enough = (group_index == 2'd0) ? enough_first : enough_rest;
      STATE_SKIP:    enough = enough_8;
      default:       enough = enough_4;
    endcase
  end

  reg  [3:0]   state_next;
  reg          pop;
  reg          push;
  reg  [2:0]   push_kind;
  reg          jump;
  reg          set_skip_error;
  reg          set_skip_discard;
  reg          load_remaining;
  reg  [15:0]  remaining_load;

  always @(*) begin
    state_next       = state;
    pop              = 1'b0;
    push             = 1'b0;
    push_kind        = ITEM_END;
    jump             = 1'b0;
    set_skip_error   = 1'b0;
    set_skip_discard = 1'b0;
    load_remaining   = 1'b0;
    remaining_load   = remaining - {11'd0, pop_len};

    case (state)
      STATE_ADDRESS: begin
        if (enough) begin
          pop        = 1'b1;
          state_next = STATE_TYPE;
        end else if (end_seen) begin
          set_skip_discard = 1'b1;
          state_next       = STATE_SKIP;
        end
      end

      STATE_TYPE: begin
        if (peek_ok) begin
          if (peek_vlan && !vlan_seen) begin
            if (enough) begin
              pop = 1'b1;
            end else if (end_seen) begin
              set_skip_discard = 1'b1;
              state_next       = STATE_SKIP;
            end
          end else if (peek_ecpri) begin
            pop        = 1'b1;
            state_next = STATE_ECPRI;
          end else begin
            set_skip_discard = 1'b1;
            state_next       = STATE_SKIP;
          end
        end else if (end_seen && avail < 6'd2) begin
          set_skip_discard = 1'b1;
          state_next       = STATE_SKIP;
        end
      end

      STATE_ECPRI: begin
        if (peek_ok) begin
          if (!peek_revision || !(peek_iq || peek_config)) begin
            set_skip_discard = 1'b1;
            state_next       = STATE_SKIP;
          end else if (peek_config) begin
            pop            = 1'b1;
            load_remaining = 1'b1;
            remaining_load = peek_size;
            state_next     = STATE_RECORD;
          end else if (peek_short) begin
            set_skip_discard = 1'b1;
            state_next       = STATE_SKIP;
          end else if (enough) begin
            if (queue_room) begin
              pop            = 1'b1;
              push           = 1'b1;
              push_kind      = ITEM_IQ_HEADER;
              load_remaining = 1'b1;
              remaining_load = peek_size - 16'd8;
              state_next     = STATE_IQ_WAIT;
            end
          end else if (end_seen) begin
            set_skip_error = 1'b1;
            state_next     = STATE_SKIP;
          end
        end else if (end_seen && avail < 6'd4) begin
          set_skip_discard = 1'b1;
          state_next       = STATE_SKIP;
        end
      end

      STATE_IQ_WAIT: begin
        if (header_done)
          state_next = header_discard ? STATE_SKIP : STATE_SECTION;
      end

      STATE_SECTION: begin
        if (abort_now || remaining_zero) begin
          state_next = STATE_SKIP;
        end else if (remaining_short) begin
          set_skip_error = 1'b1;
          state_next     = STATE_SKIP;
        end else if (enough) begin
          if (queue_room) begin
            pop            = 1'b1;
            push           = 1'b1;
            push_kind      = ITEM_SECTION;
            load_remaining = 1'b1;
            state_next     = (window[31:24] == 8'd0) ? STATE_SKIP : STATE_BODY;
          end
        end else if (end_seen) begin
          set_skip_error = 1'b1;
          state_next     = STATE_SKIP;
        end
      end

      // A section that runs past the payload end, or any section of a stream
      // with an illegal compression code, is caught by the second stage, which
      // then aborts the packet. The body length is unknown in the latter case.
      STATE_BODY: begin
        if (abort_now) begin
          state_next = STATE_SKIP;
        end else if (!length_legal) begin
          state_next = STATE_BODY;
        end else if (enough) begin
          if (queue_room) begin
            pop            = 1'b1;
            push           = 1'b1;
            push_kind      = ITEM_GROUP;
            load_remaining = 1'b1;
            if (group_index == 2'd2 && prb_left == 8'd1)
              state_next = STATE_SECTION;
          end
        end else if (end_seen) begin
          set_skip_error = 1'b1;
          state_next     = STATE_SKIP;
        end
      end

      STATE_RECORD: begin
        if (remaining_short) begin
          state_next = STATE_SKIP;
        end else if (enough) begin
          if (queue_room) begin
            pop            = 1'b1;
            push           = 1'b1;
            push_kind      = ITEM_RECORD;
            load_remaining = 1'b1;
          end
        end else if (end_seen) begin
          set_skip_error = 1'b1;
          state_next     = STATE_SKIP;
        end
      end

      STATE_LOAD: begin
        state_next = STATE_ADDRESS;
      end

      default: begin
        if (end_seen) begin
          if (queue_room) begin
            jump       = 1'b1;
            push       = 1'b1;
            push_kind  = ITEM_END;
            state_next = STATE_LOAD;
          end
        end else if (enough) begin
          pop = 1'b1;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Read pointer and slot release
  // --------------------------------------------------------------------------

  wire [4:0] pop_sum    = {2'd0, read_byte} + pop_len;
  wire [1:0] pop_passed = pop_sum[4:3];
  wire [1:0] end_span   = end_slot - read_slot;

  reg  [3:0] release_mask;
  reg  [1:0] read_slot_next;
  reg  [2:0] read_byte_next;

  always @(*) begin : release_select
    integer i;

    release_mask   = 4'd0;
    read_slot_next = read_slot;
    read_byte_next = read_byte;

    if (jump) begin
      read_byte_next = 3'd0;
      if (!frame_consumed) begin
        read_slot_next = end_slot + 2'd1;
        for (i = 0; i < 4; i = i + 1)
          if (i <= end_span)
            release_mask[read_slot + i[1:0]] = 1'b1;
      end
    end else if (pop) begin
      read_slot_next = read_slot + pop_passed;
      read_byte_next = pop_sum[2:0];
      if (pop_passed != 2'd0)
        release_mask[read_slot] = 1'b1;
      if (pop_passed == 2'd2)
        release_mask[slot1] = 1'b1;
    end
  end

  wire consumed_set = pop && end_seen &&
                      ((pop_passed != 2'd0 && read_slot == end_slot) ||
                       (pop_passed == 2'd2 && slot1 == end_slot));

  wire [3:0] write_mask = {3'd0, beat_write} << write_slot;
  wire [1:0] write_next = write_slot + {1'b0, beat_write};
  wire [3:0] full_next  = (slot_full & ~release_mask) | write_mask;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_full   <= 4'd0;
      write_slot  <= 2'd0;
      read_slot   <= 2'd0;
      read_byte   <= 3'd0;
      window_slot <= 4'd1;
      window_byte <= 8'd1;
      in_ready    <= 1'b0;
    end else begin
      slot_full   <= full_next;
      write_slot  <= write_next;
      read_slot   <= read_slot_next;
      read_byte   <= read_byte_next;
      window_slot <= 4'd1 << read_slot_next;
      window_byte <= 8'd1 << read_byte_next;
      in_ready    <= !full_next[write_next];
    end
  end

  always @(posedge clk) begin
    if (beat_write) begin
      slot_data[write_slot]  <= in_data;
      slot_count[write_slot] <= beat_count;
      slot_last[write_slot]  <= in_last;
      slot_error[write_slot] <= in_error;
    end
  end

  // --------------------------------------------------------------------------
  // Frame byte count update
  // --------------------------------------------------------------------------

  wire         recount    = (state == STATE_LOAD);
  wire         end_before = recount ? recount_end : end_seen;
  wire         arriving   = beat_write && !end_before;
  wire [5:0]   arrive_add = arriving ? {2'd0, beat_count} : 6'd0;
  wire [5:0]   avail_hold = avail + arrive_add;
  wire [5:0]   avail_pop  = avail - {1'b0, pop_len} + arrive_add;
  wire [5:0]   avail_load = recount_avail + arrive_add;
  reg  [5:0]   avail_next;

  always @(*) begin
    if (jump)
      avail_next = 6'd0;
    else if (recount)
      avail_next = avail_load;
    else if (pop)
      avail_next = avail_pop;
    else
      avail_next = avail_hold;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      avail          <= 6'd0;
      end_seen       <= 1'b0;
      frame_consumed <= 1'b0;
    end else begin
      avail <= avail_next;

      if (jump)
        end_seen <= 1'b0;
      else
        end_seen <= end_before || (arriving && in_last);

      if (jump)
        frame_consumed <= 1'b0;
      else if (consumed_set)
        frame_consumed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (arriving && in_last) begin
      end_slot    <= write_slot;
      frame_error <= in_error;
    end else if (recount && recount_end) begin
      end_slot    <= recount_slot;
      frame_error <= slot_error[recount_slot];
    end
  end

  // --------------------------------------------------------------------------
  // First stage registers
  // --------------------------------------------------------------------------

  wire end_push = push && (push_kind == ITEM_END);

  always @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_ADDRESS;
      remaining     <= 16'd0;
      vlan_seen     <= 1'b0;
      prb_left      <= 8'd0;
      prb_index     <= 4'd0;
      group_index   <= 2'd0;
      packet_parity <= 1'b0;
      skip_error    <= 1'b0;
      skip_discard  <= 1'b0;
      peek_ok       <= 1'b0;
    end else begin
      state   <= state_next;
      peek_ok <= !pop && (state_next == state) &&
                 (avail >= ((state == STATE_TYPE) ? 6'd2 : 6'd4));

      if (load_remaining)
        remaining <= remaining_load;

      if (state == STATE_TYPE && pop && peek_vlan)
        vlan_seen <= 1'b1;

      if (push && push_kind == ITEM_SECTION) begin
        prb_left    <= window[31:24];
        prb_index   <= 4'd0;
        group_index <= 2'd0;
      end else if (push && push_kind == ITEM_GROUP) begin
        if (group_index == 2'd2) begin
          group_index <= 2'd0;
          prb_left    <= prb_left - 8'd1;
          prb_index   <= prb_index + 4'd1;
        end else begin
          group_index <= group_index + 2'd1;
        end
      end

      if (set_skip_error)
        skip_error <= 1'b1;
      if (set_skip_discard)
        skip_discard <= 1'b1;

      if (end_push) begin
        packet_parity <= !packet_parity;
        vlan_seen     <= 1'b0;
        skip_error    <= 1'b0;
        skip_discard  <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    peek_vlan     <= (window[15:0] == 16'h0081);
    peek_ecpri    <= (window[15:0] == 16'hFEAE);
    peek_revision <= (window[7:4] == 4'd1);
    peek_iq       <= (window[15:8] == 8'h00);
    peek_config   <= (window[15:8] == 8'h3F);
    peek_short    <= ({window[23:16], window[31:24]} < 16'd8);
    peek_size     <= {window[23:16], window[31:24]};
  end

  // --------------------------------------------------------------------------
  // Queue write and read
  // --------------------------------------------------------------------------

  wire             push_section_last = (group_index == 2'd2) && (prb_left == 8'd1);
  wire             push_param        = group_param && (group_index == 2'd0);
  wire             push_error        = skip_error || frame_error;
  wire [ITEM_WIDTH-1:0] push_item    = {push_kind, packet_parity, push_param, group_index,
                                        prb_index, push_section_last, remaining_load,
                                        push_error, skip_discard, window};

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      case ({push, take})
        2'b10:   queue_count <= queue_count + 2'd1;
        2'b01:   queue_count <= queue_count - 2'd1;
        default: queue_count <= queue_count;
      endcase
    end
  end

  always @(posedge clk) begin
    if (take) begin
      if (push && queue_count == 2'd1)
        queue_head <= push_item;
      else
        queue_head <= queue_tail;
    end else if (push && queue_count == 2'd0) begin
      queue_head <= push_item;
    end
    if (push && (queue_count == 2'd2 || (queue_count == 2'd1 && !take)))
      queue_tail <= push_item;
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  reg  [15:0] eaxc_id      [0:7];
  reg  [1:0]  comp_method  [0:7];
  reg  [4:0]  comp_width   [0:7];
  reg  [3:0]  scale_shift  [0:7];

  // --------------------------------------------------------------------------
  // IQ header decode (second stage)
  // --------------------------------------------------------------------------

  wire [15:0] header_eaxc      = {head_data[39:32], head_data[47:40]};
  wire        header_direction = head_data[71];
  wire [2:0]  header_version   = head_data[70:68];
  wire [7:0]  header_frame     = head_data[79:72];
  wire [3:0]  header_subframe  = head_data[87:84];
  wire [5:0]  header_slot      = {head_data[83:80], head_data[95:94]};
  wire [5:0]  header_symbol    = head_data[93:88];

  // 280 = 24 modulo 256
  wire [7:0]  symbol_frame     = header_frame * 8'd24;
  wire [7:0]  symbol_subframe  = {4'd0, header_subframe} * 8'd28;
  wire [7:0]  symbol_slot      = header_slot[0] ? 8'd14 : 8'd0;
  wire [7:0]  symbol_number    = symbol_frame + symbol_subframe + symbol_slot + {2'd0, header_symbol};

  reg  [7:0]  stream_match;
  reg  [2:0]  stream_found;

  always @(*) begin : stream_lookup
    integer s;

    for (s = 0; s < 8; s = s + 1)
      stream_match[s] = cfg_stream_enable[s] && (eaxc_id[s] == header_eaxc);
    stream_found = 3'd0;
    for (s = 7; s >= 0; s = s - 1)
      if (stream_match[s])
        stream_found = s[2:0];
  end

  wire [1:0]  found_method = comp_method[stream_found];
  wire [4:0]  found_width  = comp_width[stream_found];
  wire        found_legal  = (found_method == METHOD_BFP &&
                              (found_width == 5'd8 || found_width == 5'd9 ||
                               found_width == 5'd12 || found_width == 5'd14)) ||
                             (found_method == METHOD_MULAW && found_width == 5'd8) ||
                             (found_method == METHOD_PLAIN && found_width == 5'd16);

  wire [4:0]  found_length = found_legal ? found_width : 5'd16;

  wire        header_valid = !header_direction && (header_version == 3'd1) &&
                             (header_slot <= 6'd1) && (header_symbol <= 6'd13) &&
                             (header_subframe <= 4'd9) && (stream_match != 8'd0);

  // --------------------------------------------------------------------------
  // Section header decode
  // --------------------------------------------------------------------------

  wire [11:0] section_id     = {head_data[7:0], head_data[15:12]};
  wire        section_rb     = head_data[11];
  wire        section_syminc = head_data[10];
  wire [9:0]  section_start  = {head_data[9:8], head_data[23:16]};
  wire [7:0]  section_num    = head_data[31:24];

  reg  [2:0]  packet_stream;
  reg  [7:0]  packet_symbol;
  reg  [1:0]  packet_method;
  reg  [4:0]  packet_width;
  reg  [3:0]  packet_scale;
  reg         packet_legal;
  reg  [6:0]  packet_prb_bytes;

  wire [14:0] section_bytes  = section_num * packet_prb_bytes;
  wire [10:0] section_end    = {1'b0, section_start} + {3'd0, section_num};
  wire        section_form   = section_rb || section_syminc || (section_num > 8'd16);

  // The verdict on a section is taken one cycle after its header, so that the
  // length product and the comparisons fall in separate cycles.
  reg         decode_valid;
  reg         decode_parity;
  reg  [7:0]  decode_num;
  reg  [14:0] decode_bytes;
  reg  [15:0] decode_remaining;
  reg  [10:0] decode_end;
  reg         decode_form;

  wire        decode_cut     = ({1'b0, decode_bytes} > decode_remaining);
  wire        decode_bad     = decode_form || (decode_end > {2'd0, cfg_prbs});

  // --------------------------------------------------------------------------
  // Record decode
  // --------------------------------------------------------------------------

  wire [7:0]  record_addr   = head_data[7:0];
  wire [15:0] record_data   = {head_data[23:16], head_data[31:24]};
  wire        record_layout = (record_addr == 8'h00) || (record_addr == 8'h01) ||
                              (record_addr[7:3] == 5'b00001);

  // --------------------------------------------------------------------------
  // Second stage control
  // --------------------------------------------------------------------------

  reg         packet_discard;
  reg         packet_kill;
  reg         packet_error;
  reg         section_kill;
  reg  [5:0]  section_entry;
  reg  [2:0]  ends_pending;

  wire        out_free   = !unp_valid || unp_ready;
  wire        group_kill = packet_discard || packet_kill || section_kill;
  wire        end_drop   = head_discard || packet_discard;
  wire        end_error  = head_error || packet_error;

  reg         take_ok;

  always @(*) begin
    case (head_kind)
      ITEM_SECTION: take_ok = (ends_pending == 3'd0);
      ITEM_GROUP:   take_ok = group_kill || out_free;
      ITEM_RECORD:  take_ok = !record_layout || tiles_idle;
      ITEM_END:     take_ok = end_drop || out_free;
      default:      take_ok = 1'b1;
    endcase
  end

  assign take = head_valid && !sec_valid && !decode_valid && take_ok;

  wire take_header  = take && (head_kind == ITEM_IQ_HEADER);
  wire take_section = take && (head_kind == ITEM_SECTION);
  wire take_group   = take && (head_kind == ITEM_GROUP);
  wire take_record  = take && (head_kind == ITEM_RECORD);
  wire take_end     = take && (head_kind == ITEM_END);
  wire send_group   = take_group && !group_kill;
  wire send_end     = take_end && !end_drop;
  wire sec_accept   = sec_valid && sec_ready;

  // Section verdict, in priority order
  wire section_open    = take_section && !packet_kill && !packet_discard;
  wire section_illegal = decode_valid && !packet_legal;
  wire section_empty   = decode_valid && packet_legal && (decode_num == 8'd0);
  wire section_trunc   = decode_valid && packet_legal && (decode_num != 8'd0) && decode_cut;
  wire section_invalid = decode_valid && packet_legal && (decode_num != 8'd0) && !decode_cut &&
                         decode_bad;
  wire section_issue   = decode_valid && packet_legal && (decode_num != 8'd0) && !decode_cut &&
                         !decode_bad;

  always @(posedge clk) begin
    if (!rst_n) begin
      sec_valid      <= 1'b0;
      decode_valid   <= 1'b0;
      packet_discard <= 1'b0;
      packet_kill    <= 1'b0;
      packet_error   <= 1'b0;
      section_kill   <= 1'b0;
      ends_pending   <= 3'd0;
      header_done    <= 1'b0;
      header_discard <= 1'b0;
      abort_valid    <= 1'b0;
      abort_parity   <= 1'b0;
      length_first   <= 5'd10;
      length_rest    <= 5'd9;
      length_legal   <= 1'b1;
      group_param    <= 1'b1;
      unp_valid      <= 1'b0;
    end else begin
      header_done <= take_header;
      abort_valid <= section_illegal || section_trunc;

      if (section_illegal || section_trunc)
        abort_parity <= decode_parity;

      // packet header
      if (take_header) begin
        header_discard <= !header_valid;
        packet_discard <= !header_valid;
        length_first   <= found_length + {4'd0, found_method != METHOD_PLAIN};
        length_rest    <= found_length;
        length_legal   <= found_legal;
        group_param    <= (found_method != METHOD_PLAIN);
      end

      // section request
      decode_valid <= section_open;

      if (section_issue)
        sec_valid <= 1'b1;
      else if (sec_accept)
        sec_valid <= 1'b0;

      if (section_illegal || section_empty || section_trunc)
        packet_kill <= 1'b1;
      if (section_trunc)
        packet_error <= 1'b1;
      // The verdict is loaded in every cycle of a waiting header, so that
      // sec_ready stays out of it. Groups are taken only once sec_valid
      // falls, which leaves the verdict of the accepting cycle.
      if (take_section)
        section_kill <= 1'b1;
      else if (sec_valid)
        section_kill <= sec_drop;

      // packet end
      if (take_end) begin
        packet_discard <= 1'b0;
        packet_kill    <= 1'b0;
        packet_error   <= 1'b0;
        section_kill   <= 1'b0;
      end

      case ({send_end, pkt_done})
        2'b10:   ends_pending <= ends_pending + 3'd1;
        2'b01:   ends_pending <= ends_pending - 3'd1;
        default: ends_pending <= ends_pending;
      endcase

      if (send_group || send_end)
        unp_valid <= 1'b1;
      else if (unp_ready)
        unp_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take_header) begin
      packet_stream    <= stream_found;
      packet_symbol    <= symbol_number;
      packet_method    <= found_method;
      packet_width     <= found_width;
      packet_scale     <= scale_shift[stream_found];
      packet_legal     <= found_legal;
      packet_prb_bytes <= {found_width, 1'b0} + {2'd0, found_width} +
                          {6'd0, found_method != METHOD_PLAIN};
    end

    // The section fields settle in the decode cycle, one cycle before
    // sec_valid, and hold until the header is taken. The scoreboard compares
    // them against its entries in that cycle.
    if (section_open) begin
      sec_stream       <= packet_stream;
      sec_symbol       <= packet_symbol;
      sec_start_prb    <= section_start[8:0];
      sec_num_prb      <= section_num[4:0];
      sec_id           <= section_id;
      decode_parity    <= head_parity;
      decode_num       <= section_num;
      decode_bytes     <= section_bytes;
      decode_remaining <= head_remaining;
      decode_end       <= section_end;
      decode_form      <= section_form;
    end

    if (sec_valid)
      section_entry <= sec_entry;

    if (send_group) begin
      unp_tag    <= {1'b0, 1'b0, head_section_last, head_group,
                     sec_start_prb + {5'd0, head_prb_index}, packet_symbol, packet_stream,
                     section_entry};
      unp_method <= packet_method;
      unp_scale  <= packet_scale;
    end else if (send_end) begin
      unp_tag    <= {1'b1, end_error, 29'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Sample split
  // --------------------------------------------------------------------------

  nfhd_unpacker u_unpacker (
    .clk            (clk),
    .load           (send_group),
    .window         (head_data),
    .param_present  (head_param),
    .width          (packet_width),
    .signed_samples (packet_method != METHOD_MULAW),
    .samples        (unp_samples),
    .exponent       (unp_exponent)
  );

  // --------------------------------------------------------------------------
  // Configuration writes
  // --------------------------------------------------------------------------

  integer r;
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_prbs          <= PRBS_MAX;
      cfg_stream_enable <= 8'hFF;
      cfg_deadline      <= 16'd8192;
      cfg_valid         <= 1'b0;
      for (r = 0; r < 8; r = r + 1) begin
        eaxc_id[r]     <= r[15:0];
        comp_method[r] <= METHOD_BFP;
        comp_width[r]  <= 5'd9;
        scale_shift[r] <= 4'd0;
      end
    end else begin
      cfg_valid <= take_record && (record_addr[7:6] == 2'b01);

      if (take_record) begin
        case (record_addr[7:3])
          5'b00000: begin
            if (record_addr[2:0] == 3'd0 && record_data[8:0] != 9'd0 && record_data[8:0] <= PRBS_MAX)
              cfg_prbs <= record_data[8:0];
            if (record_addr[2:0] == 3'd1)
              cfg_stream_enable <= record_data[7:0];
            if (record_addr[2:0] == 3'd2)
              cfg_deadline <= record_data;
          end
          5'b00001: eaxc_id[record_addr[2:0]] <= record_data;
          5'b00010: begin
            comp_method[record_addr[2:0]] <= record_data[9:8];
            comp_width[record_addr[2:0]]  <= record_data[4:0];
          end
          5'b00011: scale_shift[record_addr[2:0]] <= record_data[3:0];
          default: ;
        endcase
      end
    end
  end

  always @(posedge clk) begin
    if (take_record) begin
      cfg_addr <= record_addr[5:0];
      cfg_data <= record_data;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  wire count_good    = send_end && !end_error;
  wire count_discard = take_end && end_drop;
  wire count_bad     = section_illegal || section_empty || section_invalid;

  always @(posedge clk) begin
    if (!rst_n) begin
      count_packets   <= 16'd0;
      count_discarded <= 16'd0;
      count_invalid   <= 16'd0;
    end else begin
      if (count_good && count_packets != 16'hFFFF)
        count_packets <= count_packets + 16'd1;
      if (count_discard && count_discarded != 16'hFFFF)
        count_discarded <= count_discarded + 16'd1;
      if (count_bad && count_invalid != 16'hFFFF)
        count_invalid <= count_invalid + 16'd1;
    end
  end

endmodule
