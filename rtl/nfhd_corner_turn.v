// ============================================================================
// nfhd_corner_turn.v - skewed corner-turn banks, steering and readout
// ============================================================================

module nfhd_corner_turn (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         wr_valid,
    output wire         wr_grant,
    input  wire         wr_slot,
    input  wire [2:0]   wr_stream,
    input  wire [3:0]   wr_prb,
    input  wire [1:0]   wr_group,
    input  wire [127:0] wr_data,

    input  wire         release_valid,
    input  wire         release_slot,
    input  wire [15:0]  slot_symbol,
    input  wire [9:0]   slot_tile,
    input  wire [7:0]   slot_last_prb,
    input  wire [255:0] slot_map,
    output reg          free_valid,
    output reg          free_slot,

    output reg          out_valid,
    input  wire         out_ready,
    output reg  [255:0] out_data,
    output reg  [11:0]  out_subcarrier,
    output reg  [7:0]   out_symbol,
    output reg  [7:0]   out_missing,
    output reg          out_last
);


    // ------------------------------------------------------------------------
    // Read engine
    // ------------------------------------------------------------------------

    reg         read_active;
    reg         read_pending;
    reg         read_slot;
    reg  [6:0]  read_pair;
    reg  [3:0]  read_prb;
    reg  [2:0]  read_sub;
    reg  [3:0]  read_last_prb;
    reg  [11:0] read_subcarrier;
    reg  [7:0]  read_symbol;

    reg         stage1_valid;
    reg         stage2_valid;
    reg         second_valid;
    reg         first_waiting;

    // A pair is read only when every register behind the banks is empty, so
    // its two beats always find room and the SRAM output never has to hold.
    wire read_request = read_active & ~stage1_valid & ~stage2_valid & ~out_valid & ~second_valid & ~first_waiting;
    wire read_grant   = read_request;
    wire read_last    = (read_prb == read_last_prb) & (read_sub == 3'd5);
    wire finish       = read_grant & read_last;

    assign wr_grant  = wr_valid & ~read_request;

    // Next tile to read
    wire start_from_release = release_valid & (~read_active | (finish & ~read_pending));
    wire start_from_pending = finish & read_pending;
    wire start              = start_from_release | start_from_pending;
    wire start_slot         = start_from_pending ? ~read_slot : release_slot;

    wire [7:0]  start_symbol = start_slot ? slot_symbol[15:8] : slot_symbol[7:0];
    wire [4:0]  start_tile   = start_slot ? slot_tile[9:5]    : slot_tile[4:0];
    wire [3:0]  start_last   = start_slot ? slot_last_prb[7:4] : slot_last_prb[3:0];
    wire [11:0] start_subcarrier = {start_tile, 7'd0} + {1'b0, start_tile, 6'd0};

    always @(posedge clk) begin
        if (!rst_n) begin
            read_active  <= 1'b0;
            read_pending <= 1'b0;
            read_slot    <= 1'b0;
        end else begin
            if (start) begin
                read_active <= 1'b1;
                read_slot   <= start_slot;
            end else if (finish) begin
                read_active <= 1'b0;
            end

            if (start_from_pending) begin
                read_pending <= 1'b0;
            end else if (release_valid & read_active & ~finish) begin
                read_pending <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            read_pair       <= 7'd0;
            read_prb        <= 4'd0;
            read_sub        <= 3'd0;
            read_last_prb   <= start_last;
            read_subcarrier <= start_subcarrier;
            read_symbol     <= start_symbol;
        end else if (read_grant) begin
            read_pair       <= read_pair + 7'd1;
            read_subcarrier <= read_subcarrier + 12'd2;
            if (read_sub == 3'd5) begin
                read_sub <= 3'd0;
                read_prb <= read_prb + 4'd1;
            end else begin
                read_sub <= read_sub + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            free_valid <= 1'b0;
            free_slot  <= 1'b0;
        end else begin
            free_valid <= finish;
            free_slot  <= read_slot;
        end
    end

    // Missing flags of the pair
    reg [7:0] read_missing;

    always @* begin : missing_flags
        integer s;

        for (s = 0; s < 8; s = s + 1) begin
            read_missing[s] = ~slot_map[{read_slot, s[2:0], read_prb}];
        end
    end

    // ------------------------------------------------------------------------
    // Bank input registers
    // ------------------------------------------------------------------------

    // Stream s, pair k is held in bank (k + s) mod 8. A group writes pairs k0
    // and k0 + 1 with k0 even, so the low word goes to the banks of the stream's
    // parity and the high word to the others.
    wire [6:0] write_pair = {wr_prb, 2'b00} + {1'b0, wr_prb, 1'b0} + {4'd0, wr_group, 1'b0};
    wire [2:0] write_bank = write_pair[2:0] + wr_stream;
    wire [2:0] write_next = write_bank + 3'd1;

    reg [7:0] write_enables;

    always @* begin : bank_enables
        integer b;

        for (b = 0; b < 8; b = b + 1) begin
            write_enables[b] = (write_bank == b[2:0]) | (write_next == b[2:0]);
        end
    end

    reg  [7:0]  bank_ce;
    reg         bank_we;
    reg  [7:0]  bank_addr_even;
    reg  [7:0]  bank_addr_odd;
    reg  [63:0] bank_wdata_even;
    reg  [63:0] bank_wdata_odd;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_ce <= 8'd0;
            bank_we <= 1'b0;
        end else if (read_grant) begin
            bank_ce <= 8'hFF;
            bank_we <= 1'b0;
        end else if (wr_grant) begin
            bank_ce <= write_enables;
            bank_we <= 1'b1;
        end else begin
            bank_ce <= 8'd0;
            bank_we <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (read_grant) begin
            bank_addr_even <= {read_slot, read_pair};
            bank_addr_odd  <= {read_slot, read_pair};
        end else begin
            bank_addr_even <= {wr_slot, write_pair[6:1], wr_stream[0]};
            bank_addr_odd  <= {wr_slot, write_pair[6:1], ~wr_stream[0]};
        end
    end

    // Write data, gated
    wire write_clock;

    nfhd_clock_gate u_gate_write (
        .clk      (clk),
        .enable   (wr_grant),
        .scan_en  (scan_en),
        .in_reset (~rst_n),
        .gclk     (write_clock)
    );

    always @(posedge write_clock) begin
        bank_wdata_even <= wr_stream[0] ? wr_data[127:64] : wr_data[63:0];
        bank_wdata_odd  <= wr_stream[0] ? wr_data[63:0]   : wr_data[127:64];
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    wire [63:0] bank_rdata0;
    wire [63:0] bank_rdata1;
    wire [63:0] bank_rdata2;
    wire [63:0] bank_rdata3;
    wire [63:0] bank_rdata4;
    wire [63:0] bank_rdata5;
    wire [63:0] bank_rdata6;
    wire [63:0] bank_rdata7;

    nfhd_bank_ram u_bank0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we),
        .addr  (bank_addr_even),
        .wdata (bank_wdata_even),
        .rdata (bank_rdata0)
    );

    nfhd_bank_ram u_bank1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we),
        .addr  (bank_addr_odd),
        .wdata (bank_wdata_odd),
        .rdata (bank_rdata1)
    );

    nfhd_bank_ram u_bank2 (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we),
        .addr  (bank_addr_even),
        .wdata (bank_wdata_even),
        .rdata (bank_rdata2)
    );

    nfhd_bank_ram u_bank3 (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we),
        .addr  (bank_addr_odd),
        .wdata (bank_wdata_odd),
        .rdata (bank_rdata3)
    );

    nfhd_bank_ram u_bank4 (
        .clk   (clk),
        .ce    (bank_ce[4]),
        .we    (bank_we),
        .addr  (bank_addr_even),
        .wdata (bank_wdata_even),
        .rdata (bank_rdata4)
    );

    nfhd_bank_ram u_bank5 (
        .clk   (clk),
        .ce    (bank_ce[5]),
        .we    (bank_we),
        .addr  (bank_addr_odd),
        .wdata (bank_wdata_odd),
        .rdata (bank_rdata5)
    );

    nfhd_bank_ram u_bank6 (
        .clk   (clk),
        .ce    (bank_ce[6]),
        .we    (bank_we),
        .addr  (bank_addr_even),
        .wdata (bank_wdata_even),
        .rdata (bank_rdata6)
    );

    nfhd_bank_ram u_bank7 (
        .clk   (clk),
        .ce    (bank_ce[7]),
        .we    (bank_we),
        .addr  (bank_addr_odd),
        .wdata (bank_wdata_odd),
        .rdata (bank_rdata7)
    );

    wire [511:0] bank_rdata = {bank_rdata7, bank_rdata6, bank_rdata5, bank_rdata4,
                               bank_rdata3, bank_rdata2, bank_rdata1, bank_rdata0};

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    reg  [2:0]  stage1_rotate;
    reg  [7:0]  stage1_missing;
    reg  [11:0] stage1_subcarrier;
    reg  [7:0]  stage1_symbol;
    reg         stage1_last;

    reg  [63:0] stage2_select;
    reg  [7:0]  stage2_missing;
    reg  [11:0] stage2_subcarrier;
    reg  [7:0]  stage2_symbol;
    reg         stage2_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= read_grant;
            stage2_valid <= stage1_valid;
        end
    end

    always @(posedge clk) begin
        if (read_grant) begin
            stage1_rotate     <= read_pair[2:0];
            stage1_missing    <= read_missing;
            stage1_subcarrier <= read_subcarrier;
            stage1_symbol     <= read_symbol;
            stage1_last       <= read_last;
        end
    end

    // One-hot bank select per stream, zero for a missing PRB
    reg [63:0] stage1_select;

    always @* begin : bank_select
        integer s;
        integer b;

        for (s = 0; s < 8; s = s + 1) begin
            for (b = 0; b < 8; b = b + 1) begin
                stage1_select[8 * s + b] = (b[2:0] == stage1_rotate + s[2:0]) & ~stage1_missing[s];
            end
        end
    end

    always @(posedge clk) begin
        if (stage1_valid) begin
            stage2_select     <= stage1_select;
            stage2_missing    <= stage1_missing;
            stage2_subcarrier <= stage1_subcarrier;
            stage2_symbol     <= stage1_symbol;
            stage2_last       <= stage1_last;
        end
    end

    // Rotation straight from the SRAM outputs
    reg [63:0]  rotated_word;
    reg [255:0] rotated_first;
    reg [255:0] rotated_second;

    always @* begin : rotation
        integer s;
        integer b;

        for (s = 0; s < 8; s = s + 1) begin
            rotated_word = 64'd0;
            for (b = 0; b < 8; b = b + 1) begin
                rotated_word = rotated_word | ({64{stage2_select[8 * s + b]}} & bank_rdata[64 * b +: 64]);
            end
            rotated_first[32 * s +: 32]  = rotated_word[31:0];
            rotated_second[32 * s +: 32] = rotated_word[63:32];
        end
    end

    // ------------------------------------------------------------------------
    // Output register and second beat
    // ------------------------------------------------------------------------

    reg  [255:0] second_data;
    reg  [11:0]  second_subcarrier;
    reg  [7:0]   second_symbol;
    reg  [7:0]   second_missing;
    reg          second_last;

    wire second_clock;

    nfhd_clock_gate u_gate_second (
        .clk      (clk),
        .enable   (stage2_valid),
        .scan_en  (scan_en),
        .in_reset (~rst_n),
        .gclk     (second_clock)
    );

    always @(posedge second_clock) begin
        second_data       <= rotated_second;
        second_subcarrier <= {stage2_subcarrier[11:1], 1'b1};
        second_symbol     <= stage2_symbol;
        second_missing    <= stage2_missing;
        second_last       <= stage2_last;
    end

    // out_ready arrives here registered at the pin, so it is a cycle old. A
    // beat is presented for one cycle, and only after a cycle in which that
    // registered ready was high, because the top takes every beat presented.
    // A pair lands only while both registers are empty, so the two loads never
    // meet.
    wire present_first = first_waiting & out_ready;
    wire load_second   = second_valid & ~first_waiting & out_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            second_valid <= 1'b0;
        end else if (stage2_valid) begin
            second_valid <= 1'b1;
        end else if (load_second) begin
            second_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            first_waiting <= 1'b0;
        end else if (stage2_valid) begin
            first_waiting <= ~out_ready;
        end else if (present_first) begin
            first_waiting <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= out_ready & (stage2_valid | first_waiting | second_valid);
        end
    end

    always @(posedge clk) begin
        if (load_second) begin
            out_data <= second_data;
        end else if (stage2_valid) begin
            out_data <= rotated_first;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_subcarrier <= 12'd0;
            out_symbol     <= 8'd0;
            out_missing    <= 8'd0;
            out_last       <= 1'b0;
        end else if (load_second) begin
            out_subcarrier <= second_subcarrier;
            out_symbol     <= second_symbol;
            out_missing    <= second_missing;
            out_last       <= second_last;
        end else if (stage2_valid) begin
            out_subcarrier <= stage2_subcarrier;
            out_symbol     <= stage2_symbol;
            out_missing    <= stage2_missing;
            out_last       <= 1'b0;
        end
    end

endmodule
