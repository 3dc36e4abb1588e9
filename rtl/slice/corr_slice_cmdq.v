// ----------------------------------------------------------------------------
// corr_slice_cmdq.v: two-entry pixel command queue
// ----------------------------------------------------------------------------

module corr_slice_cmdq (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        push,
  input  wire [35:0] push_word,
  output wire        head_valid,
  output wire [35:0] head_word,
  input  wire        take,
  output reg         cmd_credit
);

  reg [35:0] entry [0:1];
  reg        write_pointer;
  reg        read_pointer;
  reg [1:0]  count;

  assign head_valid = (count != 2'd0);
  assign head_word  = entry[read_pointer];

  // Pointers and occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (take) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + {1'b0, push} - {1'b0, take};
    end
  end

  // Entries
  always @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_word;
    end
  end

  // Credit back to the scheduler
  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_credit <= 1'b0;
    end else begin
      cmd_credit <= take;
    end
  end

endmodule
