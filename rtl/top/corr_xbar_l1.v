// ----------------------------------------------------------------------------
// corr_xbar_l1.v: level-1 crossbar, four banks of one half
// ----------------------------------------------------------------------------

module corr_xbar_l1 (
  input  wire          clk,

  input  wire [1023:0] bank_data,
  input  wire [15:0]   select,

  output reg  [1023:0] half_data
);

  // One-hot select per slice, all zero when the slice reads nothing
  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : port
      wire [3:0] choice = select[4*slice+3:4*slice];

      always @(posedge clk) begin
        half_data[256*slice+255:256*slice] <= ({256{choice[0]}} & bank_data[255:0]) |
                                              ({256{choice[1]}} & bank_data[511:256]) |
                                              ({256{choice[2]}} & bank_data[767:512]) |
                                              ({256{choice[3]}} & bank_data[1023:768]);
      end
    end
  endgenerate

endmodule
