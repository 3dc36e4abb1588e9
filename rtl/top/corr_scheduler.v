// ----------------------------------------------------------------------------
// corr_scheduler.v: frame and row sequencing, pixel group issue
// ----------------------------------------------------------------------------

module corr_scheduler (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         pending_valid,
  input  wire [11:0]  pending_height,
  input  wire [5:0]   pending_dilation,
  input  wire [3:0]   pending_shift,
  output wire         frame_take,

  input  wire [15:0]  stored_rows,
  input  wire [15:0]  complete_rows,
  output reg  [15:0]  freed_rows,
  output reg  [15:0]  completed_rows,

  input  wire         group_done,
  input  wire         row_done,
  input  wire         row_last_of_frame,
  input  wire         row_frees,

  output wire         issue,
  output wire         issue_last_of_row,
  output wire         issue_last_of_frame,
  output wire         issue_frees,

  input  wire [3:0]   cmd_credit,
  output wire [3:0]   cmd_valid,
  output wire [23:0]  cmd_x,
  output wire [15:0]  cmd_slot,
  output wire [35:0]  cmd_rowmask,
  output wire [27:0]  cmd_refaddr,
  output wire [23:0]  cmd_dilation,
  output wire [15:0]  cmd_shift
);

  // --------------------------------------------------------------------------
  // Frame position and active configuration
  // --------------------------------------------------------------------------
  reg        frame_open;
  reg [3:0]  group;
  reg [15:0] row_sequence;
  reg [2:0]  rows_above;
  reg [11:0] rows_left;
  reg [5:0]  active_dilation;
  reg [3:0]  active_shift;

  // Before its first group the frame is described by the pending set,
  // which cannot change while it is pending
  wire [11:0] frame_rows_left = frame_open ? rows_left : pending_height;
  wire [5:0]  frame_dilation  = frame_open ? active_dilation : pending_dilation;
  wire [3:0]  frame_shift     = frame_open ? active_shift : pending_shift;

  wire last_group = (group == 4'd15);
  wire last_row   = (frame_rows_left == 12'd1);
  wire row_start  = issue & last_group;

  // Rows y - 4 to y + 4 inside the frame, with rows_above = min(y, 4). Row y
  // itself always is, so its bit is a constant.
  wire rows_left_two   = (frame_rows_left >= 12'd2);
  wire rows_left_three = (frame_rows_left >= 12'd3);
  wire rows_left_four  = (frame_rows_left >= 12'd4);
  wire rows_left_five  = (frame_rows_left >= 12'd5);

  wire [7:0] rowmask = {rows_left_five,
                        rows_left_four,
                        rows_left_three,
                        rows_left_two,
                        rows_above >= 3'd1,
                        rows_above >= 3'd2,
                        rows_above >= 3'd3,
                        rows_above >= 3'd4};

  // Target rows needed ahead of row y: min(y + 4, HEIGHT - 1) - y + 1
  wire [2:0] rows_needed = rows_left_five ? 3'd5 : frame_rows_left[2:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_open   <= 1'b0;
      group        <= 4'd0;
      row_sequence <= 16'd0;
      rows_above   <= 3'd0;
    end else if (issue) begin
      group <= group + 4'd1;
      if (!frame_open) begin
        frame_open <= 1'b1;
      end
      if (last_group) begin
        row_sequence <= row_sequence + 16'd1;
        if (last_row) begin
          frame_open <= 1'b0;
          rows_above <= 3'd0;
        end else if (rows_above != 3'd4) begin
          rows_above <= rows_above + 3'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      rows_left <= frame_rows_left - {11'd0, last_group};
    end
    if (issue & ~frame_open) begin
      active_dilation <= pending_dilation;
      active_shift    <= pending_shift;
    end
  end

  assign frame_take          = issue & ~frame_open;
  assign issue_last_of_row   = last_group;
  assign issue_last_of_frame = last_group & last_row;
  assign issue_frees         = (rows_above == 3'd4);

  // --------------------------------------------------------------------------
  // Row start
  // --------------------------------------------------------------------------
  // The counts are compared in two registered steps. Both only grow, so a
  // stale value is safe, but the position is not: the result is blocked
  // for the two cycles after a row starts.
  wire [15:0] target_ahead    = stored_rows - row_sequence;
  wire [15:0] reference_ahead = complete_rows - row_sequence;

  reg [2:0] target_ahead_q;
  reg       reference_ready;
  reg       row_started;
  reg       row_ready;

  wire target_ready = (target_ahead_q >= rows_needed);
  wire configured   = frame_open | pending_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      target_ahead_q  <= 3'd0;
      reference_ready <= 1'b0;
      row_started     <= 1'b0;
      row_ready       <= 1'b0;
    end else begin
      target_ahead_q  <= (target_ahead[15:3] != 13'd0) ? 3'd7 : target_ahead[2:0];
      reference_ready <= (reference_ahead != 16'd0);
      row_started     <= row_start;
      row_ready       <= target_ready & reference_ready & configured & ~row_start & ~row_started;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // Two command credits per slice, three collector group buffers
  reg [3:0] credit_return;
  reg [1:0] group_credits;

  wire [3:0] command_ready;

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : credit
      reg [1:0] count;

      assign command_ready[slice] = (count != 2'd0);

      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 2'd2;
        end else begin
          count <= count + {1'b0, credit_return[slice]} - {1'b0, issue};
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'd0;
      group_credits <= 2'd3;
    end else begin
      credit_return <= cmd_credit;
      group_credits <= group_credits + {1'b0, group_done} - {1'b0, issue};
    end
  end

  assign issue = row_ready & (&command_ready) & (group_credits != 2'd0);

  // --------------------------------------------------------------------------
  // Row completion
  // --------------------------------------------------------------------------
  // Completed rows arrive in order, so the row just completed has the
  // sequence C. F becomes b + HEIGHT after the frame's last row and
  // b + y - 3 after a row with y >= 4, which is then the larger value.
  always @(posedge clk) begin
    if (!rst_n) begin
      completed_rows <= 16'd0;
      freed_rows     <= 16'd0;
    end else if (row_done) begin
      completed_rows <= completed_rows + 16'd1;
      if (row_last_of_frame) begin
        freed_rows <= completed_rows + 16'd1;
      end else if (row_frees) begin
        freed_rows <= completed_rows - 16'd3;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command registers next to each slice
  // --------------------------------------------------------------------------
  // The four copies hold the same values but are kept apart, one beside
  // each slice's pins. The keep attribute sits on the always blocks because
  // synthesis attaches it to the flops only from there.
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : port
      localparam [1:0] LANE = slice;

      reg       valid;
      reg [3:0] slot;
      reg [3:0] column;
      reg [7:0] mask;
      reg [5:0] dilation;
      reg [3:0] shift;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= issue;
        end
      end

      (* keep *)
      always @(posedge clk) begin
        if (issue) begin
          slot     <= row_sequence[3:0];
          column   <= group;
          mask     <= rowmask;
          dilation <= frame_dilation;
          shift    <= frame_shift;
        end
      end

      // Reference word {r mod 2, (r div 2) mod 4, x div 4} of row r = b + y
      assign cmd_valid[slice]                = valid;
      assign cmd_x[6*slice+5:6*slice]        = {column, LANE};
      assign cmd_slot[4*slice+3:4*slice]     = slot;
      assign cmd_rowmask[9*slice+8:9*slice]  = {mask[7:4], 1'b1, mask[3:0]};
      assign cmd_refaddr[7*slice+6:7*slice]  = {slot[0], slot[2:1], column};
      assign cmd_dilation[6*slice+5:6*slice] = dilation;
      assign cmd_shift[4*slice+3:4*slice]    = shift;
    end
  endgenerate

endmodule
