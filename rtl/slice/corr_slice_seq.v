// ----------------------------------------------------------------------------
// corr_slice_seq.v: tap sequencer and read request generator
// ----------------------------------------------------------------------------

module corr_slice_seq (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        command_valid,
  input  wire [35:0] command_word,
  output wire        command_take,
  input  wire        credit_return,
  output reg         rdreq_valid,
  output reg  [3:0]  rdreq_slot,
  output reg  [5:0]  rdreq_col,
  output reg         rdreq_zero,
  output wire        info_push,
  output wire [5:0]  info_word,
  output reg         reference_read,
  output reg  [6:0]  reference_address
);

  localparam [4:0] LAST_TAP = 5'd24;
  localparam [3:0] CREDITS  = 4'd8;

  // --------------------------------------------------------------------------
  // Sequencer state
  // --------------------------------------------------------------------------

  reg        active;
  reg [4:0]  tap;
  reg [3:0]  credits;
  reg [5:0]  command_x;
  reg [3:0]  command_slot;
  reg [8:0]  command_rowmask;
  reg [5:0]  command_dilation;
  reg [3:0]  command_shift;

  wire       credit_available;
  wire       issue;
  wire       last_tap;
  wire       finish;

  // A credit returned in this cycle may be spent at once
  assign credit_available = (credits != 4'd0) | credit_return;
  assign issue            = active & credit_available;
  assign last_tap         = (tap == LAST_TAP);
  assign finish           = issue & last_tap;
  assign command_take     = command_valid & (~active | finish);

  always @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      tap     <= 5'd0;
      credits <= CREDITS;
    end else begin
      if (command_take) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
      if (command_take | finish) begin
        tap <= 5'd0;
      end else if (issue) begin
        tap <= tap + 5'd1;
      end
      credits <= credits + {3'd0, credit_return} - {3'd0, issue};
    end
  end

  // Command fields
  always @(posedge clk) begin
    if (command_take) begin
      command_x         <= command_word[5:0];
      command_slot      <= command_word[9:6];
      command_rowmask   <= command_word[18:10];
      command_dilation  <= command_word[31:26];
      command_shift     <= command_word[35:32];
      reference_address <= command_word[25:19];
    end
  end

  // --------------------------------------------------------------------------
  // Tap offsets
  // --------------------------------------------------------------------------

  wire [4:0] ring_tap;
  wire [1:0] ring;
  wire [2:0] position;
  wire       center;
  reg  [1:0] ring_dilation;
  wire [3:0] distance;
  reg        row_up;
  reg        row_down;
  reg        column_left;
  reg        column_right;
  reg  [3:0] row_offset;
  reg  [3:0] column_offset;

  assign ring_tap = tap - 5'd1;
  assign ring     = ring_tap[4:3];
  assign position = ring_tap[2:0];
  assign center   = (tap == 5'd0);
  assign distance = {2'b00, ring_dilation} + 4'd1;

  // Ring dilation
  always @(*) begin
    case (ring)
      2'd0:    ring_dilation = command_dilation[1:0];
      2'd1:    ring_dilation = command_dilation[3:2];
      default: ring_dilation = command_dilation[5:4];
    endcase
  end

  // Direction of each ring position
  always @(*) begin
    row_up       = 1'b0;
    row_down     = 1'b0;
    column_left  = 1'b0;
    column_right = 1'b0;
    case (position)
      3'd0: begin
        row_up      = 1'b1;
        column_left = 1'b1;
      end
      3'd1: begin
        row_up = 1'b1;
      end
      3'd2: begin
        row_up       = 1'b1;
        column_right = 1'b1;
      end
      3'd3: begin
        column_left = 1'b1;
      end
      3'd4: begin
        column_right = 1'b1;
      end
      3'd5: begin
        row_down    = 1'b1;
        column_left = 1'b1;
      end
      3'd6: begin
        row_down = 1'b1;
      end
      default: begin
        row_down     = 1'b1;
        column_right = 1'b1;
      end
    endcase
  end

  // Signed offsets, -4 to 4
  always @(*) begin
    if (center) begin
      row_offset    = 4'd0;
      column_offset = 4'd0;
    end else begin
      if (row_up) begin
        row_offset = 4'd0 - distance;
      end else if (row_down) begin
        row_offset = distance;
      end else begin
        row_offset = 4'd0;
      end
      if (column_left) begin
        column_offset = 4'd0 - distance;
      end else if (column_right) begin
        column_offset = distance;
      end else begin
        column_offset = 4'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Target pixel
  // --------------------------------------------------------------------------

  wire [3:0] row_index;
  wire       row_inside;
  wire [3:0] target_slot;
  wire [6:0] target_column;
  wire       target_zero;

  assign row_index     = row_offset + 4'd4;
  assign row_inside    = command_rowmask[row_index];
  assign target_slot   = command_slot + row_offset;
  assign target_column = {1'b0, command_x} + {{3{column_offset[3]}}, column_offset};
  assign target_zero   = ~row_inside | target_column[6];

  // --------------------------------------------------------------------------
  // Request port
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      rdreq_valid <= 1'b0;
    end else begin
      rdreq_valid <= issue;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      rdreq_slot <= target_slot;
      rdreq_col  <= target_column[5:0];
      rdreq_zero <= target_zero;
    end
  end

  // Tap information for the response side
  assign info_push = issue;
  assign info_word = {last_tap, target_zero, command_shift};

  // Reference read, one per pixel with its first request
  always @(posedge clk) begin
    if (!rst_n) begin
      reference_read <= 1'b0;
    end else begin
      reference_read <= issue & center;
    end
  end

  // --------------------------------------------------------------------------
  // Request bubble check
  // --------------------------------------------------------------------------

  // These registers feed only the assertion and are removed by synthesis.
  reg group_open;
  reg group_open_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      group_open   <= 1'b0;
      group_open_q <= 1'b0;
    end else begin
      if (issue) begin
        group_open <= ~last_tap;
      end
      group_open_q <= group_open;
    end
  end

  // Registers start at random in gate-level runs, so the check waits until
  // reset has acted once.
  reg reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && group_open_q) begin
      no_request_bubble: assert (rdreq_valid);
    end
  end

endmodule
