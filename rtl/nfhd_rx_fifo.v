// ============================================================================
// nfhd_rx_fifo.v - MAC stream clock-crossing FIFO
// ============================================================================

module nfhd_rx_fifo (
    input  wire        scan_en,

    // MAC side
    input  wire        mac_clk,
    input  wire        mac_rst_n,
    input  wire        rx_valid,
    output wire        rx_ready,
    input  wire [63:0] rx_data,
    input  wire [7:0]  rx_keep,
    input  wire        rx_last,
    input  wire        rx_error,

    // Partition side
    input  wire        clk,
    input  wire        rst_n,
    output reg         out_valid,
    input  wire        out_ready,
    output reg  [63:0] out_data,
    output reg  [7:0]  out_keep,
    output reg         out_last,
    output reg         out_error
);

    // ------------------------------------------------------------------------
    // Entry layout
    // ------------------------------------------------------------------------

    localparam ENTRY_BITS = 75;
    localparam BEAT_BITS  = 74;
    localparam FIRST_BIT  = 74;

    // Write side states; bit 1 is the reset request to the read side
    localparam WRITE_RUN     = 2'b00;
    localparam WRITE_RELEASE = 2'b01;
    localparam WRITE_HOLD    = 2'b10;

    // Read side states
    localparam READ_RUN   = 2'b00;
    localparam READ_DRAIN = 2'b01;
    localparam READ_ACK   = 2'b10;
    localparam READ_WAIT  = 2'b11;

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    reg  [1:0] write_state;
    reg  [3:0] write_gray;
    reg  [3:0] read_gray;
    reg        read_ack;

    wire       write_request = write_state[1];
    wire [3:0] read_gray_sync;
    wire       ack_sync;
    wire [3:0] write_gray_sync;
    wire       request_sync;

    nfhd_sync #(.WIDTH(4)) u_sync_read_gray (
        .clk      (mac_clk),
        .async_in (read_gray),
        .sync_out (read_gray_sync)
    );

    nfhd_sync #(.WIDTH(1)) u_sync_ack (
        .clk      (mac_clk),
        .async_in (read_ack),
        .sync_out (ack_sync)
    );

    nfhd_sync #(.WIDTH(4)) u_sync_write_gray (
        .clk      (clk),
        .async_in (write_gray),
        .sync_out (write_gray_sync)
    );

    nfhd_sync #(.WIDTH(1)) u_sync_request (
        .clk      (clk),
        .async_in (write_request),
        .sync_out (request_sync)
    );

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    reg  [3:0] write_pointer;
    reg        write_in_packet;

    wire       write_reset   = !mac_rst_n;
    wire       full          = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
    wire       write_release = write_request & ack_sync & !write_reset;
    wire [3:0] write_next    = write_pointer + 4'd1;

    assign rx_ready = (write_state == WRITE_RUN) & !full & mac_rst_n;

    wire write_enable = rx_valid & rx_ready;

    // Reset handshake
    always @(posedge mac_clk) begin
        if (write_reset) begin
            write_state <= WRITE_HOLD;
        end else if (write_request) begin
            if (ack_sync) begin
                write_state <= WRITE_RELEASE;
            end
        end else if (write_state == WRITE_RELEASE) begin
            if (!ack_sync) begin
                write_state <= WRITE_RUN;
            end
        end
    end

    // Write pointer, held through a reset until the read side acknowledges
    always @(posedge mac_clk) begin
        if (write_release) begin
            write_pointer <= 4'd0;
            write_gray    <= 4'd0;
        end else if (write_enable) begin
            write_pointer <= write_next;
            write_gray    <= write_next ^ (write_next >> 1);
        end
    end

    // Packet start marker
    always @(posedge mac_clk) begin
        if (write_reset) begin
            write_in_packet <= 1'b0;
        end else if (write_enable) begin
            write_in_packet <= !rx_last;
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    wire [8*ENTRY_BITS-1:0] entries;
    wire [ENTRY_BITS-1:0]   write_word = {!write_in_packet, rx_error, rx_last, rx_keep, rx_data};

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire                  entry_clk;
            reg  [ENTRY_BITS-1:0] word;

            // The entries have no reset and must survive a MAC reset until the
            // read side has drained them, so this gate is not opened by reset.
            nfhd_clock_gate u_gate (
                .clk      (mac_clk),
                .enable   (write_enable && (write_pointer[2:0] == i)),
                .scan_en  (scan_en),
                .in_reset (1'b0),
                .gclk     (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= write_word;
            end

            assign entries[ENTRY_BITS*i +: ENTRY_BITS] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    reg  [3:0] read_pointer;
    // No reset, so every code must be a state: recoded one-hot, its all-zero
    // power-up code had no way out
    (* fsm_encoding = "none" *)
    reg  [1:0] read_state;
    reg        discard;
    reg        in_packet;
    reg        skid_valid;

    wire       read_reset = !rst_n;
    wire       empty      = (read_gray == write_gray_sync);
    wire [3:0] read_next  = read_pointer + 4'd1;

    wire [ENTRY_BITS-1:0] head       = entries[ENTRY_BITS*read_pointer[2:0] +: ENTRY_BITS];
    wire                  head_first = head[FIRST_BIT];

    // Pop, push and terminator
    wire reading    = (read_state == READ_RUN) | (read_state == READ_DRAIN);
    wire pop        = reading & !empty & !skid_valid & !read_reset;
    wire drop       = pop & discard & !head_first;
    wire terminate  = (read_state == READ_DRAIN) & request_sync & empty & in_packet & !skid_valid & !read_reset;
    wire push_valid = (pop & !drop) | terminate;

    wire [BEAT_BITS-1:0] terminator = {1'b1, 1'b1, 8'hFF, 64'd0};
    wire [BEAT_BITS-1:0] push_beat  = terminate ? terminator : head[BEAT_BITS-1:0];

    wire drain_done = read_reset | (empty & !in_packet);

    // Reset handshake
    always @(posedge clk) begin
        case (read_state)
            READ_RUN: begin
                if (request_sync) begin
                    read_state <= READ_DRAIN;
                end
            end
            READ_DRAIN: begin
                if (!request_sync) begin
                    read_state <= READ_RUN;
                end else if (drain_done) begin
                    read_state <= READ_ACK;
                end
            end
            READ_ACK: begin
                if (!request_sync) begin
                    read_state <= READ_WAIT;
                end
            end
            default: begin
                if (request_sync) begin
                    read_state <= READ_DRAIN;
                end else if (write_gray_sync == 4'd0) begin
                    read_state <= READ_RUN;
                end
            end
        endcase
    end

    always @(posedge clk) begin
        read_ack <= (read_state == READ_DRAIN) ? (request_sync & drain_done) : (read_state == READ_ACK) & request_sync;
    end

    // Read pointer
    // It is also cleared in READ_ACK, where nothing is popped: from a random
    // power-up state in READ_ACK with the request present, the acknowledge
    // would otherwise go out with a stale pointer, and the words behind it
    // would be forwarded after the reset.
    always @(posedge clk) begin
        if (((read_state == READ_DRAIN) & request_sync & drain_done) | (read_state == READ_ACK)) begin
            read_pointer <= 4'd0;
            read_gray    <= 4'd0;
        end else if (pop) begin
            read_pointer <= read_next;
            read_gray    <= read_next ^ (read_next >> 1);
        end
    end

    // Discard after a partition-side reset, up to the next packet start
    always @(posedge clk) begin
        if (read_reset) begin
            discard <= 1'b1;
        end else if (pop & head_first) begin
            discard <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (read_reset) begin
            in_packet <= 1'b0;
        end else if (terminate) begin
            in_packet <= 1'b0;
        end else if (push_valid) begin
            in_packet <= !push_beat[72];
        end
    end

    // ------------------------------------------------------------------------
    // Output register and skid at the partition pins
    // ------------------------------------------------------------------------

    reg  [BEAT_BITS-1:0] skid_beat;
    wire                 main_load = out_ready | !out_valid;
    wire                 main_clk;
    wire                 skid_clk;

    nfhd_clock_gate u_gate_main (
        .clk      (clk),
        .enable   (main_load),
        .scan_en  (scan_en),
        .in_reset (read_reset),
        .gclk     (main_clk)
    );

    nfhd_clock_gate u_gate_skid (
        .clk      (clk),
        .enable   (!skid_valid),
        .scan_en  (scan_en),
        .in_reset (read_reset),
        .gclk     (skid_clk)
    );

    always @(posedge main_clk) begin
        {out_error, out_last, out_keep, out_data} <= skid_valid ? skid_beat : push_beat;
    end

    always @(posedge skid_clk) begin
        skid_beat <= push_beat;
    end

    always @(posedge clk) begin
        if (read_reset) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (main_load) begin
                out_valid <= skid_valid | push_valid;
            end
            skid_valid <= !main_load & (skid_valid | push_valid);
        end
    end

endmodule
