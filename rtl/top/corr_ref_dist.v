// ----------------------------------------------------------------------------
// corr_ref_dist.v: reference pixel distribution to the four slices
// ----------------------------------------------------------------------------

module corr_ref_dist (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          in_valid,
  output reg           in_ready,
  input  wire [255:0]  in_data,

  input  wire [15:0]   completed_rows,
  output reg  [15:0]   complete_rows,

  output reg  [3:0]    refwr_valid,
  output wire [27:0]   refwr_addr,
  output wire [1023:0] refwr_data
);

  reg [15:0] beat_row;
  reg [5:0]  beat_x;
  reg [3:0]  row_sent;

  wire take      = in_valid & in_ready;
  wire last_beat = take & (beat_x == 6'd63);

  // Row r is accepted only while r < C + 8. The distance r - C is 0 to 8
  // and shrinks by one when the last beat of a row is taken in this cycle.
  wire [15:0] rows_ahead = beat_row - completed_rows;
  wire        room_same  = (rows_ahead[15:3] == 13'd0);
  wire        room_next  = room_same & (rows_ahead[2:0] != 3'd7);

  wire [3:0] slice_take;

  assign slice_take[0] = take & (beat_x[1:0] == 2'd0);
  assign slice_take[1] = take & (beat_x[1:0] == 2'd1);
  assign slice_take[2] = take & (beat_x[1:0] == 2'd2);
  assign slice_take[3] = take & (beat_x[1:0] == 2'd3);

  // --------------------------------------------------------------------------
  // Stream position and completion
  // --------------------------------------------------------------------------
  // A row is complete four cycles after its last write leaves the top,
  // which covers the slice port flop and its holding register
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_row      <= 16'd0;
      beat_x        <= 6'd0;
      in_ready      <= 1'b0;
      row_sent      <= 4'd0;
      complete_rows <= 16'd0;
      refwr_valid   <= 4'd0;
    end else begin
      in_ready    <= last_beat ? room_next : room_same;
      row_sent    <= {row_sent[2:0], last_beat};
      refwr_valid <= slice_take;
      if (take) begin
        beat_x <= beat_x + 6'd1;
      end
      if (last_beat) begin
        beat_row <= beat_row + 16'd1;
      end
      if (row_sent[3]) begin
        complete_rows <= complete_rows + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write registers next to each slice
  // --------------------------------------------------------------------------
  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : port
      wire         gated_clk;
      reg  [6:0]   address;
      reg  [255:0] data;

      corr_icg u_icg (
        .clk         (clk),
        .enable      (slice_take[slice]),
        .scan_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        address <= {beat_row[0], beat_row[2:1], beat_x[5:2]};
        data    <= in_data;
      end

      assign refwr_addr[7*slice+6:7*slice]       = address;
      assign refwr_data[256*slice+255:256*slice] = data;
    end
  endgenerate

endmodule
