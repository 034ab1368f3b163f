// ============================================================================
// nfhd_settings.v - top settings written by the partitions
// ============================================================================

module nfhd_settings (
    input  wire        clk,
    input  wire        rst_n,

    // Writes from the four partitions
    input  wire [3:0]  cfg_valid,
    input  wire [23:0] cfg_addr,
    input  wire [63:0] cfg_data,

    // Settings
    output reg  [15:0] align_timeout,
    output reg  [3:0]  port_enable,
    output reg  [11:0] last_subcarrier
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam ADDR_ALIGN_TIMEOUT = 6'h00;
    localparam ADDR_PORT_ENABLE   = 6'h01;
    localparam ADDR_CARRIER_PRBS  = 6'h02;

    // The reset timeout is twice the partitions' reset DEADLINE (8,192), so that
    // a tile released at its deadline reaches eq_* before the sequencer gives
    // up on its port; written values must keep ALIGN_TIMEOUT above DEADLINE
    // (interface specification, section Top settings).
    localparam RESET_TIMEOUT = 16'd16384;
    localparam RESET_ENABLE  = 4'hF;
    localparam RESET_PRBS    = 9'd273;
    localparam RESET_LAST    = 12'd3275;
    localparam MAX_PRBS      = 9'd273;

    // ------------------------------------------------------------------------
    // Write decode for each port
    // ------------------------------------------------------------------------

    wire [3:0] hit_timeout;
    wire [3:0] hit_enable;
    wire [3:0] hit_prbs;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            wire [5:0] addr = cfg_addr[6*port +: 6];
            wire [8:0] prbs = cfg_data[16*port +: 9];

            assign hit_timeout[port] = cfg_valid[port] & (addr == ADDR_ALIGN_TIMEOUT);
            assign hit_enable[port]  = cfg_valid[port] & (addr == ADDR_PORT_ENABLE);
            assign hit_prbs[port]    = cfg_valid[port] & (addr == ADDR_CARRIER_PRBS) & (prbs != 9'd0) & (prbs <= MAX_PRBS);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Writes in port order, so that the highest port stands
    // ------------------------------------------------------------------------

    wire [15:0] timeout_data = hit_timeout[3] ? cfg_data[63:48] :
                               hit_timeout[2] ? cfg_data[47:32] :
                               hit_timeout[1] ? cfg_data[31:16] :
                                                cfg_data[15:0];

    wire [3:0]  enable_data  = hit_enable[3] ? cfg_data[51:48] :
                               hit_enable[2] ? cfg_data[35:32] :
                               hit_enable[1] ? cfg_data[19:16] :
                                               cfg_data[3:0];

    wire [8:0]  prbs_data    = hit_prbs[3] ? cfg_data[56:48] :
                               hit_prbs[2] ? cfg_data[40:32] :
                               hit_prbs[1] ? cfg_data[24:16] :
                                             cfg_data[8:0];

    reg [8:0] carrier_prbs;

    always @(posedge clk) begin
        if (!rst_n) begin
            align_timeout <= RESET_TIMEOUT;
            port_enable   <= RESET_ENABLE;
            carrier_prbs  <= RESET_PRBS;
        end else begin
            if (|hit_timeout) begin
                align_timeout <= timeout_data;
            end
            if (|hit_enable) begin
                port_enable <= enable_data;
            end
            if (|hit_prbs) begin
                carrier_prbs <= prbs_data;
            end
        end
    end

    // Last subcarrier of a symbol, one cycle behind the carrier layout
    always @(posedge clk) begin
        if (!rst_n) begin
            last_subcarrier <= RESET_LAST;
        end else begin
            last_subcarrier <= {carrier_prbs, 3'b000} + {1'b0, carrier_prbs, 2'b00} - 12'd1;
        end
    end

endmodule
