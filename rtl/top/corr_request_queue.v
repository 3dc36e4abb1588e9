// ----------------------------------------------------------------------------
// corr_request_queue.v: eight-entry read request queue, head in flops
// ----------------------------------------------------------------------------

module corr_request_queue #(
  parameter WIDTH = 11
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             push,
  input  wire [WIDTH-1:0] push_data,

  input  wire             pop,
  output wire             head_valid,
  output wire [WIDTH-1:0] head_data
);

  localparam ENTRIES = 8;

  // Entries shift toward the head, so entry 0 is always the oldest and the
  // arbiter reads it straight from flops
  reg [ENTRIES-1:0]       entry_valid;
  reg [ENTRIES*WIDTH-1:0] entry_data;

  wire [ENTRIES-1:0] kept_valid = pop ? {1'b0, entry_valid[ENTRIES-1:1]} : entry_valid;
  wire [ENTRIES-1:0] write_slot = {ENTRIES{push}} & ~kept_valid & {kept_valid[ENTRIES-2:0], 1'b1};

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= {ENTRIES{1'b0}};
    end else begin
      entry_valid <= kept_valid | write_slot;
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : entry
      if (slot < ENTRIES - 1) begin : shifted
        always @(posedge clk) begin
          if (write_slot[slot]) begin
            entry_data[WIDTH*slot+:WIDTH] <= push_data;
          end else if (pop) begin
            entry_data[WIDTH*slot+:WIDTH] <= entry_data[WIDTH*(slot+1)+:WIDTH];
          end
        end
      end else begin : last
        always @(posedge clk) begin
          if (write_slot[slot]) begin
            entry_data[WIDTH*slot+:WIDTH] <= push_data;
          end
        end
      end
    end
  endgenerate

  assign head_valid = entry_valid[0];
  assign head_data  = entry_data[WIDTH-1:0];

endmodule
