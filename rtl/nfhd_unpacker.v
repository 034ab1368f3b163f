// ============================================================================
// nfhd_unpacker.v    Split of one group into eight samples
// ============================================================================

module nfhd_unpacker (
  input  wire         clk,
  input  wire         load,
  input  wire [127:0] window,
  input  wire         param_present,
  input  wire [4:0]   width,
  input  wire         signed_samples,
  output reg  [127:0] samples,
  output reg  [3:0]   exponent
);

  // --------------------------------------------------------------------------
  // Byte realignment
  // --------------------------------------------------------------------------

  wire [127:0] group_bytes = param_present ? {8'd0, window[127:8]} : window;

  // bit 127 is the first bit of the group on the wire
  wire [127:0] bit_string;

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_order
      assign bit_string[127-8*k -: 8] = group_bytes[8*k +: 8];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Sample split
  // --------------------------------------------------------------------------

  wire [127:0] samples_next;

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_sample
      wire [7:0]  field8  = bit_string[127-8*j  -: 8];
      wire [8:0]  field9  = bit_string[127-9*j  -: 9];
      wire [11:0] field12 = bit_string[127-12*j -: 12];
      wire [13:0] field14 = bit_string[127-14*j -: 14];
      wire [15:0] field16 = bit_string[127-16*j -: 16];
      reg  [15:0] extended;

      always @(*) begin
        case (width)
          5'd8:    extended = {{8{signed_samples & field8[7]}}, field8};
          5'd9:    extended = {{7{field9[8]}}, field9};
          5'd12:   extended = {{4{field12[11]}}, field12};
          5'd14:   extended = {{2{field14[13]}}, field14};
          default: extended = field16;
        endcase
      end

      assign samples_next[16*j +: 16] = extended;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Sample register
  // --------------------------------------------------------------------------

  // The exponent of a PRB arrives with its first group and holds for the other two.
  always @(posedge clk) begin
    if (load) begin
      samples <= samples_next;
      if (param_present)
        exponent <= window[3:0];
    end
  end

endmodule
