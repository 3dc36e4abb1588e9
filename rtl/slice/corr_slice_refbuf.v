// ----------------------------------------------------------------------------
// corr_slice_refbuf.v: reference pixel buffer and first operand register
// ----------------------------------------------------------------------------

module corr_slice_refbuf (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire         write_valid,
  input  wire [6:0]   write_address,
  input  wire [255:0] write_data,
  input  wire         read_valid,
  input  wire [6:0]   read_address,
  output reg  [255:0] operand,
  output reg          operand_loaded
);

  // --------------------------------------------------------------------------
  // Write holding register
  // --------------------------------------------------------------------------

  reg         hold_valid;
  reg [6:0]   hold_address;
  reg [255:0] hold_data;

  wire         pending_valid;
  wire [6:0]   pending_address;
  wire [255:0] pending_data;
  wire         collision;
  wire         write_go;
  wire         hold_load;
  wire         hold_clk;

  // The held write is older than the one at the port
  assign pending_valid   = hold_valid | write_valid;
  assign pending_address = hold_valid ? hold_address : write_address;
  assign pending_data    = hold_valid ? hold_data : write_data;

  // A read wins its SRAM
  assign collision = read_valid & pending_valid & (read_address[6] == pending_address[6]);
  assign write_go  = pending_valid & ~collision;
  assign hold_load = write_valid & (hold_valid | collision);

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load | (hold_valid & ~write_go);
    end
  end

  corr_icg u_hold_icg (
    .clk         (clk),
    .enable      (hold_load),
    .scan_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_address <= write_address;
    hold_data    <= write_data;
  end

  // --------------------------------------------------------------------------
  // Reference SRAMs
  // --------------------------------------------------------------------------

  wire [1:0]   read_here;
  wire [1:0]   write_here;
  wire [255:0] read_data [0:1];

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_sram
      wire [5:0] address;

      assign read_here[bank]  = read_valid & (read_address[6] == bank);
      assign write_here[bank] = write_go & (pending_address[6] == bank);
      assign address          = read_here[bank] ? read_address[5:0] : pending_address[5:0];

      corr_sram u_sram (
        .clk          (clk),
        .test_mode    (test_mode),
        .chip_enable  (read_here[bank] | write_here[bank]),
        .write_enable (write_here[bank]),
        .address      (address),
        .write_data   (pending_data),
        .read_data    (read_data[bank])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Operand register
  // --------------------------------------------------------------------------

  reg  read_done;
  reg  read_select;
  wire operand_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_done      <= 1'b0;
      operand_loaded <= 1'b0;
    end else begin
      read_done      <= read_valid;
      operand_loaded <= read_done;
    end
  end

  always @(posedge clk) begin
    read_select <= read_address[6];
  end

  corr_icg u_operand_icg (
    .clk         (clk),
    .enable      (read_done),
    .scan_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always @(posedge operand_clk) begin
    operand <= read_data[read_select];
  end

  // --------------------------------------------------------------------------
  // Word order checks
  // --------------------------------------------------------------------------

  // One bit per word, set by a write and cleared by the read. It feeds only
  // the assertions and is removed by synthesis. Every written word is read
  // exactly once, so a second read without a new write is also flagged.
  reg [127:0] written_unread;

  always @(posedge clk) begin
    if (!rst_n) begin
      written_unread <= 128'd0;
    end else begin
      if (write_go) begin
        written_unread[pending_address] <= 1'b1;
      end
      if (read_valid) begin
        written_unread[read_address] <= 1'b0;
      end
    end
  end

  // Registers start at random in gate-level runs, so the checks wait until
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
    if (reset_seen && rst_n && write_go) begin
      no_rewrite_before_read: assert (!written_unread[pending_address]);
    end
    if (reset_seen && rst_n && read_valid) begin
      no_read_before_write: assert (written_unread[read_address]);
    end
  end

endmodule
