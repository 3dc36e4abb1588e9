// ----------------------------------------------------------------------------
// corr_reset.v: reset entry registers for both clock domains
// ----------------------------------------------------------------------------

module corr_reset (
  input  wire clk,
  input  wire axi_clk,
  input  wire rst_n,
  input  wire axi_rst_n,
  output wire core_rst_n,
  output wire north_rst_n,
  output wire port_rst_n,
  output wire port_ready_n,
  output wire core_hold_n,
  output reg  axi_reset_n
);

  // Core reset entry and delay
  reg       entry_n;
  reg [2:0] stage_n;

  (* keep *)
  always @(posedge clk) begin
    entry_n <= rst_n;
    stage_n <= {stage_n[1:0], entry_n};
  end

  // The logic north of the slice row takes its own copy of the core reset,
  // launched from the south edge of the row and landed at its north edge.
  // Both copies follow stage_n[0] by two cycles, so both sides leave reset
  // in the same cycle. The link registers hold the same values as
  // stage_n[1] and stage_n[2], and synthesis merges equal flops unless every
  // one of them is kept, so the delay flops above are kept as well.
  reg south_link_rst_n;
  reg north_link_rst_n;

  (* keep *)
  always @(posedge clk) begin
    south_link_rst_n <= stage_n[0];
  end

  (* keep *)
  always @(posedge clk) begin
    north_link_rst_n <= south_link_rst_n;
  end

  // The stream skid registers leave and enter reset one cycle ahead of the
  // core logic, so that their ready and valid flops are already low in the
  // cycle before the core logic is reset and already high in its first
  // cycle out of reset.
  assign port_rst_n  = stage_n[1];
  assign port_ready_n = stage_n[0];
  assign core_rst_n  = stage_n[2];
  assign north_rst_n = north_link_rst_n;

  // The AXI slave sees the registered reset at once and keeps it until the
  // core logic has left reset. This is a single-cycle clk to axi_clk path.
  // The north copy equals stage_n[2] from the third clk edge on, so the
  // hold covers it without a path across the slice row.
  assign core_hold_n = entry_n & stage_n[0] & stage_n[1] & stage_n[2];

  // AXI reset entry
  always @(posedge axi_clk) begin
    axi_reset_n <= axi_rst_n;
  end

endmodule
