// ----------------------------------------------------------------------------
// corr_line_store.v: eight target banks and the read select pipeline
// ----------------------------------------------------------------------------

module corr_line_store (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          test_mode,

  input  wire [7:0]    bank_enable,
  input  wire [7:0]    bank_write,
  input  wire [55:0]   bank_word,
  input  wire [255:0]  write_data,

  input  wire [3:0]    grant_valid,
  input  wire [11:0]   grant_bank,

  output wire [2047:0] bank_data,
  output reg  [3:0]    select_valid,
  output reg  [15:0]   select_half,
  output reg  [3:0]    select_east
);

  // --------------------------------------------------------------------------
  // E4 write data, one register for all banks
  // --------------------------------------------------------------------------
  reg [255:0] write_data_q;

  always @(posedge clk) begin
    write_data_q <= write_data;
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : pair
      corr_bank u_bank (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .enable     (bank_enable[bank]),
        .write      (bank_write[bank]),
        .word       (bank_word[7*bank+6:7*bank]),
        .write_data (write_data_q),
        .read_data  (bank_data[256*bank+255:256*bank])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read selects, E4 to E6
  // --------------------------------------------------------------------------
  reg [3:0]  valid_e4;
  reg [3:0]  valid_e5;
  reg [11:0] bank_e4;
  reg [11:0] bank_e5;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_e4     <= 4'd0;
      valid_e5     <= 4'd0;
      select_valid <= 4'd0;
    end else begin
      valid_e4     <= grant_valid;
      valid_e5     <= valid_e4;
      select_valid <= valid_e5;
    end
  end

  always @(posedge clk) begin
    bank_e4 <= grant_bank;
    bank_e5 <= bank_e4;
  end

  // At E6 the select is decoded: one of four banks within a half from bank
  // bits 2 and 0, and the half from bank bit 1
  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : decode
      wire [2:0] index = bank_e5[3*slice+2:3*slice];

      always @(posedge clk) begin
        select_half[4*slice]           <= valid_e5[slice] & ~index[2] & ~index[0];
        select_half[4*slice+1]         <= valid_e5[slice] & ~index[2] & index[0];
        select_half[4*slice+2]         <= valid_e5[slice] & index[2] & ~index[0];
        select_half[4*slice+3]         <= valid_e5[slice] & index[2] & index[0];
        select_east[slice]             <= index[1];
      end
    end
  endgenerate

endmodule
