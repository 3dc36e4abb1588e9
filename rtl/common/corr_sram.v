// ----------------------------------------------------------------------------
// corr_sram.v: 64 x 256 single-port SRAM wrapper
// ----------------------------------------------------------------------------

module corr_sram (
  input  wire         clk,
  input  wire         test_mode,
  input  wire         chip_enable,
  input  wire         write_enable,
  input  wire [5:0]   address,
  input  wire [255:0] write_data,
  output wire [255:0] read_data
);

  wire macro_enable;

  // No access during test
  assign macro_enable = chip_enable & ~test_mode;

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
