// ----------------------------------------------------------------------------
// four_state_tb.sv: no unknown control output after reset
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module four_state_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int WIDTH             = 64;
  localparam int TAPS              = 25;
  localparam int FRAME_HEIGHT      = 2;
  localparam int FRAME_DILATION    = 6'b11_01_00;
  localparam int FRAME_SHIFT       = 6;
  localparam int FRAME_BEATS       = 2 * WIDTH * FRAME_HEIGHT;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES  = 2;
  localparam int SLICE_COMMANDS    = 4;
  localparam int SLICE_REFERENCES  = 16;
  localparam int RESPONSE_DELAY    = 8;
  localparam int CREDIT_DELAY      = 3;
  localparam int STALL_AT_BEAT     = 32;
  localparam int STALL_CYCLES      = 40;
  localparam int IDLE_CYCLES       = 60;
  localparam int EDGE_LIMIT        = 4000;

  // Every pixel of a stream is the same. Icarus takes about three seconds
  // to settle a slice's reduction tree after each change of its inputs, so
  // varied pixels would stretch the run to hours.
  localparam logic [255:0] TARGET_PIXEL    = {8{32'h7F80_3C05}};
  localparam logic [255:0] REFERENCE_PIXEL = {8{32'h81F4_6A12}};

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_HEIGHT      = 12'h008;
  localparam logic [11:0] REG_DILATION    = 12'h00C;
  localparam logic [11:0] REG_SHIFT       = 12'h010;
  localparam logic [11:0] REG_STATUS      = 12'h014;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h018;
  localparam logic [11:0] REG_PIXEL_COUNT = 12'h01C;

  // --------------------------------------------------------------------------
  // Top level under test
  // --------------------------------------------------------------------------
  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         tgt_valid;
  wire          tgt_ready;
  logic [255:0] tgt_data;
  logic         ref_valid;
  wire          ref_ready;
  logic [255:0] ref_data;
  wire          cost_valid;
  logic         cost_ready;
  wire  [255:0] cost_data;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  shannon_corr dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .tgt_valid     (tgt_valid),
    .tgt_ready     (tgt_ready),
    .tgt_data      (tgt_data),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .ref_data      (ref_data),
    .cost_valid    (cost_valid),
    .cost_ready    (cost_ready),
    .cost_data     (cost_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // --------------------------------------------------------------------------
  // Slice under test
  // --------------------------------------------------------------------------
  logic         slice_rst_n;
  logic         cmd_valid;
  logic [5:0]   cmd_x;
  logic [3:0]   cmd_slot;
  logic [8:0]   cmd_rowmask;
  logic [6:0]   cmd_refaddr;
  logic [5:0]   cmd_dilation;
  logic [3:0]   cmd_shift;
  wire          cmd_credit;
  logic         refwr_valid;
  logic [6:0]   refwr_addr;
  logic [255:0] refwr_data;
  wire          rdreq_valid;
  wire  [3:0]   rdreq_slot;
  wire  [5:0]   rdreq_col;
  wire          rdreq_zero;
  logic         rdreq_credit;
  logic         rdrsp_valid;
  logic [255:0] rdrsp_data;
  wire          tap_valid;
  wire  [15:0]  tap_cost;
  logic [1:0]   slice_scan_in;
  wire  [1:0]   slice_scan_out;

  corr_slice slice (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_x        (cmd_x),
    .cmd_slot     (cmd_slot),
    .cmd_rowmask  (cmd_rowmask),
    .cmd_refaddr  (cmd_refaddr),
    .cmd_dilation (cmd_dilation),
    .cmd_shift    (cmd_shift),
    .cmd_credit   (cmd_credit),
    .refwr_valid  (refwr_valid),
    .refwr_addr   (refwr_addr),
    .refwr_data   (refwr_data),
    .rdreq_valid  (rdreq_valid),
    .rdreq_slot   (rdreq_slot),
    .rdreq_col    (rdreq_col),
    .rdreq_zero   (rdreq_zero),
    .rdreq_credit (rdreq_credit),
    .rdrsp_valid  (rdrsp_valid),
    .rdrsp_data   (rdrsp_data),
    .tap_valid    (tap_valid),
    .tap_cost     (tap_cost),
    .scan_in      (slice_scan_in),
    .scan_out     (slice_scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // axi_clk toggles at every clk rising edge, so it rises on the odd edges.
  int edge_number;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    edge_number = 0;
    forever begin
      #0.5;
      edge_number = edge_number + 1;
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end
  end

  function automatic bit axi_edge_at(input int number);
    return number % 2 == 1;
  endfunction

  function automatic int first_axi_edge_after(input int number);
    return axi_edge_at(number + 1) ? number + 1 : number + 2;
  endfunction

  // --------------------------------------------------------------------------
  // Faults
  // --------------------------------------------------------------------------
  // +fault=no_reset never asserts either reset, and +fault=x_ready drives
  // cost_ready unknown for one cycle while a cost beat waits. Both must fail.
  string fault;

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  task automatic fail(input string message);
    $display("four-state: FAIL %s at %0.3f ns (clk edge %0d)", message, $realtime, edge_number);
    $fatal(1, "four-state check failed");
  endtask

  task automatic expect_known(input string name, input logic [255:0] value, input int width);
    logic [255:0] mask;

    mask = (width == 256) ? {256{1'b1}} : ((256'd1 << width) - 256'd1);
    if ((^(value & mask)) === 1'bx)
      fail($sformatf("%s is %0d'h%0h", name, width, value & mask));
  endtask

  task automatic expect_low(input string name, input logic value, input string reason);
    if (value !== 1'b0)
      fail($sformatf("%s is %b, must be 0 %s", name, value, reason));
  endtask

  // --------------------------------------------------------------------------
  // Reset schedule
  // --------------------------------------------------------------------------
  // Both resets are applied from time zero at their minimum lengths, so the
  // design leaves an unknown state. rst_n is first sampled low at edge
  // CORE_LOW and high again at CORE_HIGH, axi_rst_n at the axi_clk edges
  // AXI_LOW and AXI_HIGH. The top's ports are judged once the core logic is
  // in reset and the AXI reset has been released, the slices in place once
  // the core logic runs, and the lone slice from the release of its reset.
  localparam int CORE_LOW     = 1;
  localparam int CORE_HIGH    = CORE_LOW + CORE_RESET_CYCLES;
  localparam int AXI_LOW      = 1;
  localparam int AXI_HIGH     = AXI_LOW + 2 * AXI_RESET_CYCLES;
  localparam int KNOWN_FROM   = (CORE_LOW + 4 > AXI_HIGH) ? CORE_LOW + 4 : AXI_HIGH;
  localparam int CORE_RUNNING = CORE_HIGH + 4;

  // --------------------------------------------------------------------------
  // Port checks at every clk edge
  // --------------------------------------------------------------------------
  int cost_beats;
  int stall_left;
  bit stall_done;
  bit fault_done;
  int slice_costs;
  int top_checked;
  int slice_checked;

  task automatic check_slice_outputs(input string name, input logic credit, input logic request_valid,
                                     input logic request_zero, input logic [3:0] request_slot,
                                     input logic [5:0] request_column, input logic cost_valid_out,
                                     input logic [15:0] cost_out);
    expect_known({name, ".cmd_credit"}, credit, 1);
    expect_known({name, ".rdreq_valid"}, request_valid, 1);
    expect_known({name, ".tap_valid"}, cost_valid_out, 1);
    if (request_valid) begin
      expect_known({name, ".rdreq_zero"}, request_zero, 1);
      expect_known({name, ".rdreq_slot"}, request_slot, 4);
      expect_known({name, ".rdreq_col"}, request_column, 6);
    end
    if (cost_valid_out)
      expect_known({name, ".tap_cost"}, cost_out, 16);
  endtask

  task automatic check_top_edge();
    // Held idle in reset
    if (edge_number >= CORE_LOW + 4 && edge_number <= CORE_HIGH + 3) begin
      expect_low("tgt_ready", tgt_ready, "while the core is in reset");
      expect_low("ref_ready", ref_ready, "while the core is in reset");
      expect_low("cost_valid", cost_valid, "while the core is in reset");
    end
    if (axi_edge_at(edge_number)) begin
      if (edge_number > first_axi_edge_after(CORE_LOW) && edge_number <= first_axi_edge_after(CORE_HIGH + 3)) begin
        expect_low("s_axi_awready", s_axi_awready, "while the core reset holds the slave");
        expect_low("s_axi_wready", s_axi_wready, "while the core reset holds the slave");
        expect_low("s_axi_arready", s_axi_arready, "while the core reset holds the slave");
      end
      if (edge_number >= AXI_LOW + 4 && edge_number <= AXI_HIGH) begin
        expect_low("s_axi_bvalid", s_axi_bvalid, "while axi_rst_n is asserted");
        expect_low("s_axi_rvalid", s_axi_rvalid, "while axi_rst_n is asserted");
      end
    end

    if (edge_number < KNOWN_FROM)
      return;

    // Streams
    expect_known("tgt_ready", tgt_ready, 1);
    expect_known("ref_ready", ref_ready, 1);
    expect_known("cost_valid", cost_valid, 1);
    if (cost_valid)
      expect_known("cost_data", cost_data, 256);

    // AXI4-Lite
    expect_known("s_axi_awready", s_axi_awready, 1);
    expect_known("s_axi_wready", s_axi_wready, 1);
    expect_known("s_axi_bvalid", s_axi_bvalid, 1);
    expect_known("s_axi_bresp", s_axi_bresp, 2);
    expect_known("s_axi_arready", s_axi_arready, 1);
    expect_known("s_axi_rvalid", s_axi_rvalid, 1);
    expect_known("s_axi_rresp", s_axi_rresp, 2);
    if (s_axi_rvalid)
      expect_known("s_axi_rdata", s_axi_rdata, 32);

    // Scan
    expect_known("scan_out", scan_out, 12);

    // Slices in place, once the core logic has left reset
    top_checked = top_checked + 1;
    if (edge_number < CORE_RUNNING)
      return;
    check_slice_outputs("u_slice0", dut.u_slice0.cmd_credit, dut.u_slice0.rdreq_valid, dut.u_slice0.rdreq_zero,
                        dut.u_slice0.rdreq_slot, dut.u_slice0.rdreq_col, dut.u_slice0.tap_valid,
                        dut.u_slice0.tap_cost);
    check_slice_outputs("u_slice1", dut.u_slice1.cmd_credit, dut.u_slice1.rdreq_valid, dut.u_slice1.rdreq_zero,
                        dut.u_slice1.rdreq_slot, dut.u_slice1.rdreq_col, dut.u_slice1.tap_valid,
                        dut.u_slice1.tap_cost);
    check_slice_outputs("u_slice2", dut.u_slice2.cmd_credit, dut.u_slice2.rdreq_valid, dut.u_slice2.rdreq_zero,
                        dut.u_slice2.rdreq_slot, dut.u_slice2.rdreq_col, dut.u_slice2.tap_valid,
                        dut.u_slice2.tap_cost);
    check_slice_outputs("u_slice3", dut.u_slice3.cmd_credit, dut.u_slice3.rdreq_valid, dut.u_slice3.rdreq_zero,
                        dut.u_slice3.rdreq_slot, dut.u_slice3.rdreq_col, dut.u_slice3.tap_valid,
                        dut.u_slice3.tap_cost);
  endtask

  task automatic check_slice_edge();
    if (edge_number < CORE_HIGH)
      return;
    check_slice_outputs("slice", cmd_credit, rdreq_valid, rdreq_zero, rdreq_slot, rdreq_col, tap_valid, tap_cost);
    expect_known("slice.scan_out", slice_scan_out, 2);
    slice_checked = slice_checked + 1;
  endtask

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------
  // Data buses are unknown whenever their valid is low.
  bit streams_on;
  bit tgt_fired;
  bit ref_fired;
  int tgt_sent;
  int ref_sent;

  task automatic observe_streams();
    tgt_fired = tgt_valid && tgt_ready;
    ref_fired = ref_valid && ref_ready;
    if (tgt_fired)
      tgt_sent = tgt_sent + 1;
    if (ref_fired)
      ref_sent = ref_sent + 1;
    if (cost_valid && cost_ready)
      cost_beats = cost_beats + 1;
  endtask

  task automatic drive_streams();
    if (tgt_fired)
      tgt_valid = 1'b0;
    if (streams_on && !tgt_valid && tgt_sent < WIDTH * FRAME_HEIGHT && next_random() % 4 != 0) begin
      tgt_valid = 1'b1;
      tgt_data = TARGET_PIXEL;
    end
    if (!tgt_valid)
      tgt_data = 'x;

    if (ref_fired)
      ref_valid = 1'b0;
    if (streams_on && !ref_valid && ref_sent < WIDTH * FRAME_HEIGHT && next_random() % 4 != 0) begin
      ref_valid = 1'b1;
      ref_data = REFERENCE_PIXEL;
    end
    if (!ref_valid)
      ref_data = 'x;

    // Cost back-pressure, with one long stall that fills the collector
    if (!stall_done && cost_beats >= STALL_AT_BEAT) begin
      stall_done = 1'b1;
      stall_left = STALL_CYCLES;
    end
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      cost_ready = 1'b0;
    end
    else
      cost_ready = next_random() % 5 != 0;
    if (fault == "x_ready" && !fault_done && stall_done && stall_left == 0 && cost_valid) begin
      fault_done = 1'b1;
      cost_ready = 1'bx;
    end
  endtask

  // --------------------------------------------------------------------------
  // Slice environment
  // --------------------------------------------------------------------------
  // Read responses return in order after a fixed delay, with unknown data
  // for out-of-frame taps, and each request credit comes back on its own.
  // Three commands lie inside the frame and the last one at column 0 has
  // only its own row, so that most of its taps are out of frame.
  logic [RESPONSE_DELAY:0] request_line;
  logic [RESPONSE_DELAY:0] zero_line;
  int                      command_credits;
  int                      commands_sent;
  int                      references_sent;
  int                      reference_wait;

  function automatic logic [5:0] command_column(input int index);
    return (index == SLICE_COMMANDS - 1) ? 6'd0 : 6'd20 + 4 * index;
  endfunction

  function automatic logic [8:0] command_rows(input int index);
    return (index == SLICE_COMMANDS - 1) ? 9'b0_0001_0000 : 9'b1_1111_1111;
  endfunction

  task automatic observe_slice();
    request_line = {request_line[RESPONSE_DELAY - 1:0], rdreq_valid === 1'b1};
    zero_line = {zero_line[RESPONSE_DELAY - 1:0], rdreq_zero === 1'b1};
    if (cmd_credit === 1'b1)
      command_credits = command_credits + 1;
    if (tap_valid === 1'b1)
      slice_costs = slice_costs + 1;
  endtask

  task automatic drive_slice();
    // Credits and responses
    rdreq_credit = request_line[CREDIT_DELAY];
    rdrsp_valid = request_line[RESPONSE_DELAY];
    rdrsp_data = (rdrsp_valid && !zero_line[RESPONSE_DELAY]) ? TARGET_PIXEL : 'x;

    // Reference row 0, one write every four cycles
    refwr_valid = 1'b0;
    refwr_addr = 'x;
    refwr_data = 'x;
    if (slice_rst_n && references_sent < SLICE_REFERENCES) begin
      reference_wait = reference_wait + 1;
      if (reference_wait == 4) begin
        reference_wait = 0;
        refwr_valid = 1'b1;
        refwr_addr = references_sent;
        refwr_data = REFERENCE_PIXEL;
        references_sent = references_sent + 1;
      end
    end

    // Commands once the row is written, one per credit
    cmd_valid = 1'b0;
    cmd_x = 'x;
    cmd_slot = 'x;
    cmd_rowmask = 'x;
    cmd_refaddr = 'x;
    cmd_dilation = 'x;
    cmd_shift = 'x;
    if (references_sent == SLICE_REFERENCES && commands_sent < SLICE_COMMANDS && command_credits > 0) begin
      cmd_valid = 1'b1;
      cmd_x = command_column(commands_sent);
      cmd_slot = 4'd4;
      cmd_rowmask = command_rows(commands_sent);
      cmd_refaddr = command_column(commands_sent) / 4;
      cmd_dilation = FRAME_DILATION;
      cmd_shift = FRAME_SHIFT;
      commands_sent = commands_sent + 1;
      command_credits = command_credits - 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Edge loop
  // --------------------------------------------------------------------------
  // Outputs are sampled at the rising edge and inputs driven a quarter
  // period later.
  always @(posedge clk) begin
    if (edge_number > EDGE_LIMIT)
      fail($sformatf("watchdog: %0d of %0d cost beats and %0d of %0d slice costs", cost_beats, FRAME_BEATS,
                     slice_costs, SLICE_COMMANDS * TAPS));
    check_top_edge();
    check_slice_edge();
    observe_streams();
    observe_slice();
    #0.25;
    drive_streams();
    drive_slice();
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  bit          aw_fired;
  bit          w_fired;
  bit          b_fired;
  bit          ar_fired;
  bit          r_fired;
  logic [31:0] read_data;

  task automatic axi_edge();
    do
      @(posedge clk);
    while (!axi_edge_at(edge_number));
    aw_fired = s_axi_awvalid && s_axi_awready;
    w_fired = s_axi_wvalid && s_axi_wready;
    b_fired = s_axi_bvalid && s_axi_bready;
    ar_fired = s_axi_arvalid && s_axi_arready;
    r_fired = s_axi_rvalid && s_axi_rready;
    read_data = s_axi_rdata;
    #0.25;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit response;

    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    response = 1'b0;
    while (!response) begin
      axi_edge();
      if (aw_fired) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      if (w_fired) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
      response = b_fired;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit response;

    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    response = 1'b0;
    while (!response) begin
      axi_edge();
      if (ar_fired) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 'x;
      end
      response = r_fired;
    end
    data = read_data;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    if (fault != "none" && fault != "no_reset" && fault != "x_ready") begin
      $display("four-state: FAIL unknown fault %s", fault);
      $fatal(1, "bad plusarg");
    end

    // Inputs known, data unknown
    rst_n = fault == "no_reset";
    axi_rst_n = fault == "no_reset";
    slice_rst_n = fault == "no_reset";
    tgt_valid = 1'b0;
    tgt_data = 'x;
    ref_valid = 1'b0;
    ref_data = 'x;
    cost_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_rready = 1'b1;
    scan_in = 12'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    cmd_valid = 1'b0;
    refwr_valid = 1'b0;
    rdreq_credit = 1'b0;
    rdrsp_valid = 1'b0;
    slice_scan_in = 2'd0;
    random_state = 32'h2545_F491;
    streams_on = 1'b0;
    tgt_sent = 0;
    ref_sent = 0;
    cost_beats = 0;
    stall_left = 0;
    stall_done = 1'b0;
    fault_done = 1'b0;
    request_line = '0;
    zero_line = '0;
    command_credits = 2;
    commands_sent = 0;
    references_sent = 0;
    reference_wait = 0;
    slice_costs = 0;
    top_checked = 0;
    slice_checked = 0;

    // Release both resets before the edge at which each is first sampled
    // high; the streams and a read of ID are offered from that cycle on.
    wait (edge_number == CORE_HIGH - 1);
    #0.25;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    slice_rst_n = 1'b1;
    streams_on = 1'b1;
    axi_read(REG_ID, value);
    $display("four-state: ID 0x%08x read at clk edge %0d", value, edge_number);

    // One frame of two rows
    axi_write(REG_HEIGHT, FRAME_HEIGHT);
    axi_write(REG_DILATION, FRAME_DILATION);
    axi_write(REG_SHIFT, FRAME_SHIFT);
    axi_write(REG_CONTROL, 32'h1);
    wait (cost_beats == FRAME_BEATS && slice_costs == SLICE_COMMANDS * TAPS);
    $display("four-state: %0d cost beats by clk edge %0d, slice %0d costs", cost_beats, edge_number, slice_costs);

    // Registers after the frame
    axi_read(REG_STATUS, value);
    $display("four-state: STATUS 0x%08x", value);
    axi_read(REG_FRAME_COUNT, value);
    $display("four-state: FRAME_COUNT %0d", value);
    axi_read(REG_PIXEL_COUNT, value);
    $display("four-state: PIXEL_COUNT %0d", value);

    repeat (IDLE_CYCLES)
      @(posedge clk);
    #0.25;
    $display("four-state: top checked at %0d clk edges, slice at %0d, from edge %0d", top_checked, slice_checked,
             KNOWN_FROM);
    $display("four-state: PASS");
    $finish;
  end

endmodule
