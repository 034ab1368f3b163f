// ============================================================================
// nfhd_exp_align.v    Exponent and scale alignment to 16-bit IQ
// ============================================================================

module nfhd_exp_align (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire [30:0]  in_tag,
  input  wire [3:0]   in_left,
  input  wire [3:0]   in_right,
  input  wire [127:0] in_mantissa,

  output reg          grp_valid,
  input  wire         grp_ready,
  output wire [5:0]   grp_entry,
  output wire [2:0]   grp_stream,
  output wire [7:0]   grp_symbol,
  output wire [8:0]   grp_prb,
  output wire [1:0]   grp_group,
  output reg  [127:0] grp_data,
  output wire         grp_section_last,

  output reg          pkt_valid,
  input  wire         pkt_ready,
  output wire         pkt_error,
  output wire         pkt_done
);

  // --------------------------------------------------------------------------
  // Shift, round and saturate
  // --------------------------------------------------------------------------

  // A right shift by r rounds half up as ((m >>> (r-1)) + 1) >>> 1, taken as
  // (t >>> 1) + t[0] so that no carry bit is left over.
  wire [3:0]   right_less = in_right - 4'd1;
  wire [127:0] aligned;

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_sample
      wire signed [15:0] mantissa = in_mantissa[16*j +: 16];
      wire signed [30:0] widened  = {{15{mantissa[15]}}, mantissa};
      wire signed [30:0] raised   = widened <<< in_left;
      wire               overflow = (raised[30:15] != {16{raised[30]}});
      wire        [15:0] limit    = raised[30] ? 16'h8000 : 16'h7FFF;
      wire        [15:0] upper    = overflow ? limit : raised[15:0];
      wire signed [15:0] lowered  = mantissa >>> right_less;
      wire signed [15:0] halved   = lowered >>> 1;
      wire        [15:0] lower    = halved + {15'd0, lowered[0]};

      assign aligned[16*j +: 16] = (in_right == 4'd0) ? upper : lower;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Output register and skid
  // --------------------------------------------------------------------------

  // The ready inputs only steer this register pair; in_ready comes from the skid flop.
  reg         skid_valid;
  reg [30:0]  skid_tag;
  reg [127:0] skid_data;
  reg [29:0]  out_tag;

  wire in_end      = in_tag[30];
  wire skid_end    = skid_tag[30];
  wire out_accept  = (grp_valid && grp_ready) || (pkt_valid && pkt_ready);
  wire out_free    = !(grp_valid || pkt_valid) || out_accept;
  wire in_fire     = in_valid && !skid_valid;

  assign in_ready = !skid_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      grp_valid  <= 1'b0;
      pkt_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      grp_valid  <= skid_valid ? !skid_end : (in_fire && !in_end);
      pkt_valid  <= skid_valid ? skid_end  : (in_fire && in_end);
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_tag  <= skid_tag[29:0];
        grp_data <= skid_data;
      end else if (in_fire) begin
        out_tag  <= in_tag[29:0];
        grp_data <= aligned;
      end
    end else if (in_fire) begin
      skid_tag  <= in_tag;
      skid_data <= aligned;
    end
  end

  // --------------------------------------------------------------------------
  // Tag fields
  // --------------------------------------------------------------------------

  assign grp_entry        = out_tag[5:0];
  assign grp_stream       = out_tag[8:6];
  assign grp_symbol       = out_tag[16:9];
  assign grp_prb          = out_tag[25:17];
  assign grp_group        = out_tag[27:26];
  assign grp_section_last = out_tag[28];
  assign pkt_error        = out_tag[29];
  assign pkt_done         = pkt_valid && pkt_ready;

endmodule
