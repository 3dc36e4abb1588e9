// ----------------------------------------------------------------------------
// corr_write_launch.v: target beat launch across the slice row
// ----------------------------------------------------------------------------

module corr_write_launch (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire [255:0] in_data,

  input  wire [15:0]  freed_rows,
  output wire [15:0]  stored_rows,

  output wire         link_valid,
  output wire [255:0] link_data,
  input  wire         link_credit,
  input  wire [15:0]  link_stored_rows
);

  // One credit for each write queue entry
  localparam CREDITS = 8;

  // --------------------------------------------------------------------------
  // South edge registers
  // --------------------------------------------------------------------------
  // These stand at the south edge of the slice row, and the far end of each
  // is a plain register at the north edge. The capture registers have no
  // reset, since the core reset outlasts the two stages of a crossing.
  reg         south_link_valid;
  reg [255:0] south_link_data;
  reg         south_link_credit;
  reg [15:0]  south_link_stored_rows;

  always @(posedge clk) begin
    south_link_credit      <= link_credit;
    south_link_stored_rows <= link_stored_rows;
  end

  assign link_valid  = south_link_valid;
  assign link_data   = south_link_data;
  assign stored_rows = south_link_stored_rows;

  // --------------------------------------------------------------------------
  // Launch
  // --------------------------------------------------------------------------
  reg [3:0]  credit_count;
  reg [15:0] beat_row;
  reg [5:0]  beat_x;
  reg        room;

  assign in_ready = room & (credit_count != 4'd0);

  wire launch    = in_valid & in_ready;
  wire last_beat = launch & (beat_x == 6'd63);

  // Row n is launched only while n < F + 16. The flag is registered for the
  // row of the next beat, and F only grows, so it can only be late to rise.
  wire [15:0] rows_ahead = beat_row - freed_rows;
  wire        room_same  = (rows_ahead[15:4] == 12'd0);
  wire        room_next  = room_same & (rows_ahead[3:0] != 4'd15);

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_count     <= CREDITS;
      beat_row         <= 16'd0;
      beat_x           <= 6'd0;
      room             <= 1'b0;
      south_link_valid <= 1'b0;
    end else begin
      credit_count     <= credit_count + {3'd0, south_link_credit} - {3'd0, launch};
      room             <= last_beat ? room_next : room_same;
      south_link_valid <= launch;
      if (launch) begin
        beat_x <= beat_x + 6'd1;
      end
      if (last_beat) begin
        beat_row <= beat_row + 16'd1;
      end
    end
  end

  // Launch data, clocked only when a beat is launched
  wire launch_clk;

  corr_icg u_south_link_icg (
    .clk         (clk),
    .enable      (launch),
    .scan_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always @(posedge launch_clk) begin
    south_link_data <= in_data;
  end

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Row rule check
  // --------------------------------------------------------------------------
  // The check starts at the module's first reset. In a run whose registers
  // start at ones, the reset synchroniser reads released before the reset
  // arrives (slice gate-level simulation, run rtl-assert-2).
  reg reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // F is taken in the launch cycle, a cycle after the registered flag saw
  // it. F only grows, so the rule still holds when the beat is written.
  always @(posedge clk) begin
    if (reset_seen && rst_n && launch) begin
      row_within_room: assert (rows_ahead < 16'd16)
        else $error("row %0d launched with %0d rows freed", beat_row, freed_rows);
    end
  end
`endif

endmodule
