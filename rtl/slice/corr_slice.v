// ----------------------------------------------------------------------------
// corr_slice.v: correlation slice partition
// ----------------------------------------------------------------------------

module corr_slice #(
  parameter LANES = 32
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cmd_valid,
  input  wire [5:0]   cmd_x,
  input  wire [3:0]   cmd_slot,
  input  wire [8:0]   cmd_rowmask,
  input  wire [6:0]   cmd_refaddr,
  input  wire [5:0]   cmd_dilation,
  input  wire [3:0]   cmd_shift,
  output wire         cmd_credit,
  input  wire         refwr_valid,
  input  wire [6:0]   refwr_addr,
  input  wire [255:0] refwr_data,
  output wire         rdreq_valid,
  output wire [3:0]   rdreq_slot,
  output wire [5:0]   rdreq_col,
  output wire         rdreq_zero,
  input  wire         rdreq_credit,
  input  wire         rdrsp_valid,
  input  wire [255:0] rdrsp_data,
  output wire         tap_valid,
  output wire [15:0]  tap_cost,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out,
  input  wire         scan_en,
  input  wire         test_mode
);

  // --------------------------------------------------------------------------
  // Lane count
  // --------------------------------------------------------------------------

  // Only 32 lanes are built. At 16 lanes a response would occupy the dot
  // product for two cycles, and responses bunched by arbitration would need a
  // buffer of eight pixels, so any other value stops elaboration here.
  generate
    if (LANES != 32) begin : g_lanes_unsupported
      corr_slice_lanes_unsupported u_lanes_unsupported ();
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  reg         slice_rst_n;
  reg         cmd_valid_q;
  reg [35:0]  cmd_word_q;
  reg         refwr_valid_q;
  reg [6:0]   refwr_addr_q;
  reg [255:0] refwr_data_q;
  reg         rdreq_credit_q;
  reg         rdrsp_valid_q;
  reg [255:0] rdrsp_data_q;

  // Reset
  always @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // Valids and credits
  always @(posedge clk) begin
    if (!slice_rst_n) begin
      cmd_valid_q    <= 1'b0;
      refwr_valid_q  <= 1'b0;
      rdreq_credit_q <= 1'b0;
      rdrsp_valid_q  <= 1'b0;
    end else begin
      cmd_valid_q    <= cmd_valid;
      refwr_valid_q  <= refwr_valid;
      rdreq_credit_q <= rdreq_credit;
      rdrsp_valid_q  <= rdrsp_valid;
    end
  end

  // Command, reference and response data
  always @(posedge clk) begin
    cmd_word_q   <= {cmd_shift, cmd_dilation, cmd_refaddr, cmd_rowmask, cmd_slot, cmd_x};
    refwr_addr_q <= refwr_addr;
    refwr_data_q <= refwr_data;
    rdrsp_data_q <= rdrsp_data;
  end

  // --------------------------------------------------------------------------
  // Command queue and tap sequencer
  // --------------------------------------------------------------------------

  wire        queue_valid;
  wire [35:0] queue_word;
  wire        queue_take;
  wire        info_push;
  wire [5:0]  info_push_word;
  wire        reference_read;
  wire [6:0]  reference_address;

  corr_slice_cmdq u_cmdq (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .push         (cmd_valid_q),
    .push_word    (cmd_word_q),
    .head_valid   (queue_valid),
    .head_word    (queue_word),
    .take         (queue_take),
    .cmd_credit   (cmd_credit)
  );

  corr_slice_seq u_seq (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .command_valid     (queue_valid),
    .command_word      (queue_word),
    .command_take      (queue_take),
    .credit_return     (rdreq_credit_q),
    .rdreq_valid       (rdreq_valid),
    .rdreq_slot        (rdreq_slot),
    .rdreq_col         (rdreq_col),
    .rdreq_zero        (rdreq_zero),
    .info_push         (info_push),
    .info_word         (info_push_word),
    .reference_read    (reference_read),
    .reference_address (reference_address)
  );

  // --------------------------------------------------------------------------
  // Reference buffer and operand alignment
  // --------------------------------------------------------------------------

  wire [255:0] reference_operand;
  wire         reference_loaded;
  wire [5:0]   info_head_word;
  wire [255:0] dot_operand;

  corr_slice_refbuf u_refbuf (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .write_valid       (refwr_valid_q),
    .write_address     (refwr_addr_q),
    .write_data        (refwr_data_q),
    .read_valid        (reference_read),
    .read_address      (reference_address),
    .operand           (reference_operand),
    .operand_loaded    (reference_loaded)
  );

  corr_slice_tapfifo u_tapfifo (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .push       (info_push),
    .push_word  (info_push_word),
    .pop        (rdrsp_valid_q),
    .head_word  (info_head_word)
  );

  corr_slice_operand u_operand (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .scan_en           (scan_en),
    .reference_loaded  (reference_loaded),
    .reference_operand (reference_operand),
    .response_valid    (rdrsp_valid_q),
    .response_last     (info_head_word[5]),
    .operand           (dot_operand)
  );

  // --------------------------------------------------------------------------
  // Dot product and scaling
  // --------------------------------------------------------------------------

  wire        sum_valid;
  wire [20:0] sum;
  wire [3:0]  sum_shift;

  corr_slice_dot #(
    .LANES (LANES)
  ) u_dot (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .response_valid (rdrsp_valid_q),
    .response_data  (rdrsp_data_q),
    .response_zero  (info_head_word[4]),
    .response_shift (info_head_word[3:0]),
    .operand        (dot_operand),
    .sum_valid      (sum_valid),
    .sum            (sum),
    .sum_shift      (sum_shift)
  );

  corr_slice_scale u_scale (
    .clk       (clk),
    .rst_n     (slice_rst_n),
    .sum_valid (sum_valid),
    .sum       (sum),
    .sum_shift (sum_shift),
    .tap_valid (tap_valid),
    .tap_cost  (tap_cost)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
