// ----------------------------------------------------------------------------
// corr_core_ctrl.v: commands, pending configuration, status and counters
// ----------------------------------------------------------------------------

module corr_core_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        axi_reset_n,

  input  wire        commit_toggle,
  input  wire        clear_counters_toggle,
  input  wire        clear_errors_toggle,
  input  wire [11:0] config_height,
  input  wire [5:0]  config_dilation,
  input  wire [3:0]  config_shift,

  input  wire        frame_take,
  input  wire        frame_done,
  input  wire        pixel_done,
  input  wire        stall,

  output reg         pending_valid,
  output reg  [11:0] pending_height,
  output reg  [5:0]  pending_dilation,
  output reg  [3:0]  pending_shift,

  output wire        status_busy,
  output reg         status_overrun,
  output reg  [31:0] frame_count,
  output reg  [31:0] pixel_count,
  output reg  [31:0] stall_count
);

  // --------------------------------------------------------------------------
  // Command toggles
  // --------------------------------------------------------------------------
  // The copies load the AXI toggles in every cycle and have no reset. A
  // command acts only while neither reset is asserted, so a reset of one
  // domain alone neither replays nor drops a command.
  reg commit_copy;
  reg clear_counters_copy;
  reg clear_errors_copy;

  always @(posedge clk) begin
    commit_copy         <= commit_toggle;
    clear_counters_copy <= clear_counters_toggle;
    clear_errors_copy   <= clear_errors_toggle;
  end

  wire command_enable = rst_n & axi_reset_n;
  wire commit         = command_enable & (commit_copy ^ commit_toggle);
  wire clear_counters = command_enable & (clear_counters_copy ^ clear_counters_toggle);
  wire clear_errors   = command_enable & (clear_errors_copy ^ clear_errors_toggle);

  // --------------------------------------------------------------------------
  // Pending configuration
  // --------------------------------------------------------------------------
  wire commit_accept = commit & (~pending_valid | frame_take);
  wire commit_drop   = commit & pending_valid & ~frame_take;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (commit_accept) begin
      pending_valid <= 1'b1;
    end else if (frame_take) begin
      pending_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (commit_accept) begin
      pending_height   <= (config_height == 12'd0) ? 12'd1 : config_height;
      pending_dilation <= config_dilation;
      pending_shift    <= config_shift;
    end
  end

  // A dropped commit in the cycle of a clear is kept, so the clear never
  // hides an overrun caused by the same CONTROL write
  always @(posedge clk) begin
    if (!rst_n) begin
      status_overrun <= 1'b0;
    end else if (commit_drop) begin
      status_overrun <= 1'b1;
    end else if (clear_errors) begin
      status_overrun <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Frames in flight
  // --------------------------------------------------------------------------
  // At most three frames are in flight, one per collector group buffer
  reg [1:0] frames_active;

  always @(posedge clk) begin
    if (!rst_n) begin
      frames_active <= 2'd0;
    end else if (frame_take & ~frame_done) begin
      frames_active <= frames_active + 2'd1;
    end else if (frame_done & ~frame_take) begin
      frames_active <= frames_active - 2'd1;
    end
  end

  assign status_busy = (frames_active != 2'd0);

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      frame_count <= 32'd0;
      pixel_count <= 32'd0;
      stall_count <= 32'd0;
    end else begin
      if (frame_done) begin
        frame_count <= frame_count + 32'd1;
      end
      if (pixel_done) begin
        pixel_count <= pixel_count + 32'd1;
      end
      if (stall) begin
        stall_count <= stall_count + 32'd1;
      end
    end
  end

endmodule
