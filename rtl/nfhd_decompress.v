// ============================================================================
// nfhd_decompress.v    BFP, mu-law and plain sample decompression
// ============================================================================

module nfhd_decompress (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire [30:0]  in_tag,
  input  wire [1:0]   in_method,
  input  wire [3:0]   in_exponent,
  input  wire [3:0]   in_scale,
  input  wire [127:0] in_samples,

  output reg          out_valid,
  input  wire         out_ready,
  output reg  [30:0]  out_tag,
  output reg  [3:0]   out_left,
  output reg  [3:0]   out_right,
  output reg  [127:0] out_mantissa
);

  localparam [1:0] METHOD_BFP   = 2'd0;
  localparam [1:0] METHOD_MULAW = 2'd1;

  assign in_ready = !out_valid || out_ready;

  wire advance = in_valid && in_ready;

  // --------------------------------------------------------------------------
  // Mu-law expansion
  // --------------------------------------------------------------------------

  // Magnitude and sign share one adder: -(x - 33) is computed as ~x + 34.
  wire [127:0] mantissa_next;

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_sample
      wire [7:0]  code      = ~in_samples[16*j +: 8];
      wire        negative  = code[7];
      wire [2:0]  segment   = code[6:4];
      wire [5:0]  base      = {1'b1, code[3:0], 1'b1};
      wire [12:0] shifted   = {7'd0, base} << segment;
      wire [15:0] operand   = {3'd0, shifted} ^ {16{negative}};
      wire [15:0] offset    = negative ? 16'd34 : 16'hFFDF;
      wire [15:0] expanded  = operand + offset;

      assign mantissa_next[16*j +: 16] = (in_method == METHOD_MULAW) ? expanded
                                                                      : in_samples[16*j +: 16];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Net shift
  // --------------------------------------------------------------------------

  wire       has_exponent = (in_method == METHOD_BFP) || (in_method == METHOD_MULAW);
  wire [3:0] exponent     = has_exponent ? in_exponent : 4'd0;
  wire       shift_down   = in_scale > exponent;
  wire [3:0] left_next    = shift_down ? 4'd0 : exponent - in_scale;
  wire [3:0] right_next   = shift_down ? in_scale - exponent : 4'd0;

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (in_ready)
      out_valid <= in_valid;
  end

  always @(posedge clk) begin
    if (advance) begin
      out_tag      <= in_tag;
      out_left     <= left_next;
      out_right    <= right_next;
      out_mantissa <= mantissa_next;
    end
  end

endmodule
