// ----------------------------------------------------------------------------
// corr_slice_operand.v: reference operand aligned to the response stream
// ----------------------------------------------------------------------------

module corr_slice_operand (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         reference_loaded,
  input  wire [255:0] reference_operand,
  input  wire         response_valid,
  input  wire         response_last,
  output reg  [255:0] operand
);

  // The next pixel's reference waits in the first operand register until
  // the last response of the current pixel has met this one.
  reg  waiting;
  reg  busy;
  wire waiting_now;
  wire pixel_done;
  wire transfer;
  wire operand_clk;

  assign waiting_now = waiting | reference_loaded;
  assign pixel_done  = response_valid & response_last;
  assign transfer    = waiting_now & (~busy | pixel_done);

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      busy    <= 1'b0;
    end else begin
      waiting <= waiting_now & ~transfer;
      busy    <= transfer | (busy & ~pixel_done);
    end
  end

  corr_icg u_operand_icg (
    .clk         (clk),
    .enable      (transfer),
    .scan_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always @(posedge operand_clk) begin
    operand <= reference_operand;
  end

endmodule
