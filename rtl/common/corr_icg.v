// ----------------------------------------------------------------------------
// corr_icg.v: integrated clock gate wrapper
// ----------------------------------------------------------------------------

module corr_icg (
  input  wire clk,
  input  wire enable,
  input  wire scan_enable,
  output wire gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (scan_enable),
    .CLK  (clk)
  );

endmodule
