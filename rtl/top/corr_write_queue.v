// ----------------------------------------------------------------------------
// corr_write_queue.v: eight-beat target write queue, oldest free bank first
// ----------------------------------------------------------------------------

module corr_write_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         link_valid,
  input  wire [255:0] link_data,
  output wire         link_credit,
  output wire [15:0]  link_stored_rows,

  input  wire [7:0]   request_set,

  output wire         offer_valid,
  output reg  [2:0]   offer_bank,
  output reg  [6:0]   offer_word,
  output reg  [255:0] write_data
);

  localparam ENTRIES = 8;

  // --------------------------------------------------------------------------
  // North edge registers
  // --------------------------------------------------------------------------
  // These stand at the north edge of the slice row, facing plain registers
  // at its south edge. The landing registers take every launched beat and
  // have no reset, since the core reset outlasts the two stages of a
  // crossing. The launch side's credits leave a free entry for every beat.
  reg         north_link_valid;
  reg [255:0] north_link_data;
  reg         north_link_credit;
  reg [15:0]  north_link_stored_rows;

  always @(posedge clk) begin
    north_link_valid <= link_valid;
  end

  // The gate's enable is the crossing itself, which it captures like a flop
  wire link_clk;

  corr_icg u_north_link_icg (
    .clk         (clk),
    .enable      (link_valid),
    .scan_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always @(posedge link_clk) begin
    north_link_data <= link_data;
  end

  assign link_credit      = north_link_credit;
  assign link_stored_rows = north_link_stored_rows;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  reg  [ENTRIES-1:0]     entry_valid;
  wire [256*ENTRIES-1:0] entry_data;
  wire [16*ENTRIES-1:0]  entry_row;
  wire [6*ENTRIES-1:0]   entry_x;

  // Age of each pair i < j, set when entry i was accepted before entry j
  localparam PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  reg [PAIRS-1:0] older;

  reg [15:0] beat_row;
  reg [5:0]  beat_x;

  integer i;
  integer j;

  // earlier[ENTRIES*j+i]: entry j was accepted before entry i
  wire [ENTRIES*ENTRIES-1:0] earlier;

  genvar first;
  genvar second;
  generate
    for (first = 0; first < ENTRIES; first = first + 1) begin : age_row
      assign earlier[ENTRIES*first+first] = 1'b0;
      for (second = first + 1; second < ENTRIES; second = second + 1) begin : age_column
        localparam PAIR = first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
        assign earlier[ENTRIES*first+second] = older[PAIR];
        assign earlier[ENTRIES*second+first] = ~older[PAIR];
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Offer: the oldest entry whose bank no arbiter queue head requests
  // --------------------------------------------------------------------------
  reg [ENTRIES-1:0] eligible;
  reg [ENTRIES-1:0] select;
  reg [ENTRIES-1:0] oldest;
  reg [15:0]        oldest_row;

  always @(*) begin
    for (i = 0; i < ENTRIES; i = i + 1) begin
      eligible[i] = entry_valid[i] & ~request_set[entry_x[6*i+:3]];
    end
    for (i = 0; i < ENTRIES; i = i + 1) begin
      select[i] = eligible[i];
      oldest[i] = entry_valid[i];
      for (j = 0; j < ENTRIES; j = j + 1) begin
        select[i] = select[i] & ~(eligible[j] & earlier[ENTRIES*j+i]);
        oldest[i] = oldest[i] & ~(entry_valid[j] & earlier[ENTRIES*j+i]);
      end
    end
    offer_bank = 3'd0;
    offer_word = 7'd0;
    oldest_row = 16'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      offer_bank = offer_bank | ({3{select[i]}} & entry_x[6*i+:3]);
      offer_word = offer_word | ({7{select[i]}} & {entry_row[16*i+:4], entry_x[6*i+3+:3]});
      oldest_row = oldest_row | ({16{oldest[i]}} & entry_row[16*i+:16]);
    end
  end

  assign offer_valid = |eligible;

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------
  // The select is registered at E3 with the grants, and the selected entry's
  // data is muxed in the cycle after it, into the line store's E4 register.
  // The entry cannot change in that cycle: its valid bit falls at E3, so a
  // new beat can take its slot at E4 at the earliest. Registering the 256-bit
  // mux output at E3 instead put the select logic and the mux in one cycle
  // (run top-cts-3: u_write_queue.write_data, -62.7 ps at placement with
  // ideal clocks).
  reg [ENTRIES-1:0] select_q;

  always @(posedge clk) begin
    select_q <= select;
  end

  always @(*) begin
    write_data = 256'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      write_data = write_data | ({256{select_q[i]}} & entry_data[256*i+:256]);
    end
  end

  // --------------------------------------------------------------------------
  // Accept
  // --------------------------------------------------------------------------
  wire push      = north_link_valid;
  wire last_beat = push & (beat_x == 6'd63);

  reg [ENTRIES-1:0] free_slot;

  always @(*) begin
    free_slot = {ENTRIES{1'b0}};
    for (i = ENTRIES - 1; i >= 0; i = i - 1) begin
      if (!entry_valid[i]) begin
        free_slot = {ENTRIES{1'b0}};
        free_slot[i] = 1'b1;
      end
    end
  end

  // One credit goes back for each entry written to its bank
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid       <= {ENTRIES{1'b0}};
      beat_row          <= 16'd0;
      beat_x            <= 6'd0;
      north_link_credit <= 1'b0;
    end else begin
      entry_valid       <= (entry_valid & ~select) | ({ENTRIES{push}} & free_slot);
      north_link_credit <= offer_valid;
      if (push) begin
        beat_x <= beat_x + 6'd1;
      end
      if (last_beat) begin
        beat_row <= beat_row + 16'd1;
      end
    end
  end

  // Each entry is clocked only when it is written
  genvar slot;
  generate
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : entry
      wire        gated_clk;
      reg [255:0] data;
      reg [15:0]  row;
      reg [5:0]   x;

      corr_icg u_icg (
        .clk         (clk),
        .enable      (push & free_slot[slot]),
        .scan_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        data <= north_link_data;
        row  <= beat_row;
        x    <= beat_x;
      end

      assign entry_data[256*slot+255:256*slot] = data;
      assign entry_row[16*slot+15:16*slot]     = row;
      assign entry_x[6*slot+5:6*slot]          = x;
    end
  endgenerate

  // A new entry is younger than every other
  always @(posedge clk) begin
    for (i = 0; i < ENTRIES; i = i + 1) begin
      for (j = i + 1; j < ENTRIES; j = j + 1) begin
        if (push & free_slot[j]) begin
          older[i*ENTRIES-i*(i+1)/2+j-i-1] <= 1'b1;
        end else if (push & free_slot[i]) begin
          older[i*ENTRIES-i*(i+1)/2+j-i-1] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stored rows
  // --------------------------------------------------------------------------
  // Index of the oldest beat not yet written, divided by 64. The count may
  // lead the SRAM write edge (E5) by a cycle, which is safe because a read
  // of the row reaches its SRAM edge at least eight cycles later. Beats on
  // their way across the slice row are younger than every entry.
  always @(posedge clk) begin
    if (!rst_n) begin
      north_link_stored_rows <= 16'd0;
    end else if (entry_valid == {ENTRIES{1'b0}}) begin
      north_link_stored_rows <= beat_row;
    end else begin
      north_link_stored_rows <= oldest_row;
    end
  end

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Landing check
  // --------------------------------------------------------------------------
  // The check starts at the module's first reset. In a run whose registers
  // start at ones, the reset synchroniser reads released before the reset
  // arrives (slice gate-level simulation, run rtl-assert-2).
  reg reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // An entry selected in this cycle is still valid here, so a full queue
  // drops the beat even while it writes one out.
  always @(posedge clk) begin
    if (reset_seen && rst_n && push) begin
      entry_free_at_landing: assert (entry_valid != {ENTRIES{1'b1}})
        else $error("beat of row %0d, column %0d landed with all entries valid", beat_row, beat_x);
    end
  end
`endif

endmodule
