// ============================================================================
// scan_flush_driver.sv - shift cycles from a stimulus file
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_driver #(
    parameter int CHAINS = 4,
    parameter int CLOCKS = 1
) (
    output logic [CLOCKS-1:0] clocks,
    output logic [CHAINS-1:0] scan_in,
    input  wire  [CHAINS-1:0] scan_out
);

    // 100 MHz shift clock
    localparam int HALF_PERIOD = 5;

    string             stimulus_name;
    string             response_name;
    int                stimulus;
    int                response;
    int                cycles;
    logic [CLOCKS-1:0] pulse;
    logic [CHAINS-1:0] pattern;

    initial begin
        clocks  = '0;
        scan_in = '0;

        // Files
        if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
            $fatal(1, "scan_flush_driver: no +stimulus= file");
        end
        if (!$value$plusargs("response=%s", response_name)) begin
            $fatal(1, "scan_flush_driver: no +response= file");
        end
        stimulus = $fopen(stimulus_name, "r");
        if (stimulus == 0) begin
            $fatal(1, "scan_flush_driver: cannot read %s", stimulus_name);
        end
        response = $fopen(response_name, "w");
        if (response == 0) begin
            $fatal(1, "scan_flush_driver: cannot write %s", response_name);
        end

        // Clock gate latches take their enable while every clock is low
        #(4 * HALF_PERIOD);

        // One line a cycle: clocks to pulse, then scan_in. scan_out is
        // sampled just before the rising edge.
        cycles = 0;
        while ($fscanf(stimulus, "%h %h", pulse, pattern) == 2) begin
            scan_in = pattern;
            #HALF_PERIOD;
            $fwrite(response, "%h\n", scan_out);
            clocks = pulse;
            #HALF_PERIOD;
            clocks = '0;
            cycles++;
        end

        $fclose(stimulus);
        $fclose(response);
        $display("SCAN_FLUSH cycles %0d", cycles);
        $finish;
    end

endmodule
