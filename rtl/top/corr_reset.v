// ----------------------------------------------------------------------------
// corr_reset.v: reset entry registers for both clock domains
// ----------------------------------------------------------------------------

module corr_reset (
  input  wire clk,
  input  wire axi_clk,
  input  wire rst_n,
  input  wire axi_rst_n,
  output wire core_rst_n,
  output wire port_rst_n,
  output wire core_hold_n,
  output reg  axi_reset_n
);

  // Core reset entry and delay
  reg       entry_n;
  reg [2:0] stage_n;

  always @(posedge clk) begin
    entry_n <= rst_n;
    stage_n <= {stage_n[1:0], entry_n};
  end

  // The stream skid registers leave and enter reset one cycle ahead of the
  // core logic, so that their ready and valid flops are already low in the
  // cycle before the core logic is reset and already high in its first
  // cycle out of reset.
  assign port_rst_n = stage_n[1];
  assign core_rst_n = stage_n[2];

  // The AXI slave sees the registered reset at once and keeps it until the
  // core logic has left reset. This is a single-cycle clk to axi_clk path.
  assign core_hold_n = entry_n & stage_n[0] & stage_n[1] & stage_n[2];

  // AXI reset entry
  always @(posedge axi_clk) begin
    axi_reset_n <= axi_rst_n;
  end

endmodule
