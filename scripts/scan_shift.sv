// ----------------------------------------------------------------------------
// scan_shift.sv: harness shifting patterns through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift #(
  parameter bit TOP_LEVEL = 1'b0
);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int    CHAINS        = TOP_LEVEL ? 12 : 2;
  localparam int    RESET_CYCLES  = 8;
  localparam int    PATTERN_EXTRA = 256;
  localparam real   PERIOD_NS     = 10.0;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic              clk;
  logic              axi_clk;
  logic              rst_n;
  logic              axi_rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Every functional input is held low, since shift ignores D
  if (TOP_LEVEL) begin : g_top
    shannon_corr dut (
      .clk           (clk),
      .axi_clk       (axi_clk),
      .rst_n         (rst_n),
      .axi_rst_n     (axi_rst_n),
      .tgt_valid     (1'b0),
      .tgt_ready     (),
      .tgt_data      (256'd0),
      .ref_valid     (1'b0),
      .ref_ready     (),
      .ref_data      (256'd0),
      .cost_valid    (),
      .cost_ready    (1'b0),
      .cost_data     (),
      .s_axi_awvalid (1'b0),
      .s_axi_awready (),
      .s_axi_awaddr  (12'd0),
      .s_axi_wvalid  (1'b0),
      .s_axi_wready  (),
      .s_axi_wdata   (32'd0),
      .s_axi_wstrb   (4'd0),
      .s_axi_bvalid  (),
      .s_axi_bready  (1'b0),
      .s_axi_bresp   (),
      .s_axi_arvalid (1'b0),
      .s_axi_arready (),
      .s_axi_araddr  (12'd0),
      .s_axi_rvalid  (),
      .s_axi_rready  (1'b0),
      .s_axi_rdata   (),
      .s_axi_rresp   (),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .scan_en       (scan_en),
      .test_mode     (test_mode)
    );
  end else begin : g_slice
    corr_slice dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .cmd_valid    (1'b0),
      .cmd_x        (6'd0),
      .cmd_slot     (4'd0),
      .cmd_rowmask  (9'd0),
      .cmd_refaddr  (7'd0),
      .cmd_dilation (6'd0),
      .cmd_shift    (4'd0),
      .cmd_credit   (),
      .refwr_valid  (1'b0),
      .refwr_addr   (7'd0),
      .refwr_data   (256'd0),
      .rdreq_valid  (),
      .rdreq_slot   (),
      .rdreq_col    (),
      .rdreq_zero   (),
      .rdreq_credit (1'b0),
      .rdrsp_valid  (1'b0),
      .rdrsp_data   (256'd0),
      .tap_valid    (),
      .tap_cost     (),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .scan_en      (scan_en),
      .test_mode    (test_mode)
    );
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // In shift mode every clock runs at 100 MHz, and both rise together.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // Cycle c samples scan_out at the falling edge and then drives scan_in,
  // which the next rising edge takes. A chain of L flops therefore returns
  // the bit driven in cycle c in cycle c + L, inverted or not.
  int                depth;
  int                seed;
  int                zeros_end;
  int                ones_end;
  int                pattern_end;
  int                cycles;
  logic [CHAINS-1:0] driven[];
  logic [CHAINS-1:0] sampled[];
  bit   [31:0]       state[CHAINS];

  function automatic bit [31:0] next_state(input bit [31:0] value);
    bit [31:0] result;

    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("depth=%d", depth))
      depth = 3000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    zeros_end = depth;
    ones_end = 2 * depth;
    pattern_end = 3 * depth + PATTERN_EXTRA;
    cycles = 4 * depth + PATTERN_EXTRA;
    driven = new[cycles];
    sampled = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (chain + 1);

    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_in = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      sampled[cycle] = scan_out;
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < zeros_end)
          scan_in[chain] = 1'b0;
        else if (cycle < ones_end)
          scan_in[chain] = 1'b1;
        else if (cycle < pattern_end) begin
          state[chain] = next_state(state[chain]);
          scan_in[chain] = state[chain][0];
        end else
          scan_in[chain] = 1'b0;
      end
      driven[cycle] = scan_in;
    end

    // ------------------------------------------------------------------------
    // Results per chain
    // ------------------------------------------------------------------------
    // The length is the delay from the first one driven to the first change
    // at scan_out, and the value left by the flush of zeros gives the
    // inversion. Every later sample must then be the inverted or plain bit
    // driven L cycles before, flushes and pattern alike. The script judges
    // the inversion against the chain's cells, since an end register of a
    // top chain loads its chain's bit without inverting it.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int                length;
      int                checked;
      int                mismatches;
      int                unknown;
      logic              first;
      logic              inversion;
      logic              expected;
      logic [CHAINS-1:0] word;

      // Icarus takes no bit select on an element of a dynamic array
      length = -1;
      word = sampled[zeros_end];
      first = word[chain];
      if (!$isunknown(first))
        for (int cycle = zeros_end; cycle < ones_end && length < 0; cycle++) begin
          word = sampled[cycle];
          if (word[chain] !== first)
            length = cycle - zeros_end;
        end
      if (length < 0) begin
        unknown = 0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
          word = sampled[cycle];
          if ($isunknown(word[chain]))
            unknown = unknown + 1;
        end
        $display("chain %0d length none unknown %0d of %0d samples", chain, unknown, cycles);
        continue;
      end

      inversion = first;
      checked = 0;
      mismatches = 0;
      unknown = 0;
      for (int cycle = length; cycle < cycles; cycle++) begin
        word = driven[cycle - length];
        expected = word[chain] ^ inversion;
        word = sampled[cycle];
        checked = checked + 1;
        if ($isunknown(word[chain]))
          unknown = unknown + 1;
        else if (word[chain] !== expected)
          mismatches = mismatches + 1;
      end
      $display("chain %0d length %0d inversion %0d checked %0d mismatches %0d unknown %0d pattern %0d",
               chain, length, inversion, checked, mismatches, unknown, pattern_end - ones_end);
    end
    $display("cycles %0d depth %0d", cycles, depth);
    $display("SCAN HARNESS DONE");
    $finish;
  end

endmodule
