// ==============================================================================
// fsm_recoded.v - state register without reset, left to the FSM pass
// ==============================================================================

module fsm_recoded (
    input  wire clk,
    input  wire request,
    input  wire done,
    output wire ready
);

    localparam RUN   = 2'd0;
    localparam DRAIN = 2'd1;
    localparam ACK   = 2'd2;
    localparam WAIT  = 2'd3;

    reg [1:0] state;

    always @(posedge clk) begin
        case (state)
            RUN:     if (request) state <= DRAIN;
            DRAIN:   if (!request) state <= RUN; else if (done) state <= ACK;
            ACK:     if (!request) state <= WAIT;
            default: if (request) state <= DRAIN; else if (done) state <= RUN;
        endcase
    end

    assign ready = (state == RUN);

endmodule
