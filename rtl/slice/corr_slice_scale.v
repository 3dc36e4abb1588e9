// ----------------------------------------------------------------------------
// corr_slice_scale.v: cost rounding, shift and saturation
// ----------------------------------------------------------------------------

module corr_slice_scale (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sum_valid,
  input  wire [20:0] sum,
  input  wire [3:0]  sum_shift,
  output reg         tap_valid,
  output reg  [15:0] tap_cost
);

  wire        [20:0] rounding;
  wire signed [20:0] rounded;
  wire signed [20:0] shifted;
  wire               overflow;
  wire        [15:0] cost;
  reg                scale_valid;
  reg         [15:0] scale_cost;

  // Round half up, then shift arithmetically. The sum with its rounding
  // term stays within 21 bits.
  assign rounding = (sum_shift == 4'd0) ? 21'd0 : (21'd1 << (sum_shift - 4'd1));
  assign rounded  = sum + rounding;
  assign shifted  = rounded >>> sum_shift;

  // Saturate to 16 bits
  assign overflow = (shifted[20:15] != {6{shifted[15]}});
  assign cost     = overflow ? {shifted[20], {15{~shifted[20]}}} : shifted[15:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      tap_valid   <= 1'b0;
    end else begin
      scale_valid <= sum_valid;
      tap_valid   <= scale_valid;
    end
  end

  always @(posedge clk) begin
    scale_cost <= cost;
    tap_cost   <= scale_cost;
  end

endmodule
