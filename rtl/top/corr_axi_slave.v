// ----------------------------------------------------------------------------
// corr_axi_slave.v: AXI4-Lite slave and staged configuration registers
// ----------------------------------------------------------------------------

module corr_axi_slave (
  input  wire        axi_clk,
  input  wire        axi_reset_n,
  input  wire        core_hold_n,

  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  input  wire [11:0] s_axi_araddr,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output reg  [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,

  output reg  [11:0] config_height,
  output reg  [5:0]  config_dilation,
  output reg  [3:0]  config_shift,
  output reg         commit_toggle,
  output reg         clear_counters_toggle,
  output reg         clear_errors_toggle,

  input  wire        status_pending,
  input  wire        status_busy,
  input  wire        status_overrun,
  input  wire [31:0] frame_count,
  input  wire [31:0] pixel_count,
  input  wire [31:0] stall_count
);

  // --------------------------------------------------------------------------
  // Register map (word index)
  // --------------------------------------------------------------------------
  localparam [9:0]  INDEX_ID          = 10'd0;
  localparam [9:0]  INDEX_CONTROL     = 10'd1;
  localparam [9:0]  INDEX_HEIGHT      = 10'd2;
  localparam [9:0]  INDEX_DILATION    = 10'd3;
  localparam [9:0]  INDEX_SHIFT       = 10'd4;
  localparam [9:0]  INDEX_STATUS      = 10'd5;
  localparam [9:0]  INDEX_FRAME_COUNT = 10'd6;
  localparam [9:0]  INDEX_PIXEL_COUNT = 10'd7;
  localparam [9:0]  INDEX_STALL_COUNT = 10'd8;
  localparam [31:0] ID_VALUE          = 32'h5343_0001;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------
  reg        aw_held;
  reg [9:0]  aw_index;
  reg        w_held;
  reg [11:0] w_data;
  reg [1:0]  w_strobe;
  reg        bvalid_q;
  reg        awready_q;
  reg        wready_q;

  // Handshakes are refused in the AXI reset cycle before the flops clear
  assign s_axi_awready = awready_q & axi_reset_n;
  assign s_axi_wready  = wready_q & axi_reset_n;
  assign s_axi_bvalid  = bvalid_q & axi_reset_n;
  assign s_axi_bresp   = 2'b00;

  wire aw_fire   = s_axi_awvalid & s_axi_awready;
  wire w_fire    = s_axi_wvalid & s_axi_wready;
  wire aw_have   = aw_held | aw_fire;
  wire w_have    = w_held | w_fire;
  wire write_now = aw_have & w_have;

  wire [9:0]  write_index  = aw_held ? aw_index : s_axi_awaddr[11:2];
  // Only the low 12 bits and two byte strobes reach a register
  wire [11:0] write_data   = w_held ? w_data : s_axi_wdata[11:0];
  wire [1:0]  write_strobe = w_held ? w_strobe : s_axi_wstrb[1:0];

  wire aw_held_next = aw_have & ~write_now;
  wire w_held_next  = w_have & ~write_now;
  wire bvalid_next  = write_now | (bvalid_q & ~s_axi_bready);

  always @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      aw_held  <= 1'b0;
      w_held   <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      aw_held  <= aw_held_next;
      w_held   <= w_held_next;
      bvalid_q <= bvalid_next;
    end
  end

  // Ready flops follow the held state, and stay low while the core reset
  // level is asserted
  always @(posedge axi_clk) begin
    awready_q <= core_hold_n & ~aw_held_next & ~bvalid_next;
    wready_q  <= core_hold_n & ~w_held_next & ~bvalid_next;
  end

  always @(posedge axi_clk) begin
    if (aw_fire) begin
      aw_index <= s_axi_awaddr[11:2];
    end
    if (w_fire) begin
      w_data   <= s_axi_wdata[11:0];
      w_strobe <= s_axi_wstrb[1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Staged registers and command toggles
  // --------------------------------------------------------------------------
  wire write_control  = write_now & (write_index == INDEX_CONTROL) & write_strobe[0];
  wire write_height   = write_now & (write_index == INDEX_HEIGHT);
  wire write_dilation = write_now & (write_index == INDEX_DILATION) & write_strobe[0];
  wire write_shift    = write_now & (write_index == INDEX_SHIFT) & write_strobe[0];

  always @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      config_height         <= 12'd1;
      config_dilation       <= 6'd0;
      config_shift          <= 4'd0;
      commit_toggle         <= 1'b0;
      clear_counters_toggle <= 1'b0;
      clear_errors_toggle   <= 1'b0;
    end else begin
      if (write_height & write_strobe[0]) begin
        config_height[7:0] <= write_data[7:0];
      end
      if (write_height & write_strobe[1]) begin
        config_height[11:8] <= write_data[11:8];
      end
      if (write_dilation) begin
        config_dilation <= write_data[5:0];
      end
      if (write_shift) begin
        config_shift <= write_data[3:0];
      end
      if (write_control & write_data[0]) begin
        commit_toggle <= ~commit_toggle;
      end
      if (write_control & write_data[1]) begin
        clear_counters_toggle <= ~clear_counters_toggle;
      end
      if (write_control & write_data[2]) begin
        clear_errors_toggle <= ~clear_errors_toggle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  reg rvalid_q;
  reg arready_q;

  assign s_axi_arready = arready_q & axi_reset_n;
  assign s_axi_rvalid  = rvalid_q & axi_reset_n;
  assign s_axi_rresp   = 2'b00;

  wire ar_fire     = s_axi_arvalid & s_axi_arready;
  wire rvalid_next = ar_fire | (rvalid_q & ~s_axi_rready);

  always @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= rvalid_next;
    end
  end

  always @(posedge axi_clk) begin
    arready_q <= core_hold_n & ~rvalid_next;
  end

  // Status and counters are core-domain flops, read over a single-cycle
  // clk to axi_clk path
  reg [31:0] read_value;

  always @(*) begin
    case (s_axi_araddr[11:2])
      INDEX_ID:          read_value = ID_VALUE;
      INDEX_HEIGHT:      read_value = {20'd0, config_height};
      INDEX_DILATION:    read_value = {26'd0, config_dilation};
      INDEX_SHIFT:       read_value = {28'd0, config_shift};
      INDEX_STATUS:      read_value = {29'd0, status_overrun, status_busy, status_pending};
      INDEX_FRAME_COUNT: read_value = frame_count;
      INDEX_PIXEL_COUNT: read_value = pixel_count;
      INDEX_STALL_COUNT: read_value = stall_count;
      default:           read_value = 32'd0;
    endcase
  end

  always @(posedge axi_clk) begin
    if (ar_fire) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
