// ============================================================================
// nfhd_top.v - Narbonne-FHD top level
// ============================================================================

module nfhd_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         mac_clk,
    input  wire         mac_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out,

    // MAC stream 0
    input  wire         rx0_valid,
    output wire         rx0_ready,
    input  wire [63:0]  rx0_data,
    input  wire [7:0]   rx0_keep,
    input  wire         rx0_last,
    input  wire         rx0_error,

    // MAC stream 1
    input  wire         rx1_valid,
    output wire         rx1_ready,
    input  wire [63:0]  rx1_data,
    input  wire [7:0]   rx1_keep,
    input  wire         rx1_last,
    input  wire         rx1_error,

    // MAC stream 2
    input  wire         rx2_valid,
    output wire         rx2_ready,
    input  wire [63:0]  rx2_data,
    input  wire [7:0]   rx2_keep,
    input  wire         rx2_last,
    input  wire         rx2_error,

    // MAC stream 3
    input  wire         rx3_valid,
    output wire         rx3_ready,
    input  wire [63:0]  rx3_data,
    input  wire [7:0]   rx3_keep,
    input  wire         rx3_last,
    input  wire         rx3_error,

    // Equalizer
    output wire         eq_valid,
    input  wire         eq_ready,
    output wire [255:0] eq_data,
    output wire [1:0]   eq_port,
    output wire [11:0]  eq_subcarrier,
    output wire [7:0]   eq_symbol,
    output wire [7:0]   eq_missing,

    // Status
    input  wire [1:0]   stat_port,
    input  wire [3:0]   stat_sel,
    output reg  [15:0]  stat_count
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire mac_core_rst_n;

    nfhd_reset_sync u_reset_sync_clk (
        .clk         (clk),
        .rst_n_async (rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (core_rst_n)
    );

    nfhd_reset_sync u_reset_sync_mac (
        .clk         (mac_clk),
        .rst_n_async (mac_rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (mac_core_rst_n)
    );

    // ------------------------------------------------------------------------
    // MAC streams
    // ------------------------------------------------------------------------

    wire [3:0]   rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
    wire [255:0] rx_data  = {rx3_data, rx2_data, rx1_data, rx0_data};
    wire [31:0]  rx_keep  = {rx3_keep, rx2_keep, rx1_keep, rx0_keep};
    wire [3:0]   rx_last  = {rx3_last, rx2_last, rx1_last, rx0_last};
    wire [3:0]   rx_error = {rx3_error, rx2_error, rx1_error, rx0_error};
    wire [3:0]   rx_ready;

    assign rx0_ready = rx_ready[0];
    assign rx1_ready = rx_ready[1];
    assign rx2_ready = rx_ready[2];
    assign rx3_ready = rx_ready[3];

    // ------------------------------------------------------------------------
    // Partition pins, top side
    // ------------------------------------------------------------------------

    reg  [3:0]    part_rst_n;
    reg  [11:0]   part_stat_sel;

    wire [3:0]    in_valid;
    wire [3:0]    in_ready;
    wire [255:0]  in_data;
    wire [31:0]   in_keep;
    wire [3:0]    in_last;
    wire [3:0]    in_error;

    wire [3:0]    out_valid;
    wire [3:0]    out_ready;
    wire [1023:0] out_data;
    wire [47:0]   out_subcarrier;
    wire [31:0]   out_symbol;
    wire [31:0]   out_missing;

    wire [3:0]    cfg_valid;
    wire [23:0]   cfg_addr;
    wire [63:0]   cfg_data;
    wire [63:0]   part_stat_count;

    reg  [3:0]    cfg_valid_pin;
    reg  [23:0]   cfg_addr_pin;
    reg  [63:0]   cfg_data_pin;
    reg  [63:0]   stat_count_pin;

    always @(posedge clk) begin
        part_rst_n    <= {4{core_rst_n}};
        part_stat_sel <= {4{stat_sel[2:0]}};
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            cfg_valid_pin <= 4'd0;
        end else begin
            cfg_valid_pin <= cfg_valid;
        end
    end

    always @(posedge clk) begin
        cfg_addr_pin   <= cfg_addr;
        cfg_data_pin   <= cfg_data;
        stat_count_pin <= part_stat_count;
    end

    nfhd_part u_part0 (
        .clk            (clk),
        .rst_n          (part_rst_n[0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0]),
        .in_valid       (in_valid[0]),
        .in_ready       (in_ready[0]),
        .in_data        (in_data[63:0]),
        .in_keep        (in_keep[7:0]),
        .in_last        (in_last[0]),
        .in_error       (in_error[0]),
        .out_valid      (out_valid[0]),
        .out_ready      (out_ready[0]),
        .out_data       (out_data[255:0]),
        .out_subcarrier (out_subcarrier[11:0]),
        .out_symbol     (out_symbol[7:0]),
        .out_missing    (out_missing[7:0]),
        .out_last       (),
        .cfg_valid      (cfg_valid[0]),
        .cfg_addr       (cfg_addr[5:0]),
        .cfg_data       (cfg_data[15:0]),
        .stat_sel       (part_stat_sel[2:0]),
        .stat_count     (part_stat_count[15:0])
    );

    nfhd_part u_part1 (
        .clk            (clk),
        .rst_n          (part_rst_n[1]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .in_valid       (in_valid[1]),
        .in_ready       (in_ready[1]),
        .in_data        (in_data[127:64]),
        .in_keep        (in_keep[15:8]),
        .in_last        (in_last[1]),
        .in_error       (in_error[1]),
        .out_valid      (out_valid[1]),
        .out_ready      (out_ready[1]),
        .out_data       (out_data[511:256]),
        .out_subcarrier (out_subcarrier[23:12]),
        .out_symbol     (out_symbol[15:8]),
        .out_missing    (out_missing[15:8]),
        .out_last       (),
        .cfg_valid      (cfg_valid[1]),
        .cfg_addr       (cfg_addr[11:6]),
        .cfg_data       (cfg_data[31:16]),
        .stat_sel       (part_stat_sel[5:3]),
        .stat_count     (part_stat_count[31:16])
    );

    nfhd_part u_part2 (
        .clk            (clk),
        .rst_n          (part_rst_n[2]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .in_valid       (in_valid[2]),
        .in_ready       (in_ready[2]),
        .in_data        (in_data[191:128]),
        .in_keep        (in_keep[23:16]),
        .in_last        (in_last[2]),
        .in_error       (in_error[2]),
        .out_valid      (out_valid[2]),
        .out_ready      (out_ready[2]),
        .out_data       (out_data[767:512]),
        .out_subcarrier (out_subcarrier[35:24]),
        .out_symbol     (out_symbol[23:16]),
        .out_missing    (out_missing[23:16]),
        .out_last       (),
        .cfg_valid      (cfg_valid[2]),
        .cfg_addr       (cfg_addr[17:12]),
        .cfg_data       (cfg_data[47:32]),
        .stat_sel       (part_stat_sel[8:6]),
        .stat_count     (part_stat_count[47:32])
    );

    nfhd_part u_part3 (
        .clk            (clk),
        .rst_n          (part_rst_n[3]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .in_valid       (in_valid[3]),
        .in_ready       (in_ready[3]),
        .in_data        (in_data[255:192]),
        .in_keep        (in_keep[31:24]),
        .in_last        (in_last[3]),
        .in_error       (in_error[3]),
        .out_valid      (out_valid[3]),
        .out_ready      (out_ready[3]),
        .out_data       (out_data[1023:768]),
        .out_subcarrier (out_subcarrier[47:36]),
        .out_symbol     (out_symbol[31:24]),
        .out_missing    (out_missing[31:24]),
        .out_last       (),
        .cfg_valid      (cfg_valid[3]),
        .cfg_addr       (cfg_addr[23:18]),
        .cfg_data       (cfg_data[63:48]),
        .stat_sel       (part_stat_sel[11:9]),
        .stat_count     (part_stat_count[63:48])
    );

    // The top's own chains are stitched after synthesis.
    assign scan_out[19:16] = 4'd0;

    // ------------------------------------------------------------------------
    // MAC FIFOs and alignment buffers
    // ------------------------------------------------------------------------

    wire [7:0]    expected_symbol;
    wire [51:0]   expected_subcarrier;
    wire [3:0]    expected_change;
    wire          drop_allowed;
    wire [3:0]    serve_read;
    wire [1023:0] read_data;
    wire [3:0]    head_valid;
    wire [3:0]    head_fresh;
    wire [3:0]    head_match;
    wire [3:0]    head_older;
    wire [3:0]    head_newer;
    wire [31:0]   head_symbol;
    wire [31:0]   head_missing;
    wire [3:0]    old_drop;
    wire [15:0]   align_timeout;
    wire [3:0]    port_enable;
    wire [11:0]   last_subcarrier;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            nfhd_rx_fifo u_rx_fifo (
                .scan_en   (scan_en),
                .mac_clk   (mac_clk),
                .mac_rst_n (mac_core_rst_n),
                .rx_valid  (rx_valid[p]),
                .rx_ready  (rx_ready[p]),
                .rx_data   (rx_data[64*p +: 64]),
                .rx_keep   (rx_keep[8*p +: 8]),
                .rx_last   (rx_last[p]),
                .rx_error  (rx_error[p]),
                .clk       (clk),
                .rst_n     (core_rst_n),
                .out_valid (in_valid[p]),
                .out_ready (in_ready[p]),
                .out_data  (in_data[64*p +: 64]),
                .out_keep  (in_keep[8*p +: 8]),
                .out_last  (in_last[p]),
                .out_error (in_error[p])
            );

            nfhd_align_buffer u_align_buffer (
                .clk                 (clk),
                .rst_n               (core_rst_n),
                .scan_en             (scan_en),
                .part_valid          (out_valid[p]),
                .part_ready          (out_ready[p]),
                .part_data           (out_data[256*p +: 256]),
                .part_subcarrier     (out_subcarrier[12*p +: 12]),
                .part_symbol         (out_symbol[8*p +: 8]),
                .part_missing        (out_missing[8*p +: 8]),
                .expected_symbol     (expected_symbol),
                .expected_subcarrier (expected_subcarrier[13*p +: 13]),
                .expected_change     (expected_change[p]),
                .port_enabled        (port_enable[p]),
                .drop_allowed        (drop_allowed),
                .serve_read          (serve_read[p]),
                .read_data           (read_data[256*p +: 256]),
                .head_valid          (head_valid[p]),
                .head_fresh          (head_fresh[p]),
                .head_match          (head_match[p]),
                .head_older          (head_older[p]),
                .head_newer          (head_newer[p]),
                .head_symbol         (head_symbol[8*p +: 8]),
                .head_missing        (head_missing[8*p +: 8]),
                .old_drop            (old_drop[p])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Settings and sequencer
    // ------------------------------------------------------------------------

    nfhd_settings u_settings (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .cfg_valid       (cfg_valid_pin),
        .cfg_addr        (cfg_addr_pin),
        .cfg_data        (cfg_data_pin),
        .align_timeout   (align_timeout),
        .port_enable     (port_enable),
        .last_subcarrier (last_subcarrier)
    );

    wire [63:0] old_count;
    wire [63:0] zero_count;

    nfhd_aligner u_aligner (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .align_timeout       (align_timeout),
        .port_enable         (port_enable),
        .last_subcarrier     (last_subcarrier),
        .head_valid          (head_valid),
        .head_fresh          (head_fresh),
        .head_match          (head_match),
        .head_older          (head_older),
        .head_newer          (head_newer),
        .head_symbol         (head_symbol),
        .head_missing        (head_missing),
        .old_drop            (old_drop),
        .read_data           (read_data),
        .expected_symbol     (expected_symbol),
        .expected_subcarrier (expected_subcarrier),
        .expected_change     (expected_change),
        .drop_allowed        (drop_allowed),
        .serve_read          (serve_read),
        .eq_valid            (eq_valid),
        .eq_ready            (eq_ready),
        .eq_data             (eq_data),
        .eq_port             (eq_port),
        .eq_subcarrier       (eq_subcarrier),
        .eq_symbol           (eq_symbol),
        .eq_missing          (eq_missing),
        .old_count           (old_count),
        .zero_count          (zero_count)
    );

    // ------------------------------------------------------------------------
    // Status multiplexer
    // ------------------------------------------------------------------------

    reg [1:0] select_port;
    reg [3:0] select_counter;

    always @(posedge clk) begin
        select_port    <= stat_port;
        select_counter <= stat_sel;
    end

    always @(posedge clk) begin
        if (!select_counter[3]) begin
            stat_count <= stat_count_pin[16*select_port +: 16];
        end else if (select_counter == 4'd8) begin
            stat_count <= old_count[16*select_port +: 16];
        end else if (select_counter == 4'd9) begin
            stat_count <= zero_count[16*select_port +: 16];
        end else begin
            stat_count <= 16'd0;
        end
    end

endmodule
