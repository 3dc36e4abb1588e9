// ----------------------------------------------------------------------------
// corr_slice_tapfifo.v: tap information FIFO for read responses
// ----------------------------------------------------------------------------

module corr_slice_tapfifo (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       push,
  input  wire [5:0] push_word,
  input  wire       pop,
  output wire [5:0] head_word
);

  // Sixteen entries cover eight requests awaiting a grant and the six
  // pipeline stages behind it. Credits bound the occupancy, so the FIFO
  // has no full or empty flag.
  reg [5:0] entry [0:15];
  reg [3:0] write_pointer;
  reg [3:0] read_pointer;

  assign head_word = entry[read_pointer];

  // Pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // Entries
  always @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_word;
    end
  end

endmodule
