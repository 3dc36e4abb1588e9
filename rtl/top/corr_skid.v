// ----------------------------------------------------------------------------
// corr_skid.v: full-rate stream skid register
// ----------------------------------------------------------------------------

module corr_skid #(
  parameter WIDTH = 256
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             ready_enable,
  input  wire             scan_en,

  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_data,

  output reg              out_valid,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data
);

  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;

  wire in_fire  = in_valid & in_ready;
  wire out_load = ~out_valid | out_ready;

  // Control. ready_enable falls one cycle before rst_n, so that in_ready is
  // already low in the first cycle of the reset and no transfer completes
  // on the edge that resets the register behind it.
  always @(posedge clk) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_ready   <= ready_enable & (out_load | ~(skid_valid | in_fire));
      out_valid  <= ~out_load | skid_valid | in_fire;
      skid_valid <= ~out_load & (skid_valid | in_fire);
    end
  end

  // Data, each register clocked only when it loads
  wire skid_clk;
  wire out_clk;

  corr_icg u_skid_icg (
    .clk         (clk),
    .enable      (in_ready),
    .scan_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  corr_icg u_out_icg (
    .clk         (clk),
    .enable      (out_load),
    .scan_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  always @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

endmodule
