// ----------------------------------------------------------------------------
// corr_xbar_l2.v: level-2 crossbar and read response registers
// ----------------------------------------------------------------------------

module corr_xbar_l2 (
  input  wire          clk,
  input  wire          rst_n,

  input  wire [3:0]    select_valid,
  input  wire [3:0]    select_east,
  input  wire [1023:0] west_data,
  input  wire [1023:0] east_data,

  output reg  [3:0]    rdrsp_valid,
  output reg  [1023:0] rdrsp_data
);

  // --------------------------------------------------------------------------
  // E7 selects, travelling with the level-1 data
  // --------------------------------------------------------------------------
  reg [3:0] valid_e7;
  reg [3:0] west_e7;
  reg [3:0] east_e7;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_e7 <= 4'd0;
    end else begin
      valid_e7 <= select_valid;
    end
  end

  always @(posedge clk) begin
    west_e7 <= ~select_east;
    east_e7 <= select_east;
  end

  // --------------------------------------------------------------------------
  // E8 response registers above each slice
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      rdrsp_valid <= 4'd0;
    end else begin
      rdrsp_valid <= valid_e7;
    end
  end

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : port
      always @(posedge clk) begin
        rdrsp_data[256*slice+255:256*slice] <= ({256{west_e7[slice]}} & west_data[256*slice+255:256*slice]) |
                                               ({256{east_e7[slice]}} & east_data[256*slice+255:256*slice]);
      end
    end
  endgenerate

endmodule
