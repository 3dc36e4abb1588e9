// ----------------------------------------------------------------------------
// corr_slice_dot.v: signed INT8 dot product with Dadda reduction
// ----------------------------------------------------------------------------

module corr_slice_dot #(
  parameter LANES = 32
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 response_valid,
  input  wire [8*LANES-1:0]   response_data,
  input  wire                 response_zero,
  input  wire [3:0]           response_shift,
  input  wire [8*LANES-1:0]   operand,
  output reg                  sum_valid,
  output reg  [20:0]          sum,
  output reg  [3:0]           sum_shift
);

  // --------------------------------------------------------------------------
  // Tree shape
  // --------------------------------------------------------------------------

  localparam COLUMNS      = 21;
  localparam ITEM_HEIGHT  = 0;
  localparam ITEM_FULL    = 1;
  localparam ITEM_HALF    = 2;
  localparam ITEM_OFFSET  = 3;

  // Each inverted negabit reads 1 when its product bit is 0, so every
  // product is offset by the weight of its fourteen negabits,
  // -(2^15 - 2^8). The tree adds this bias back modulo 2^21.
  localparam NEGABIT_BIAS = 2097152 - LANES * 32512;

  // Bits of one 8 x 8 product in a column
  function integer product_height;
    input integer column;
    begin
      if (column < 8) begin
        product_height = column + 1;
      end else if (column < 15) begin
        product_height = 15 - column;
      end else begin
        product_height = 0;
      end
    end
  endfunction

  // Bias bit in a column
  function integer bias_height;
    input integer column;
    begin
      bias_height = (NEGABIT_BIAS >> column) % 2;
    end
  endfunction

  // Partial product bits in a column
  function integer initial_height;
    input integer column;
    begin
      initial_height = LANES * product_height(column) + bias_height(column);
    end
  endfunction

  // Dadda height limits 2, 3, 4, 6, 9, 13, ...
  function integer height_limit;
    input integer index;
    integer step;
    begin
      height_limit = 2;
      for (step = 1; step < index; step = step + 1) begin
        height_limit = (height_limit * 3) / 2;
      end
    end
  endfunction

  // Tallest column of partial products
  function integer tallest_height;
    input integer columns;
    integer column;
    begin
      tallest_height = 0;
      for (column = 0; column < columns; column = column + 1) begin
        if (initial_height(column) > tallest_height) begin
          tallest_height = initial_height(column);
        end
      end
    end
  endfunction

  // Reduction steps from the tallest column down to two rows
  function integer reduction_steps;
    input integer tallest;
    integer index;
    begin
      reduction_steps = 0;
      for (index = 1; index < 32; index = index + 1) begin
        if (height_limit(index) < tallest) begin
          reduction_steps = index;
        end
      end
    end
  endfunction

  localparam LEVELS = reduction_steps(tallest_height(COLUMNS));

  // Column heights, counter counts and the first bit of each column in the
  // vector of all levels, held in one table. A column gets just enough full
  // adders, and at most one half adder, to meet the level's height limit once
  // the carries from the column below arrive.
  localparam LEVEL_SLOTS   = 16;
  localparam TABLE_COLUMNS = COLUMNS + 2;
  localparam ITEMS         = 4;
  localparam FIELD_BITS    = 32;
  localparam TABLE_BITS    = LEVEL_SLOTS * TABLE_COLUMNS * ITEMS * FIELD_BITS;

  function [TABLE_BITS-1:0] dadda_table;
    input integer levels;
    reg     [COLUMNS*FIELD_BITS-1:0] height;
    integer level;
    integer index;
    integer limit;
    integer current;
    integer carry;
    integer excess;
    integer offset;
    integer base;
    integer full_count;
    integer half_count;
    integer entry;
    begin
      dadda_table = 0;
      for (index = 0; index < COLUMNS; index = index + 1) begin
        height[index*FIELD_BITS +: FIELD_BITS] = initial_height(index);
      end

      base = 0;
      for (level = 0; level <= levels; level = level + 1) begin
        limit  = height_limit(levels - level);
        carry  = 0;
        offset = base;
        for (index = 0; index < TABLE_COLUMNS; index = index + 1) begin
          current    = (index < COLUMNS) ? height[index*FIELD_BITS +: FIELD_BITS] : 0;
          excess     = current + carry - limit;
          full_count = 0;
          half_count = 0;
          if (level < levels && index < COLUMNS && excess > 0) begin
            full_count = excess / 2;
            half_count = excess % 2;
          end
          entry = (level * TABLE_COLUMNS + index) * ITEMS;
          dadda_table[(entry + ITEM_HEIGHT) * FIELD_BITS +: FIELD_BITS] = current;
          dadda_table[(entry + ITEM_FULL) * FIELD_BITS +: FIELD_BITS]   = full_count;
          dadda_table[(entry + ITEM_HALF) * FIELD_BITS +: FIELD_BITS]   = half_count;
          dadda_table[(entry + ITEM_OFFSET) * FIELD_BITS +: FIELD_BITS] = offset;
          if (index < COLUMNS) begin
            height[index*FIELD_BITS +: FIELD_BITS] = current - 2 * full_count - half_count + carry;
          end
          offset = offset + current;
          carry  = full_count + half_count;
        end
        base = offset;
      end
    end
  endfunction

  localparam [TABLE_BITS-1:0] SHAPE = dadda_table(LEVELS);

  // Pipeline registers after these levels
  localparam STAGE_A_LEVEL = 6;
  localparam STAGE_B_LEVEL = 10;
  localparam STAGE_C_LEVEL = LEVELS;

  // --------------------------------------------------------------------------
  // Stage control
  // --------------------------------------------------------------------------

  reg        valid_a;
  reg        valid_b;
  reg        valid_c;
  reg        zero_a;
  reg        zero_b;
  reg        zero_c;
  reg  [3:0] shift_a;
  reg  [3:0] shift_b;
  reg  [3:0] shift_c;
  wire [2:0] stage_clock;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_a   <= 1'b0;
      valid_b   <= 1'b0;
      valid_c   <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      valid_a   <= response_valid;
      valid_b   <= valid_a;
      valid_c   <= valid_b;
      sum_valid <= valid_c;
    end
  end

  corr_icg u_stage_a_icg (
    .clk         (clk),
    .enable      (response_valid),
    .scan_enable (scan_en),
    .gated_clk   (stage_clock[0])
  );

  corr_icg u_stage_b_icg (
    .clk         (clk),
    .enable      (valid_a),
    .scan_enable (scan_en),
    .gated_clk   (stage_clock[1])
  );

  corr_icg u_stage_c_icg (
    .clk         (clk),
    .enable      (valid_b),
    .scan_enable (scan_en),
    .gated_clk   (stage_clock[2])
  );

  always @(posedge stage_clock[0]) begin
    zero_a  <= response_zero;
    shift_a <= response_shift;
  end

  always @(posedge stage_clock[1]) begin
    zero_b  <= zero_a;
    shift_b <= shift_a;
  end

  always @(posedge stage_clock[2]) begin
    zero_c  <= zero_b;
    shift_c <= shift_b;
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Bit planes hold bit i of every lane, so one plane product gives the bits
  // of all lanes for one pair of bit positions.
  reg [8*LANES-1:0] reference_plane;
  reg [8*LANES-1:0] target_plane;

  integer plane_lane;
  integer plane_bit;

  always @(*) begin
    for (plane_lane = 0; plane_lane < LANES; plane_lane = plane_lane + 1) begin
      for (plane_bit = 0; plane_bit < 8; plane_bit = plane_bit + 1) begin
        reference_plane[plane_bit*LANES + plane_lane] = operand[8*plane_lane + plane_bit];
        target_plane[plane_bit*LANES + plane_lane]    = response_data[8*plane_lane + plane_bit];
      end
    end
  end

  // Reference bit i times target bit j lands in column i + j. A product of
  // exactly one sign bit is a negabit and is kept inverted.
  localparam integer PRODUCT_BITS = SHAPE[(COLUMNS * ITEMS + ITEM_OFFSET) * FIELD_BITS +: FIELD_BITS];

  wire [PRODUCT_BITS-1:0] partial_products;

  genvar reference_bit;
  genvar column;
  genvar level;

  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : g_product_column
      localparam integer OFFSET = SHAPE[(column * ITEMS + ITEM_OFFSET) * FIELD_BITS +: FIELD_BITS];
      localparam integer BIAS   = bias_height(column);
      localparam integer COUNT  = product_height(column);
      localparam integer FIRST  = (column > 7) ? column - 7 : 0;

      if (BIAS != 0) begin : g_bias
        assign partial_products[OFFSET] = 1'b1;
      end

      for (reference_bit = FIRST; reference_bit < FIRST + COUNT; reference_bit = reference_bit + 1) begin : g_bit
        localparam integer TARGET_BIT = column - reference_bit;
        localparam integer INDEX      = OFFSET + BIAS + (reference_bit - FIRST) * LANES;

        wire [LANES-1:0] product;

        assign product = reference_plane[reference_bit*LANES +: LANES] & target_plane[TARGET_BIT*LANES +: LANES];

        if ((reference_bit == 7) != (TARGET_BIT == 7)) begin : g_negabit
          assign partial_products[INDEX +: LANES] = ~product;
        end else begin : g_posibit
          assign partial_products[INDEX +: LANES] = product;
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Reduction levels
  // --------------------------------------------------------------------------

  // All levels share one vector. Level n + 1 holds, per column, the sums of
  // its full adders, the sums of its half adders, the bits passed through,
  // then the carries from the column below. Carries out of the top column
  // are dropped (modulo 2^21).
  localparam integer TREE_BITS = SHAPE[((LEVELS * TABLE_COLUMNS + COLUMNS) * ITEMS + ITEM_OFFSET) * FIELD_BITS +: FIELD_BITS];

  wire [TREE_BITS-1:0]              node;
  wire [TREE_BITS-1:PRODUCT_BITS]   result;

  assign node[PRODUCT_BITS-1:0] = partial_products;

  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : g_level
      localparam integer FIRST_BIT = SHAPE[((level * TABLE_COLUMNS) * ITEMS + ITEM_OFFSET) * FIELD_BITS +: FIELD_BITS];
      localparam integer WIDTH     = SHAPE[((level * TABLE_COLUMNS + COLUMNS) * ITEMS + ITEM_OFFSET) * FIELD_BITS +: FIELD_BITS] - FIRST_BIT;

      for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
        localparam integer SOURCE_ENTRY = ((level - 1) * TABLE_COLUMNS + column) * ITEMS;
        localparam integer TARGET_ENTRY = (level * TABLE_COLUMNS + column) * ITEMS;
        localparam integer CARRY_ENTRY  = (level * TABLE_COLUMNS + column + 2) * ITEMS;
        localparam integer HEIGHT       = SHAPE[(SOURCE_ENTRY + ITEM_HEIGHT) * FIELD_BITS +: FIELD_BITS];
        localparam integer FULL         = SHAPE[(SOURCE_ENTRY + ITEM_FULL) * FIELD_BITS +: FIELD_BITS];
        localparam integer HALF         = SHAPE[(SOURCE_ENTRY + ITEM_HALF) * FIELD_BITS +: FIELD_BITS];
        localparam integer PASS         = HEIGHT - 3 * FULL - 2 * HALF;
        localparam integer SOURCE       = SHAPE[(SOURCE_ENTRY + ITEM_OFFSET) * FIELD_BITS +: FIELD_BITS];
        localparam integer TARGET       = SHAPE[(TARGET_ENTRY + ITEM_OFFSET) * FIELD_BITS +: FIELD_BITS];
        localparam integer CARRY_TARGET = SHAPE[(CARRY_ENTRY + ITEM_OFFSET) * FIELD_BITS +: FIELD_BITS] - FULL - HALF;

        // Full adders, inputs taken as three groups of the column
        if (FULL > 0) begin : g_full
          wire [FULL-1:0] in_a;
          wire [FULL-1:0] in_b;
          wire [FULL-1:0] in_c;

          assign in_a = node[SOURCE +: FULL];
          assign in_b = node[SOURCE + FULL +: FULL];
          assign in_c = node[SOURCE + 2 * FULL +: FULL];
          assign result[TARGET +: FULL] = in_a ^ in_b ^ in_c;

          if (column < COLUMNS - 1) begin : g_carry
            assign result[CARRY_TARGET +: FULL] = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);
          end
        end

        // Half adders
        if (HALF > 0) begin : g_half
          wire [HALF-1:0] in_a;
          wire [HALF-1:0] in_b;

          assign in_a = node[SOURCE + 3 * FULL +: HALF];
          assign in_b = node[SOURCE + 3 * FULL + HALF +: HALF];
          assign result[TARGET + FULL +: HALF] = in_a ^ in_b;

          if (column < COLUMNS - 1) begin : g_carry
            assign result[CARRY_TARGET + FULL +: HALF] = in_a & in_b;
          end
        end

        // Bits passed to the next level
        if (PASS > 0) begin : g_pass
          assign result[TARGET + FULL + HALF +: PASS] = node[SOURCE + 3 * FULL + 2 * HALF +: PASS];
        end
      end

      // Stage registers
      if (level == STAGE_A_LEVEL || level == STAGE_B_LEVEL || level == STAGE_C_LEVEL) begin : g_register
        localparam integer STAGE = (level == STAGE_A_LEVEL) ? 0 : (level == STAGE_B_LEVEL) ? 1 : 2;

        reg [WIDTH-1:0] state;

        always @(posedge stage_clock[STAGE]) begin
          state <= result[FIRST_BIT +: WIDTH];
        end

        assign node[FIRST_BIT +: WIDTH] = state;
      end else begin : g_wire
        assign node[FIRST_BIT +: WIDTH] = result[FIRST_BIT +: WIDTH];
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Carry-propagate add
  // --------------------------------------------------------------------------

  wire [COLUMNS-1:0] row_sum;
  wire [COLUMNS-1:0] row_carry;

  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : g_row
      localparam integer ENTRY  = (LEVELS * TABLE_COLUMNS + column) * ITEMS;
      localparam integer HEIGHT = SHAPE[(ENTRY + ITEM_HEIGHT) * FIELD_BITS +: FIELD_BITS];
      localparam integer OFFSET = SHAPE[(ENTRY + ITEM_OFFSET) * FIELD_BITS +: FIELD_BITS];

      if (HEIGHT > 0) begin : g_first
        assign row_sum[column] = node[OFFSET];
      end else begin : g_first_empty
        assign row_sum[column] = 1'b0;
      end

      if (HEIGHT > 1) begin : g_second
        assign row_carry[column] = node[OFFSET + 1];
      end else begin : g_second_empty
        assign row_carry[column] = 1'b0;
      end
    end
  endgenerate

  // An out-of-frame tap uses a zero target pixel, so its sum is zero
  always @(posedge clk) begin
    if (zero_c) begin
      sum <= 21'd0;
    end else begin
      sum <= row_sum + row_carry;
    end
    sum_shift <= shift_c;
  end

endmodule
