// ----------------------------------------------------------------------------
// corr_bank.v: line store bank of two SRAMs with output register
// ----------------------------------------------------------------------------

module corr_bank (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,

  input  wire         enable,
  input  wire         write,
  input  wire [6:0]   word,
  input  wire [255:0] write_data,

  output reg  [255:0] read_data
);

  // --------------------------------------------------------------------------
  // E4 address, enables and write enable
  // --------------------------------------------------------------------------
  reg       enable_west;
  reg       enable_east;
  reg       write_q;
  reg [5:0] address;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable_west <= 1'b0;
      enable_east <= 1'b0;
      write_q     <= 1'b0;
    end else begin
      enable_west <= enable & ~word[6];
      enable_east <= enable & word[6];
      write_q     <= write;
    end
  end

  always @(posedge clk) begin
    address <= word[5:0];
  end

  // --------------------------------------------------------------------------
  // E5 SRAM pair
  // --------------------------------------------------------------------------
  wire [255:0] west_data;
  wire [255:0] east_data;

  corr_sram u_west (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (enable_west),
    .write_enable (write_q),
    .address      (address),
    .write_data   (write_data),
    .read_data    (west_data)
  );

  corr_sram u_east (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (enable_east),
    .write_enable (write_q),
    .address      (address),
    .write_data   (write_data),
    .read_data    (east_data)
  );

  // Pair select, one flop per SRAM so the mux is a plain AND-OR
  reg read_west;
  reg read_east;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_west <= 1'b0;
      read_east <= 1'b0;
    end else begin
      read_west <= enable_west & ~write_q;
      read_east <= enable_east & ~write_q;
    end
  end

  // --------------------------------------------------------------------------
  // E6 output register after the pair mux
  // --------------------------------------------------------------------------
  wire gated_clk;

  corr_icg u_icg (
    .clk         (clk),
    .enable      (read_west | read_east),
    .scan_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    read_data <= ({256{read_west}} & west_data) | ({256{read_east}} & east_data);
  end

endmodule
