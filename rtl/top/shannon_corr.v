// ----------------------------------------------------------------------------
// shannon_corr.v: correlation unit top level around four slices
// ----------------------------------------------------------------------------

module shannon_corr (
  input  wire         clk,
  input  wire         axi_clk,
  input  wire         rst_n,
  input  wire         axi_rst_n,

  input  wire         tgt_valid,
  output wire         tgt_ready,
  input  wire [255:0] tgt_data,
  input  wire         ref_valid,
  output wire         ref_ready,
  input  wire [255:0] ref_data,
  output wire         cost_valid,
  input  wire         cost_ready,
  output wire [255:0] cost_data,

  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,

  input  wire [11:0]  scan_in,
  output wire [11:0]  scan_out,
  input  wire         scan_en,
  input  wire         test_mode
);

  // Chains 0 to 7 hold the top's own flops and are stitched by the flow.
  // Chains 8 to 11 each run through the two chains of one slice.
  assign scan_out[7:0] = 8'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  wire core_rst_n;
  wire north_rst_n;
  wire port_rst_n;
  wire port_ready_n;
  wire core_hold_n;
  wire axi_reset_n;

  corr_reset u_reset (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .core_rst_n   (core_rst_n),
    .north_rst_n  (north_rst_n),
    .port_rst_n   (port_rst_n),
    .port_ready_n (port_ready_n),
    .core_hold_n  (core_hold_n),
    .axi_reset_n  (axi_reset_n)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  wire [11:0] config_height;
  wire [5:0]  config_dilation;
  wire [3:0]  config_shift;
  wire        commit_toggle;
  wire        clear_counters_toggle;
  wire        clear_errors_toggle;
  wire        pending_valid;
  wire [11:0] pending_height;
  wire [5:0]  pending_dilation;
  wire [3:0]  pending_shift;
  wire        status_busy;
  wire        status_overrun;
  wire [31:0] frame_count;
  wire [31:0] pixel_count;
  wire [31:0] stall_count;

  corr_axi_slave u_axi_slave (
    .axi_clk               (axi_clk),
    .axi_reset_n           (axi_reset_n),
    .core_hold_n           (core_hold_n),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .config_height         (config_height),
    .config_dilation       (config_dilation),
    .config_shift          (config_shift),
    .commit_toggle         (commit_toggle),
    .clear_counters_toggle (clear_counters_toggle),
    .clear_errors_toggle   (clear_errors_toggle),
    .status_pending        (pending_valid),
    .status_busy           (status_busy),
    .status_overrun        (status_overrun),
    .frame_count           (frame_count),
    .pixel_count           (pixel_count),
    .stall_count           (stall_count)
  );

  wire frame_take;
  wire frame_done;
  wire pixel_done;
  wire stall;

  corr_core_ctrl u_core_ctrl (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .axi_reset_n           (axi_reset_n),
    .commit_toggle         (commit_toggle),
    .clear_counters_toggle (clear_counters_toggle),
    .clear_errors_toggle   (clear_errors_toggle),
    .config_height         (config_height),
    .config_dilation       (config_dilation),
    .config_shift          (config_shift),
    .frame_take            (frame_take),
    .frame_done            (frame_done),
    .pixel_done            (pixel_done),
    .stall                 (stall),
    .pending_valid         (pending_valid),
    .pending_height        (pending_height),
    .pending_dilation      (pending_dilation),
    .pending_shift         (pending_shift),
    .status_busy           (status_busy),
    .status_overrun        (status_overrun),
    .frame_count           (frame_count),
    .pixel_count           (pixel_count),
    .stall_count           (stall_count)
  );

  // --------------------------------------------------------------------------
  // Target stream, write launch and write queue
  // --------------------------------------------------------------------------
  wire         target_valid;
  wire         target_ready;
  wire [255:0] target_data;
  wire [15:0]  freed_rows;
  wire [15:0]  stored_rows;
  wire         link_valid;
  wire [255:0] link_data;
  wire         link_credit;
  wire [15:0]  link_stored_rows;
  wire [7:0]   request_set;
  wire         offer_valid;
  wire [2:0]   offer_bank;
  wire [6:0]   offer_word;
  wire [255:0] write_data;

  corr_skid #(
    .WIDTH (256)
  ) u_target_skid (
    .clk          (clk),
    .rst_n        (port_rst_n),
    .ready_enable (port_ready_n),
    .scan_en      (scan_en),
    .in_valid     (tgt_valid),
    .in_ready     (tgt_ready),
    .in_data      (tgt_data),
    .out_valid    (target_valid),
    .out_ready    (target_ready),
    .out_data     (target_data)
  );

  corr_write_launch u_write_launch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (target_valid),
    .in_ready         (target_ready),
    .in_data          (target_data),
    .freed_rows       (freed_rows),
    .stored_rows      (stored_rows),
    .link_valid       (link_valid),
    .link_data        (link_data),
    .link_credit      (link_credit),
    .link_stored_rows (link_stored_rows)
  );

  // North of the slice row, on the north copy of the core reset
  corr_write_queue u_write_queue (
    .clk              (clk),
    .rst_n            (north_rst_n),
    .scan_en          (scan_en),
    .link_valid       (link_valid),
    .link_data        (link_data),
    .link_credit      (link_credit),
    .link_stored_rows (link_stored_rows),
    .request_set      (request_set),
    .offer_valid      (offer_valid),
    .offer_bank       (offer_bank),
    .offer_word       (offer_word),
    .write_data       (write_data)
  );

  // --------------------------------------------------------------------------
  // Reference stream and distribution
  // --------------------------------------------------------------------------
  wire          reference_valid;
  wire          reference_ready;
  wire [255:0]  reference_data;
  wire [15:0]   completed_rows;
  wire [15:0]   complete_rows;
  wire [3:0]    refwr_valid;
  wire [27:0]   refwr_addr;
  wire [1023:0] refwr_data;

  corr_skid #(
    .WIDTH (256)
  ) u_reference_skid (
    .clk          (clk),
    .rst_n        (port_rst_n),
    .ready_enable (port_ready_n),
    .scan_en      (scan_en),
    .in_valid     (ref_valid),
    .in_ready     (ref_ready),
    .in_data      (ref_data),
    .out_valid    (reference_valid),
    .out_ready    (reference_ready),
    .out_data     (reference_data)
  );

  corr_ref_dist u_ref_dist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (reference_valid),
    .in_ready       (reference_ready),
    .in_data        (reference_data),
    .completed_rows (completed_rows),
    .complete_rows  (complete_rows),
    .refwr_valid    (refwr_valid),
    .refwr_addr     (refwr_addr),
    .refwr_data     (refwr_data)
  );

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------
  wire        group_done;
  wire        row_done;
  wire        row_frees;
  wire        issue;
  wire        issue_last_of_row;
  wire        issue_last_of_frame;
  wire        issue_frees;
  wire [3:0]  cmd_credit;
  wire [3:0]  cmd_valid;
  wire [23:0] cmd_x;
  wire [15:0] cmd_slot;
  wire [35:0] cmd_rowmask;
  wire [27:0] cmd_refaddr;
  wire [23:0] cmd_dilation;
  wire [15:0] cmd_shift;

  corr_scheduler u_scheduler (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .pending_valid       (pending_valid),
    .pending_height      (pending_height),
    .pending_dilation    (pending_dilation),
    .pending_shift       (pending_shift),
    .frame_take          (frame_take),
    .stored_rows         (stored_rows),
    .complete_rows       (complete_rows),
    .freed_rows          (freed_rows),
    .completed_rows      (completed_rows),
    .group_done          (group_done),
    .row_done            (row_done),
    .row_last_of_frame   (frame_done),
    .row_frees           (row_frees),
    .issue               (issue),
    .issue_last_of_row   (issue_last_of_row),
    .issue_last_of_frame (issue_last_of_frame),
    .issue_frees         (issue_frees),
    .cmd_credit          (cmd_credit),
    .cmd_valid           (cmd_valid),
    .cmd_x               (cmd_x),
    .cmd_slot            (cmd_slot),
    .cmd_rowmask         (cmd_rowmask),
    .cmd_refaddr         (cmd_refaddr),
    .cmd_dilation        (cmd_dilation),
    .cmd_shift           (cmd_shift)
  );

  // --------------------------------------------------------------------------
  // Read path: arbiter, line store and return crossbar
  // --------------------------------------------------------------------------
  wire [3:0]    rdreq_valid;
  wire [15:0]   rdreq_slot;
  wire [23:0]   rdreq_col;
  wire [3:0]    rdreq_zero;
  wire [3:0]    rdreq_credit;
  wire [7:0]    bank_enable;
  wire [7:0]    bank_write;
  wire [55:0]   bank_word;
  wire [3:0]    grant_valid;
  wire [11:0]   grant_bank;
  wire [2047:0] bank_data;
  wire [3:0]    select_valid;
  wire [15:0]   select_half;
  wire [3:0]    select_east;
  wire [1023:0] west_data;
  wire [1023:0] east_data;
  wire [3:0]    rdrsp_valid;
  wire [1023:0] rdrsp_data;

  corr_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (north_rst_n),
    .rdreq_valid  (rdreq_valid),
    .rdreq_slot   (rdreq_slot),
    .rdreq_col    (rdreq_col),
    .rdreq_zero   (rdreq_zero),
    .rdreq_credit (rdreq_credit),
    .request_set  (request_set),
    .offer_valid  (offer_valid),
    .offer_bank   (offer_bank),
    .offer_word   (offer_word),
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .bank_word    (bank_word),
    .grant_valid  (grant_valid),
    .grant_bank   (grant_bank)
  );

  corr_line_store u_line_store (
    .clk          (clk),
    .rst_n        (north_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .bank_word    (bank_word),
    .write_data   (write_data),
    .grant_valid  (grant_valid),
    .grant_bank   (grant_bank),
    .bank_data    (bank_data),
    .select_valid (select_valid),
    .select_half  (select_half),
    .select_east  (select_east)
  );

  // West half holds banks 0, 1, 4 and 5, east half banks 2, 3, 6 and 7,
  // each in the order of bank bits 2 and 0
  corr_xbar_l1 u_xbar_west (
    .clk       (clk),
    .bank_data ({bank_data[256*5+255:256*5], bank_data[256*4+255:256*4],
                 bank_data[256*1+255:256*1], bank_data[256*0+255:256*0]}),
    .select    (select_half),
    .half_data (west_data)
  );

  corr_xbar_l1 u_xbar_east (
    .clk       (clk),
    .bank_data ({bank_data[256*7+255:256*7], bank_data[256*6+255:256*6],
                 bank_data[256*3+255:256*3], bank_data[256*2+255:256*2]}),
    .select    (select_half),
    .half_data (east_data)
  );

  corr_xbar_l2 u_xbar_l2 (
    .clk          (clk),
    .rst_n        (north_rst_n),
    .select_valid (select_valid),
    .select_east  (select_east),
    .west_data    (west_data),
    .east_data    (east_data),
    .rdrsp_valid  (rdrsp_valid),
    .rdrsp_data   (rdrsp_data)
  );

  // --------------------------------------------------------------------------
  // Collector
  // --------------------------------------------------------------------------
  wire [3:0]  tap_valid;
  wire [63:0] tap_cost;

  corr_collector u_collector (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .port_rst_n          (port_rst_n),
    .scan_en             (scan_en),
    .tap_valid           (tap_valid),
    .tap_cost            (tap_cost),
    .issue               (issue),
    .issue_last_of_row   (issue_last_of_row),
    .issue_last_of_frame (issue_last_of_frame),
    .issue_frees         (issue_frees),
    .cost_valid          (cost_valid),
    .cost_ready          (cost_ready),
    .cost_data           (cost_data),
    .group_done          (group_done),
    .row_done            (row_done),
    .frame_done          (frame_done),
    .row_frees           (row_frees),
    .pixel_done          (pixel_done),
    .stall               (stall)
  );

  // --------------------------------------------------------------------------
  // Slice chain ends
  // --------------------------------------------------------------------------
  // Chains 8 to 11 start and end on a register beside the west scan ports,
  // so that the run to the slice row is a full cycle and not a port budget.
  // Each register is a scan flop whose SI the flow ties to its D.
  reg  [3:0] scan_in_q;
  reg  [3:0] scan_out_q;
  wire [3:0] slice_scan_out;

  always @(posedge clk) begin
    scan_in_q  <= scan_in[11:8];
    scan_out_q <= slice_scan_out;
  end

  assign scan_out[11:8] = scan_out_q;

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  // Each slice's two chains are joined into one top chain
  wire slice0_scan_middle;
  wire slice1_scan_middle;
  wire slice2_scan_middle;
  wire slice3_scan_middle;

  corr_slice u_slice0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cmd_valid    (cmd_valid[0]),
    .cmd_x        (cmd_x[5:0]),
    .cmd_slot     (cmd_slot[3:0]),
    .cmd_rowmask  (cmd_rowmask[8:0]),
    .cmd_refaddr  (cmd_refaddr[6:0]),
    .cmd_dilation (cmd_dilation[5:0]),
    .cmd_shift    (cmd_shift[3:0]),
    .cmd_credit   (cmd_credit[0]),
    .refwr_valid  (refwr_valid[0]),
    .refwr_addr   (refwr_addr[6:0]),
    .refwr_data   (refwr_data[255:0]),
    .rdreq_valid  (rdreq_valid[0]),
    .rdreq_slot   (rdreq_slot[3:0]),
    .rdreq_col    (rdreq_col[5:0]),
    .rdreq_zero   (rdreq_zero[0]),
    .rdreq_credit (rdreq_credit[0]),
    .rdrsp_valid  (rdrsp_valid[0]),
    .rdrsp_data   (rdrsp_data[255:0]),
    .tap_valid    (tap_valid[0]),
    .tap_cost     (tap_cost[15:0]),
    .scan_in      ({slice0_scan_middle, scan_in_q[0]}),
    .scan_out     ({slice_scan_out[0], slice0_scan_middle}),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  corr_slice u_slice1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cmd_valid    (cmd_valid[1]),
    .cmd_x        (cmd_x[11:6]),
    .cmd_slot     (cmd_slot[7:4]),
    .cmd_rowmask  (cmd_rowmask[17:9]),
    .cmd_refaddr  (cmd_refaddr[13:7]),
    .cmd_dilation (cmd_dilation[11:6]),
    .cmd_shift    (cmd_shift[7:4]),
    .cmd_credit   (cmd_credit[1]),
    .refwr_valid  (refwr_valid[1]),
    .refwr_addr   (refwr_addr[13:7]),
    .refwr_data   (refwr_data[511:256]),
    .rdreq_valid  (rdreq_valid[1]),
    .rdreq_slot   (rdreq_slot[7:4]),
    .rdreq_col    (rdreq_col[11:6]),
    .rdreq_zero   (rdreq_zero[1]),
    .rdreq_credit (rdreq_credit[1]),
    .rdrsp_valid  (rdrsp_valid[1]),
    .rdrsp_data   (rdrsp_data[511:256]),
    .tap_valid    (tap_valid[1]),
    .tap_cost     (tap_cost[31:16]),
    .scan_in      ({slice1_scan_middle, scan_in_q[1]}),
    .scan_out     ({slice_scan_out[1], slice1_scan_middle}),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  corr_slice u_slice2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cmd_valid    (cmd_valid[2]),
    .cmd_x        (cmd_x[17:12]),
    .cmd_slot     (cmd_slot[11:8]),
    .cmd_rowmask  (cmd_rowmask[26:18]),
    .cmd_refaddr  (cmd_refaddr[20:14]),
    .cmd_dilation (cmd_dilation[17:12]),
    .cmd_shift    (cmd_shift[11:8]),
    .cmd_credit   (cmd_credit[2]),
    .refwr_valid  (refwr_valid[2]),
    .refwr_addr   (refwr_addr[20:14]),
    .refwr_data   (refwr_data[767:512]),
    .rdreq_valid  (rdreq_valid[2]),
    .rdreq_slot   (rdreq_slot[11:8]),
    .rdreq_col    (rdreq_col[17:12]),
    .rdreq_zero   (rdreq_zero[2]),
    .rdreq_credit (rdreq_credit[2]),
    .rdrsp_valid  (rdrsp_valid[2]),
    .rdrsp_data   (rdrsp_data[767:512]),
    .tap_valid    (tap_valid[2]),
    .tap_cost     (tap_cost[47:32]),
    .scan_in      ({slice2_scan_middle, scan_in_q[2]}),
    .scan_out     ({slice_scan_out[2], slice2_scan_middle}),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  corr_slice u_slice3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cmd_valid    (cmd_valid[3]),
    .cmd_x        (cmd_x[23:18]),
    .cmd_slot     (cmd_slot[15:12]),
    .cmd_rowmask  (cmd_rowmask[35:27]),
    .cmd_refaddr  (cmd_refaddr[27:21]),
    .cmd_dilation (cmd_dilation[23:18]),
    .cmd_shift    (cmd_shift[15:12]),
    .cmd_credit   (cmd_credit[3]),
    .refwr_valid  (refwr_valid[3]),
    .refwr_addr   (refwr_addr[27:21]),
    .refwr_data   (refwr_data[1023:768]),
    .rdreq_valid  (rdreq_valid[3]),
    .rdreq_slot   (rdreq_slot[15:12]),
    .rdreq_col    (rdreq_col[23:18]),
    .rdreq_zero   (rdreq_zero[3]),
    .rdreq_credit (rdreq_credit[3]),
    .rdrsp_valid  (rdrsp_valid[3]),
    .rdrsp_data   (rdrsp_data[1023:768]),
    .tap_valid    (tap_valid[3]),
    .tap_cost     (tap_cost[63:48]),
    .scan_in      ({slice3_scan_middle, scan_in_q[3]}),
    .scan_out     ({slice_scan_out[3], slice3_scan_middle}),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

endmodule
