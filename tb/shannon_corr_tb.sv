// ----------------------------------------------------------------------------
// shannon_corr_tb.sv: self-checking testbench of shannon_corr
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module shannon_corr_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int WIDTH          = 64;
  localparam int TAPS           = 25;
  localparam int MAX_FRAMES     = 64;
  localparam int MAX_WINDOWS    = 16;
  localparam int AXI_TIMEOUT    = 400;
  localparam int PROGRESS_LIMIT = 6000;
  localparam int DETAIL_LIMIT   = 8;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_HEIGHT      = 12'h008;
  localparam logic [11:0] REG_DILATION    = 12'h00C;
  localparam logic [11:0] REG_SHIFT       = 12'h010;
  localparam logic [11:0] REG_STATUS      = 12'h014;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h018;
  localparam logic [11:0] REG_PIXEL_COUNT = 12'h01C;
  localparam logic [11:0] REG_STALL_COUNT = 12'h020;

  localparam logic [31:0] ID_VALUE       = 32'h5343_0001;
  localparam logic [31:0] STATUS_PENDING = 32'h1;
  localparam logic [31:0] STATUS_BUSY    = 32'h2;
  localparam logic [31:0] STATUS_OVERRUN = 32'h4;

  localparam int PORT_TGT_READY    = 1;
  localparam int PORT_REF_READY    = 2;
  localparam int PORT_COST_VALID   = 4;
  localparam int PORT_AXI_READY    = 8;
  localparam int PORT_AXI_RESPONSE = 16;
  localparam int STREAM_PORTS      = 7;

  // --------------------------------------------------------------------------
  // Design under test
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
  // Clocks
  // --------------------------------------------------------------------------
  // axi_clk toggles on every clk rising edge, so it rises on the odd edges.
  real period_ns;
  real half_period;
  real quarter_period;
  int  clk_edges;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    clk_edges = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    half_period = period_ns / 2.0;
    quarter_period = period_ns / 4.0;

    forever begin
      #(half_period);
      clk_edges = clk_edges + 1;
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(half_period);
      clk = 1'b0;
    end
  end

  function automatic bit axi_edge_at(input int edge_number);
    return edge_number % 2 == 1;
  endfunction

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  string test_name;
  int    seed;
  int    errors;
  string first_error;
  int    detail_printed;
  int    watchdog_edges;
  int    last_progress_edge;
  int    x1_reached;

  task automatic report_error(input string message);
    errors = errors + 1;
    if (errors == 1)
      first_error = message;
    if (errors <= 4 * DETAIL_LIMIT)
      $display("ERROR at %0t: %s", $realtime, message);
  endtask

  // The first error is the reason given, since later ones often follow from it
  task automatic fail_now(input string message);
    $display("ERROR at %0t: %s", $realtime, message);
    if (errors == 0)
      first_error = message;
    $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  int unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_below(input int limit);
    return int'(rand32() % limit);
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + rand_below(high - low + 1);
  endfunction

  // Extreme pixels reach both ends of the dot product range
  function automatic logic [255:0] random_pixel();
    logic [255:0] pixel;
    int kind;

    kind = rand_below(16);
    case (kind)
      0: pixel = {32{8'h80}};
      1: pixel = {32{8'h7F}};
      2: pixel = {16{16'h7F80}};
      default:
        pixel = {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
    endcase
    return pixel;
  endfunction

  // --------------------------------------------------------------------------
  // Frames sent and expected
  // --------------------------------------------------------------------------
  // Row sequences count from the last core reset, as the design numbers them.
  logic [255:0] tgt_pix[$];
  logic [255:0] ref_pix[$];
  int           ref_row_done_edge[$];
  int           pixel_done_edge[$];

  int exp_first_row[MAX_FRAMES];
  int exp_height[MAX_FRAMES];
  int exp_dilation[MAX_FRAMES];
  int exp_shift[MAX_FRAMES];
  int exp_mismatches[MAX_FRAMES];
  int exp_tail_mismatches[MAX_FRAMES];
  int exp_done_edge[MAX_FRAMES];
  int exp_frames;
  int next_first_row;
  int pixels_expected;
  int pixels_taken;

  int chk_frame;
  int chk_pixel;
  int chk_beat;
  int chk_costs[TAPS];

  int total_frames;
  int total_pixels;
  int total_beats;
  int frames_done;
  int pixels_done;
  int stall_cycles;

  int reg_height;
  int reg_dilation;
  int reg_shift;

  function automatic int committed_height(input int height_register);
    int height;

    height = height_register & 'hFFF;
    return (height == 0) ? 1 : height;
  endfunction

  function automatic int pixels_outstanding();
    return pixels_expected - pixels_taken;
  endfunction

  task automatic push_frame(input int height_register, input int dilation, input int shift);
    int height;

    if (exp_frames >= MAX_FRAMES)
      fail_now("bench frame table full");
    height = committed_height(height_register);
    exp_first_row[exp_frames] = next_first_row;
    exp_height[exp_frames] = height;
    exp_dilation[exp_frames] = dilation & 'h3F;
    exp_shift[exp_frames] = shift & 'hF;
    exp_mismatches[exp_frames] = 0;
    exp_tail_mismatches[exp_frames] = 0;
    exp_done_edge[exp_frames] = -1;
    exp_frames = exp_frames + 1;
    next_first_row = next_first_row + height;
    pixels_expected = pixels_expected + height * WIDTH;
    last_progress_edge = clk_edges;
  endtask

  task automatic add_rows(input int rows);
    int goal;

    goal = tgt_pix.size() + rows * WIDTH;
    while (tgt_pix.size() < goal) begin
      tgt_pix.push_back(random_pixel());
      ref_pix.push_back(random_pixel());
    end
  endtask

  // --------------------------------------------------------------------------
  // Golden costs
  // --------------------------------------------------------------------------
  function automatic int dot_product(input logic [255:0] reference, input logic [255:0] target);
    int sum;
    int reference_lane;
    int target_lane;

    sum = 0;
    for (int channel = 0; channel < 32; channel++) begin
      reference_lane = int'($signed(reference[8 * channel +: 8]));
      target_lane = int'($signed(target[8 * channel +: 8]));
      sum = sum + reference_lane * target_lane;
    end
    return sum;
  endfunction

  function automatic int scale_cost(input int dot, input int shift);
    int rounding;
    int value;

    rounding = (shift > 0) ? (1 << (shift - 1)) : 0;
    value = (dot + rounding) >>> shift;
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return value;
  endfunction

  function automatic int tap_dy(input int dilation, input int tap);
    int ring;
    int position;
    int distance;

    if (tap == 0)
      return 0;
    ring = (tap - 1) / 8;
    position = (tap - 1) % 8;
    distance = ((dilation >> (2 * ring)) & 3) + 1;
    if (position < 3)
      return -distance;
    if (position < 5)
      return 0;
    return distance;
  endfunction

  function automatic int tap_dx(input int dilation, input int tap);
    int ring;
    int position;
    int distance;

    if (tap == 0)
      return 0;
    ring = (tap - 1) / 8;
    position = (tap - 1) % 8;
    distance = ((dilation >> (2 * ring)) & 3) + 1;
    case (position)
      0, 3, 5: return -distance;
      1, 6:    return 0;
      default: return distance;
    endcase
  endfunction

  function automatic bit tap_in_frame(input int frame, input int pixel, input int tap);
    int y;
    int x;
    int row;
    int column;

    y = pixel / WIDTH;
    x = pixel % WIDTH;
    row = y + tap_dy(exp_dilation[frame], tap);
    column = x + tap_dx(exp_dilation[frame], tap);
    return row >= 0 && row < exp_height[frame] && column >= 0 && column < WIDTH;
  endfunction

  function automatic int golden_cost(input int frame, input int pixel, input int tap);
    int y;
    int x;
    int row;
    int column;
    int base;
    int dot;

    y = pixel / WIDTH;
    x = pixel % WIDTH;
    row = y + tap_dy(exp_dilation[frame], tap);
    column = x + tap_dx(exp_dilation[frame], tap);
    base = exp_first_row[frame];
    dot = 0;
    if (tap_in_frame(frame, pixel, tap))
      dot = dot_product(ref_pix[(base + y) * WIDTH + x], tgt_pix[(base + row) * WIDTH + column]);
    return scale_cost(dot, exp_shift[frame]);
  endfunction

  // Costs of one pixel into pixel_costs; kept to few call sites, as Verilator unrolls it
  int pixel_costs[TAPS];

  task automatic compute_costs(input int frame, input int pixel);
    for (int tap = 0; tap < TAPS; tap++)
      pixel_costs[tap] = golden_cost(frame, pixel, tap);
  endtask

  function automatic logic [255:0] pack_beat(input int beat);
    logic [255:0] value;
    int           tap;

    value = '0;
    for (int field = 0; field < 16; field++) begin
      tap = 16 * beat + field;
      if (tap < TAPS)
        value[16 * field +: 16] = 16'(pixel_costs[tap]);
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Cost checker
  // --------------------------------------------------------------------------
  function automatic int field_value(input logic [255:0] beat, input int field);
    return int'($signed(beat[16 * field +: 16]));
  endfunction

  task automatic report_mismatch(input logic [255:0] got, input int edge_number);
    int y;
    int x;
    int tap;
    int height;

    y = chk_pixel / WIDTH;
    x = chk_pixel % WIDTH;
    height = exp_height[chk_frame];
    exp_mismatches[chk_frame] = exp_mismatches[chk_frame] + 1;
    if (chk_pixel >= height * WIDTH - 4)
      exp_tail_mismatches[chk_frame] = exp_tail_mismatches[chk_frame] + 1;

    for (int field = 0; field < 16; field++) begin
      tap = 16 * chk_beat + field;
      if (tap < TAPS && field_value(got, field) != chk_costs[tap]) begin
        report_error($sformatf("cost mismatch: frame %0d pixel (x %0d, y %0d) tap %0d expected %0d got %0d at edge %0d",
                               total_frames + chk_frame, x, y, tap, chk_costs[tap], field_value(got, field), edge_number));
        return;
      end
    end
    report_error($sformatf("cost mismatch: frame %0d pixel (x %0d, y %0d) beat 1 bits 255:144 are %h, expected zero at edge %0d",
                           total_frames + chk_frame, x, y, got[255:144], edge_number));
  endtask

  task automatic take_cost_beat(input logic [255:0] got, input int edge_number);
    logic [255:0] expected;
    int           row_sequence;

    if (pixels_outstanding() <= 0)
      fail_now($sformatf("extra cost beat at edge %0d with no pixel expected", edge_number));

    if (chk_beat == 0) begin
      compute_costs(chk_frame, chk_pixel);
      chk_costs = pixel_costs;

      // Row start after its reference row
      if (chk_pixel % WIDTH == 0) begin
        row_sequence = exp_first_row[chk_frame] + chk_pixel / WIDTH;
        if (row_sequence >= ref_row_done_edge.size() || ref_row_done_edge[row_sequence] >= edge_number)
          report_error($sformatf("row sequence %0d output at edge %0d before its reference row was complete",
                                 row_sequence, edge_number));
      end
    end

    pixel_costs = chk_costs;
    expected = pack_beat(chk_beat);
    if (got != expected)
      report_mismatch(got, edge_number);

    total_beats = total_beats + 1;
    last_progress_edge = edge_number;
    if (chk_beat == 0) begin
      chk_beat = 1;
      return;
    end

    chk_beat = 0;
    chk_pixel = chk_pixel + 1;
    pixels_taken = pixels_taken + 1;
    pixels_done = pixels_done + 1;
    pixel_done_edge.push_back(edge_number);
    if (chk_pixel == exp_height[chk_frame] * WIDTH) begin
      exp_done_edge[chk_frame] = edge_number;
      chk_frame = chk_frame + 1;
      chk_pixel = 0;
      frames_done = frames_done + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset windows
  // --------------------------------------------------------------------------
  // A window names the edges at which the listed ports must be low.
  int window_from[MAX_WINDOWS];
  int window_to[MAX_WINDOWS];
  int window_ports[MAX_WINDOWS];
  int window_count;

  task automatic add_window(input int from_edge, input int to_edge, input int ports);
    if (window_count >= MAX_WINDOWS)
      window_count = 0;
    window_from[window_count] = from_edge;
    window_to[window_count] = to_edge;
    window_ports[window_count] = ports;
    window_count = window_count + 1;
  endtask

  task automatic check_windows(input int edge_number);
    for (int index = 0; index < window_count; index++)
      if (edge_number >= window_from[index] && edge_number <= window_to[index]) begin
        if ((window_ports[index] & PORT_TGT_READY) != 0 && tgt_ready)
          report_error($sformatf("tgt_ready high at edge %0d while the core is in reset", edge_number));
        if ((window_ports[index] & PORT_REF_READY) != 0 && ref_ready)
          report_error($sformatf("ref_ready high at edge %0d while the core is in reset", edge_number));
        if ((window_ports[index] & PORT_COST_VALID) != 0 && cost_valid)
          report_error($sformatf("cost_valid high at edge %0d while the core is in reset", edge_number));
        if ((window_ports[index] & PORT_AXI_READY) != 0 && axi_edge_at(edge_number)
            && (s_axi_awready || s_axi_wready || s_axi_arready))
          report_error($sformatf("AXI ready high at edge %0d (aw %0d w %0d ar %0d) during reset",
                                 edge_number, s_axi_awready, s_axi_wready, s_axi_arready));
        if ((window_ports[index] & PORT_AXI_RESPONSE) != 0 && axi_edge_at(edge_number)
            && (s_axi_bvalid || s_axi_rvalid))
          report_error($sformatf("AXI response valid at edge %0d (b %0d r %0d) during reset",
                                 edge_number, s_axi_bvalid, s_axi_rvalid));
      end
  endtask

  // --------------------------------------------------------------------------
  // Stream engine
  // --------------------------------------------------------------------------
  // Ports are sampled at the rising edge and driven at the falling edge.
  bit           check_on;
  bit           axi_monitor_on;
  int           stream_until;
  int           stream_from;
  int           tgt_next;
  int           ref_next;
  bit           tgt_fired;
  bit           ref_fired;
  int           tgt_gap_pct;
  int           tgt_gap_from_beat;
  int           ref_gap_pct;
  int           ref_hold_rows;
  int           cost_ready_pct;
  int           cost_burst_pct;
  int           cost_burst_max;
  int           cost_burst_left;
  bit           cost_hold_pending;
  logic [255:0] cost_hold_data;
  int           first_tgt_edge;
  int           last_cost_edge;
  int           first_ref_edge;
  int           axi_aw_count;
  int           axi_w_count;
  int           axi_b_count;
  int           axi_ar_count;
  int           axi_r_count;

  task automatic observe_edge();
    int edge_number;

    edge_number = clk_edges;
    if (watchdog_edges > 0 && edge_number > watchdog_edges)
      fail_now($sformatf("watchdog: run still going after %0d clk cycles", watchdog_edges));
    if (check_on && pixels_outstanding() > 0 && edge_number - last_progress_edge > PROGRESS_LIMIT)
      fail_now($sformatf("watchdog: no cost beat for %0d cycles with %0d pixels outstanding (frame %0d pixel %0d)",
                         PROGRESS_LIMIT, pixels_outstanding(), total_frames + chk_frame, chk_pixel));

    // Target stream
    tgt_fired = tgt_valid && tgt_ready;
    if (tgt_fired) begin
      tgt_next = tgt_next + 1;
      if (first_tgt_edge < 0)
        first_tgt_edge = edge_number;
    end

    // Reference stream
    ref_fired = ref_valid && ref_ready;
    if (ref_fired) begin
      ref_next = ref_next + 1;
      if (first_ref_edge < 0)
        first_ref_edge = edge_number;
      if (ref_next % WIDTH == 0)
        ref_row_done_edge.push_back(edge_number);
    end

    // Cost stream
    if (check_on) begin
      if (cost_hold_pending && (!cost_valid || cost_data != cost_hold_data))
        report_error($sformatf("cost beat withdrawn or changed before its transfer at edge %0d", edge_number));
      if (cost_valid && !cost_ready)
        stall_cycles = stall_cycles + 1;
      if (cost_valid && pixels_outstanding() <= 0)
        fail_now($sformatf("cost_valid high at edge %0d with no pixel expected", edge_number));
      if (cost_valid && cost_ready) begin
        take_cost_beat(cost_data, edge_number);
        last_cost_edge = edge_number;
      end
    end
    cost_hold_pending = check_on && cost_valid && !cost_ready;
    cost_hold_data = cost_data;

    check_windows(edge_number);

    // AXI responses only follow requests
    if (axi_monitor_on && axi_edge_at(edge_number)) begin
      if (s_axi_bvalid && s_axi_bready) begin
        if (axi_b_count >= axi_aw_count || axi_b_count >= axi_w_count)
          report_error($sformatf("write response at edge %0d without a write", edge_number));
        axi_b_count = axi_b_count + 1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (axi_r_count >= axi_ar_count)
          report_error($sformatf("read response at edge %0d without a read", edge_number));
        axi_r_count = axi_r_count + 1;
      end
      if (s_axi_awvalid && s_axi_awready)
        axi_aw_count = axi_aw_count + 1;
      if (s_axi_wvalid && s_axi_wready)
        axi_w_count = axi_w_count + 1;
      if (s_axi_arvalid && s_axi_arready)
        axi_ar_count = axi_ar_count + 1;
    end
  endtask

  task automatic drive_streams();
    int next_edge;
    bit offer;
    int row_needed;

    next_edge = clk_edges + 1;
    offer = next_edge <= stream_until || next_edge >= stream_from;

    // Target stream
    if (tgt_fired)
      tgt_valid = 1'b0;
    if (!offer)
      tgt_valid = 1'b0;
    else if (!tgt_valid && tgt_next < tgt_pix.size())
      if (!(tgt_next >= tgt_gap_from_beat && rand_below(100) < tgt_gap_pct)) begin
        tgt_valid = 1'b1;
        tgt_data = tgt_pix[tgt_next];
      end

    // Reference stream, optionally held behind the target stream
    if (ref_fired)
      ref_valid = 1'b0;
    row_needed = (ref_next / WIDTH + ref_hold_rows) * WIDTH;
    if (row_needed > tgt_pix.size())
      row_needed = tgt_pix.size();
    if (!offer)
      ref_valid = 1'b0;
    else if (!ref_valid && ref_next < ref_pix.size() && (ref_hold_rows == 0 || tgt_next >= row_needed))
      if (!(rand_below(100) < ref_gap_pct)) begin
        ref_valid = 1'b1;
        ref_data = ref_pix[ref_next];
      end

    // Cost stream back-pressure
    if (cost_burst_left > 0) begin
      cost_ready = 1'b0;
      cost_burst_left = cost_burst_left - 1;
    end
    else if (cost_burst_pct > 0 && rand_below(100) < cost_burst_pct) begin
      cost_ready = 1'b0;
      cost_burst_left = rand_below(cost_burst_max);
    end
    else
      cost_ready = rand_below(100) < cost_ready_pct;
  endtask

  always @(posedge clk)
    observe_edge();

  always @(negedge clk)
    drive_streams();

  task automatic set_traffic(input int tgt_gap, input int ref_gap, input int ready_pct,
                             input int burst_pct, input int burst_max);
    tgt_gap_pct = tgt_gap;
    tgt_gap_from_beat = 0;
    ref_gap_pct = ref_gap;
    cost_ready_pct = ready_pct;
    cost_burst_pct = burst_pct;
    cost_burst_max = burst_max;
    cost_burst_left = 0;
  endtask

  // Forget every row and frame, as the core does at its reset
  task automatic restart_streams(input int from_edge);
    total_frames = total_frames + chk_frame;
    tgt_pix.delete();
    ref_pix.delete();
    ref_row_done_edge.delete();
    pixel_done_edge.delete();
    tgt_next = 0;
    ref_next = 0;
    exp_frames = 0;
    next_first_row = 0;
    pixels_expected = 0;
    pixels_taken = 0;
    chk_frame = 0;
    chk_pixel = 0;
    chk_beat = 0;
    frames_done = 0;
    pixels_done = 0;
    stall_cycles = 0;
    cost_hold_pending = 1'b0;
    first_tgt_edge = -1;
    first_ref_edge = -1;
    stream_until = -1;
    stream_from = from_edge;

    // A beat still held on a port belongs to the old stream
    tgt_valid = 1'b0;
    ref_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Test process timing
  // --------------------------------------------------------------------------
  // The test process acts a quarter period after a rising edge.
  task automatic drive_point();
    @(posedge clk);
    #(quarter_period);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      drive_point();
  endtask

  task automatic wait_until_edge(input int edge_number);
    while (clk_edges < edge_number)
      drive_point();
  endtask

  task automatic wait_pixels(input int count, input int limit);
    int start;

    start = clk_edges;
    while (pixels_taken < count) begin
      drive_point();
      if (clk_edges - start > limit)
        fail_now($sformatf("watchdog: %0d of %0d pixels after %0d cycles", pixels_taken, count, limit));
    end
  endtask

  task automatic wait_drained(input int limit);
    int start;

    start = clk_edges;
    while (pixels_outstanding() > 0) begin
      drive_point();
      if (clk_edges - start > limit)
        fail_now($sformatf("watchdog: %0d pixels missing after %0d cycles (frame %0d pixel %0d)",
                           pixels_outstanding(), limit, total_frames + chk_frame, chk_pixel));
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  bit          aw_hs;
  bit          w_hs;
  bit          b_hs;
  bit          ar_hs;
  bit          r_hs;
  bit          b_valid_seen;
  bit          r_valid_seen;
  logic [31:0] r_data_seen;
  logic [1:0]  r_resp_seen;
  logic [1:0]  b_resp_seen;
  int          axi_edge_number;
  int          last_aw_edge;
  int          last_w_edge;
  int          last_ar_edge;

  task automatic axi_edge();
    do
      @(posedge clk);
    while (!axi_edge_at(clk_edges));
    axi_edge_number = clk_edges;
    aw_hs = s_axi_awvalid && s_axi_awready;
    w_hs = s_axi_wvalid && s_axi_wready;
    b_hs = s_axi_bvalid && s_axi_bready;
    ar_hs = s_axi_arvalid && s_axi_arready;
    r_hs = s_axi_rvalid && s_axi_rready;
    b_valid_seen = s_axi_bvalid;
    r_valid_seen = s_axi_rvalid;
    r_data_seen = s_axi_rdata;
    r_resp_seen = s_axi_rresp;
    b_resp_seen = s_axi_bresp;
    #(quarter_period);
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
  endtask

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    logic [31:0] old_value;

    for (int lane = 0; lane < 4; lane++)
      mask[8 * lane +: 8] = {8{strobe[lane]}};
    case (address & 12'hFFC)
      REG_HEIGHT: begin
        old_value = reg_height;
        reg_height = int'(((old_value & ~mask) | (data & mask)) & 32'hFFF);
      end
      REG_DILATION: begin
        old_value = reg_dilation;
        reg_dilation = int'(((old_value & ~mask) | (data & mask)) & 32'h3F);
      end
      REG_SHIFT: begin
        old_value = reg_shift;
        reg_shift = int'(((old_value & ~mask) | (data & mask)) & 32'hF);
      end
      default: ;
    endcase
  endtask

  // order 0 presents address and data together, 1 address first, 2 data first
  task automatic agent_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input int order);
    bit address_done;
    bit data_done;
    bit response_done;
    int waited;

    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    waited = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1'b1;
    s_axi_awvalid = order != 2;
    s_axi_wvalid = order != 1;

    while (!response_done) begin
      axi_edge();
      if (b_hs) begin
        if (!(address_done && data_done))
          report_error($sformatf("write response at edge %0d before the write to 0x%03x was complete",
                                 axi_edge_number, address));
        else if (axi_edge_number != (last_aw_edge > last_w_edge ? last_aw_edge : last_w_edge) + 2)
          report_error($sformatf("write to 0x%03x completed at edge %0d answered at edge %0d, not in the next cycle",
                                 address, last_aw_edge > last_w_edge ? last_aw_edge : last_w_edge, axi_edge_number));
        if (b_resp_seen != 2'b00)
          report_error($sformatf("BRESP %0d for the write to 0x%03x", b_resp_seen, address));
        response_done = 1'b1;
      end
      if (aw_hs) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
        last_aw_edge = axi_edge_number;
      end
      if (w_hs) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
        last_w_edge = axi_edge_number;
      end
      if (order == 1 && address_done && !data_done)
        s_axi_wvalid = 1'b1;
      if (order == 2 && data_done && !address_done)
        s_axi_awvalid = 1'b1;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT)
        fail_now($sformatf("AXI write to 0x%03x not completed (aw %0d w %0d)", address, address_done, data_done));
    end
    shadow_write(address, data, strobe);
  endtask

  task automatic agent_read(input logic [11:0] address, output logic [31:0] data);
    bit accepted;
    bit done;
    int waited;
    int address_edge;

    accepted = 1'b0;
    done = 1'b0;
    waited = 0;
    address_edge = 0;
    data = '0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;

    while (!done) begin
      axi_edge();
      if (r_hs) begin
        if (!accepted)
          report_error($sformatf("read data at edge %0d before the read of 0x%03x was accepted",
                                 axi_edge_number, address));
        else if (axi_edge_number != address_edge + 2)
          report_error($sformatf("read of 0x%03x accepted at edge %0d answered at edge %0d, not in the next cycle",
                                 address, address_edge, axi_edge_number));
        if (r_resp_seen != 2'b00)
          report_error($sformatf("RRESP %0d for the read of 0x%03x", r_resp_seen, address));
        data = r_data_seen;
        done = 1'b1;
      end
      if (ar_hs) begin
        s_axi_arvalid = 1'b0;
        accepted = 1'b1;
        address_edge = axi_edge_number;
        last_ar_edge = axi_edge_number;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT)
        fail_now($sformatf("AXI read of 0x%03x not completed", address));
    end
  endtask

  // One process performs every AXI request, so that its code is built once
  int          agent_request;
  int          agent_done;
  bit          agent_is_read;
  logic [11:0] agent_address;
  logic [31:0] agent_data;
  logic [3:0]  agent_strobe;
  int          agent_order;
  logic [31:0] agent_result;

  initial begin
    agent_request = 0;
    agent_done = 0;
    forever begin
      wait (agent_done != agent_request);
      if (agent_is_read)
        agent_read(agent_address, agent_result);
      else
        agent_write(agent_address, agent_data, agent_strobe, agent_order);
      agent_done = agent_request;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input int order = 0);
    agent_is_read = 1'b0;
    agent_address = address;
    agent_data = data;
    agent_strobe = strobe;
    agent_order = order;
    agent_request = agent_request + 1;
    wait (agent_done == agent_request);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    agent_is_read = 1'b1;
    agent_address = address;
    agent_request = agent_request + 1;
    wait (agent_done == agent_request);
    data = agent_result;
  endtask

  // Present the missing half of a write whose other half was taken, then take the response
  task automatic axi_finish_write(input bit send_address, input bit send_data);
    bit half_done;
    bit response_done;
    int waited;

    half_done = 1'b0;
    response_done = 1'b0;
    waited = 0;
    s_axi_bready = 1'b1;
    s_axi_awvalid = send_address;
    s_axi_wvalid = send_data;
    while (!response_done) begin
      axi_edge();
      if (b_hs) begin
        if (!half_done)
          report_error($sformatf("write response at edge %0d before the write was complete", axi_edge_number));
        response_done = 1'b1;
      end
      if (aw_hs || w_hs) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        half_done = 1'b1;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT)
        fail_now("second half of a write not completed");
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;

    axi_read(address, value);
    if (value != expected)
      report_error($sformatf("%s: read 0x%08x at 0x%03x, expected 0x%08x", what, value, address, expected));
  endtask

  task automatic read_status(output logic [31:0] value);
    axi_read(REG_STATUS, value);
  endtask

  task automatic commit(input bit taken);
    axi_write(REG_CONTROL, 32'h1);
    if (taken)
      push_frame(reg_height, reg_dilation, reg_shift);
  endtask

  task automatic configure(input int height, input int dilation, input int shift);
    axi_write(REG_HEIGHT, height);
    axi_write(REG_DILATION, dilation);
    axi_write(REG_SHIFT, shift);
    commit(1'b1);
  endtask

  task automatic wait_not_pending(input int limit);
    logic [31:0] status;
    int          start;

    start = clk_edges;
    read_status(status);
    while ((status & STATUS_PENDING) != 0) begin
      if (clk_edges - start > limit)
        fail_now($sformatf("watchdog: committed set still pending after %0d cycles", limit));
      wait_cycles(8);
      read_status(status);
    end
  endtask

  task automatic check_idle(input int cycles, input string what);
    wait_cycles(cycles);
    check_register(REG_STATUS, 32'h0, what);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  int reset_a0;
  int reset_r0;
  int reset_x1;
  int axi_reset_p0;
  int axi_reset_q0;

  function automatic int first_axi_edge_after(input int edge_number);
    return axi_edge_at(edge_number + 1) ? edge_number + 1 : edge_number + 2;
  endfunction

  // rst_n is first sampled low at edge a0 and high again at a0 + cycles
  task automatic core_reset_at(input int a0, input int cycles, input int restart_rows);
    int restart_edge;

    wait_until_edge(a0 - 1);
    reset_a0 = a0;
    reset_r0 = a0 + cycles;
    reset_x1 = first_axi_edge_after(a0);
    rst_n = 1'b0;
    check_on = 1'b0;
    stream_until = a0 + 4;
    stream_from = 32'h7FFF_FFFF;
    add_window(a0 + 4, reset_r0 + 3, STREAM_PORTS);
    // The stream skids are reset at edge a0 + 3, and their readies are low
    // at that edge already, so that no beat completes its handshake on the
    // edge that resets the register behind it (Shannon-CORR Specification,
    // section 4.3)
    add_window(a0 + 3, a0 + 3, PORT_TGT_READY | PORT_REF_READY);
    add_window(reset_x1 + 1, first_axi_edge_after(reset_r0 + 3), PORT_AXI_READY);

    wait_until_edge(reset_r0 - 1);
    rst_n = 1'b1;

    // Old beats may be taken up to edge a0 + 4 and are lost with the core state
    wait_until_edge(a0 + 4 > reset_r0 ? a0 + 4 : reset_r0);
    restart_edge = (reset_r0 + 1 > a0 + 5) ? reset_r0 + 1 : a0 + 5;
    restart_streams(restart_edge);
    add_rows(restart_rows);
    check_on = 1'b1;
  endtask

  task automatic check_stream_restart();
    if (first_tgt_edge < 0 || first_ref_edge < 0)
      report_error("no stream beat accepted after the core reset");
    else if (first_tgt_edge > reset_r0 + 8 || first_ref_edge > reset_r0 + 8)
      report_error($sformatf("first stream beats after the core reset at edges %0d and %0d, rst_n high from edge %0d",
                             first_tgt_edge, first_ref_edge, reset_r0));
    $display("reset: rst_n low at edge %0d, high at %0d, first target beat at %0d, first reference beat at %0d",
             reset_a0, reset_r0, first_tgt_edge, first_ref_edge);
  endtask

  // axi_rst_n is first sampled low at edge p0 and high again at p0 + 2 * cycles
  task automatic axi_reset_at(input int p0, input int cycles);
    wait_until_edge(p0 - 1);
    axi_reset_p0 = p0;
    axi_reset_q0 = p0 + 2 * cycles;
    axi_rst_n = 1'b0;
    axi_idle();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    add_window(p0 + 4, axi_reset_q0, PORT_AXI_READY | PORT_AXI_RESPONSE);
    wait_until_edge(axi_reset_q0 - 1);
    axi_rst_n = 1'b1;
    axi_aw_count = 0;
    axi_w_count = 0;
    axi_b_count = 0;
    axi_ar_count = 0;
    axi_r_count = 0;
    reg_height = 1;
    reg_dilation = 0;
    reg_shift = 0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Reports
  // --------------------------------------------------------------------------
  task automatic report_rate(input real minimum);
    real span;
    real rate;

    if (first_tgt_edge < 0 || last_cost_edge <= first_tgt_edge) begin
      report_error("rate: no target beat or cost beat recorded");
      return;
    end
    span = real'(last_cost_edge - first_tgt_edge);
    rate = 100.0 * real'(pixels_taken) * 25.0 / 4.0 / span;
    $display("rate: %0d pixels from edge %0d to edge %0d", pixels_taken, first_tgt_edge, last_cost_edge);
    $display("FIGURE rate_pct %0.1f", rate);
    if (rate < minimum)
      report_error($sformatf("rate %0.1f%% of peak is below %0.1f%%", rate, minimum));
  endtask

  task automatic report_frames();
    string state;

    for (int frame = 0; frame < exp_frames; frame++) begin
      state = exp_done_edge[frame] >= 0 ? "complete" : "incomplete";
      $display("frame %0d: HEIGHT %0d DILATION 0x%02x SHIFT %0d, %0d mismatches, %0d in its last four pixels, %s",
               total_frames + frame, exp_height[frame], exp_dilation[frame], exp_shift[frame],
               exp_mismatches[frame], exp_tail_mismatches[frame], state);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: workload
  // --------------------------------------------------------------------------
  task automatic test_workload();
    int shifts[3];

    shifts[0] = 1;
    shifts[1] = 8;
    shifts[2] = 15;
    watchdog_edges = clk_edges + 60000;
    set_traffic(0, 0, 100, 0, 0);
    configure(32, 'h34, shifts[0]);
    first_tgt_edge = -1;
    add_rows(96);
    for (int frame = 1; frame < 3; frame++) begin
      wait_not_pending(20000);
      configure(32, 'h34, shifts[frame]);
    end
    wait_drained(30000);
    report_frames();
    report_rate(90.0);
  endtask

  // --------------------------------------------------------------------------
  // Test: stalls
  // --------------------------------------------------------------------------
  task automatic test_stalls();
    int heights[3];
    int dilations[3];
    int shifts[3];
    int rows;

    watchdog_edges = clk_edges + 60000;
    rows = 0;
    for (int frame = 0; frame < 3; frame++) begin
      heights[frame] = rand_range(3, 8);
      dilations[frame] = rand_below(64);
      shifts[frame] = rand_below(16);
      rows = rows + heights[frame];
    end
    set_traffic(35, 35, 80, 4, 60);
    configure(heights[0], dilations[0], shifts[0]);
    add_rows(rows);
    for (int frame = 1; frame < 3; frame++) begin
      wait_not_pending(20000);
      configure(heights[frame], dilations[frame], shifts[frame]);
    end
    wait_drained(30000);
    report_frames();
    $display("stalls: %0d cycles with cost_valid high and cost_ready low", stall_cycles);
  endtask

  // --------------------------------------------------------------------------
  // Test: heights
  // --------------------------------------------------------------------------
  task automatic run_alone(input int height_register, input int dilation, input int shift);
    int height;

    height = committed_height(height_register);
    check_idle(50, $sformatf("STATUS idle before the frame of HEIGHT %0d", height_register));
    configure(height_register, dilation, shift);
    add_rows(height);
    wait_drained(400 * height + 1200);
    check_idle(200, $sformatf("STATUS idle after the frame of HEIGHT %0d", height_register));
  endtask

  task automatic wait_rows_taken(input int rows, input int limit);
    int start;

    start = clk_edges;
    while (tgt_next < rows * WIDTH || ref_next < rows * WIDTH) begin
      drive_point();
      if (clk_edges - start > limit)
        fail_now($sformatf("watchdog: %0d target and %0d reference beats of %0d rows taken after %0d cycles",
                           tgt_next, ref_next, rows, limit));
    end
  endtask

  // Rows sent with test_mode high are taken and counted, but their SRAM
  // writes are held off. Their words then keep target row n - 16 (slot n mod
  // 16) and reference row r - 8 (word r mod 8), which the next frame reads.
  task automatic suppressed_rows_case();
    int first_row;
    int lead;
    int held_row;

    first_row = next_first_row;
    lead = (31 - first_row % 16) % 16;
    held_row = first_row + lead;
    if (lead > 5 || held_row < 16)
      fail_now($sformatf("test_mode case: no pair of rows at slots 15 and 0 within reach of row %0d", first_row));

    // Rows before the pair, stored normally
    add_rows(lead);
    wait_rows_taken(held_row, 2000);
    wait_cycles(40);

    // Slots 15 and 0 use both SRAMs of each bank, rows r and r + 1 both SRAMs of each slice
    test_mode = 1'b1;
    add_rows(2);
    wait_rows_taken(held_row + 2, 2000);
    wait_cycles(40);
    test_mode = 1'b0;
    $display("test_mode: rows %0d and %0d taken with test_mode high, released at edge %0d",
             held_row, held_row + 1, clk_edges);
    for (int row = held_row; row < held_row + 2; row++)
      for (int x = 0; x < WIDTH; x++) begin
        tgt_pix[row * WIDTH + x] = tgt_pix[(row - 16) * WIDTH + x];
        ref_pix[row * WIDTH + x] = ref_pix[(row - 8) * WIDTH + x];
      end

    // One frame over the pair and two rows after it
    check_register(REG_STATUS, 32'h0, "STATUS after rows taken with test_mode high");
    configure(lead + 4, 'h24, 5);
    add_rows(2);
    wait_drained(4000);
    check_idle(200, "STATUS idle after the frame over rows taken with test_mode high");
  endtask

  task automatic test_heights();
    int heights[6];

    int alone_height[5];
    int alone_dilation[5];
    int alone_shift[5];

    alone_height = '{1, 2, 4, 5, 0};
    alone_dilation = '{'h3F, 'h15, 'h3F, 'h3F, 'h2A};
    alone_shift = '{3, 0, 7, 2, 5};
    watchdog_edges = clk_edges + 40000;
    set_traffic(0, 0, 100, 0, 0);
    for (int index = 0; index < 5; index++)
      run_alone(alone_height[index], alone_dilation[index], alone_shift[index]);

    heights[0] = 1;
    heights[1] = 2;
    heights[2] = 4;
    heights[3] = 5;
    heights[4] = 1;
    heights[5] = 3;
    configure(heights[0], 'h3F, 4);
    add_rows(16);
    for (int frame = 1; frame < 6; frame++) begin
      wait_not_pending(4000);
      configure(heights[frame], frame * 11 % 64, frame + 6);
    end
    wait_drained(8000);
    check_idle(200, "STATUS idle after the back-to-back frames");
    suppressed_rows_case();
    report_frames();
  endtask

  // --------------------------------------------------------------------------
  // Test: backtoback
  // --------------------------------------------------------------------------
  task automatic test_backtoback();
    int          heights[4];
    int          dilations[4];
    int          shifts[4];
    logic [31:0] status;

    heights[0] = 32;
    heights[1] = 8;
    heights[2] = 20;
    heights[3] = 5;
    dilations[0] = 'h34;
    dilations[1] = 'h00;
    dilations[2] = 'h3F;
    dilations[3] = 'h1B;
    shifts[0] = 4;
    shifts[1] = 9;
    shifts[2] = 0;
    shifts[3] = 13;
    watchdog_edges = clk_edges + 40000;
    set_traffic(0, 0, 100, 0, 0);
    configure(heights[0], dilations[0], shifts[0]);
    add_rows(65);
    for (int frame = 1; frame < 4; frame++) begin
      wait_not_pending(20000);
      configure(heights[frame], dilations[frame], shifts[frame]);
      read_status(status);
      if ((status & STATUS_BUSY) == 0)
        report_error($sformatf("set of frame %0d committed after the frame before had ended", frame));
    end
    wait_drained(20000);
    report_frames();
  endtask

  // --------------------------------------------------------------------------
  // Test: dil1
  // --------------------------------------------------------------------------
  task automatic test_dil1();
    watchdog_edges = clk_edges + 30000;
    set_traffic(0, 0, 100, 0, 0);
    configure(24, 'h00, 6);
    first_tgt_edge = -1;
    add_rows(24);
    wait_drained(20000);
    report_frames();
    report_rate(90.0);
  endtask

  // --------------------------------------------------------------------------
  // Test: refvalid
  // --------------------------------------------------------------------------
  task automatic test_refvalid();
    watchdog_edges = clk_edges + 30000;
    set_traffic(0, 0, 100, 0, 0);
    tgt_gap_pct = 50;
    tgt_gap_from_beat = 10 * WIDTH;
    configure(10, 'h34, 5);
    add_rows(20);
    wait_not_pending(10000);
    configure(10, 'h00, 3);
    wait_drained(20000);
    report_frames();
  endtask

  // --------------------------------------------------------------------------
  // Test: distinct
  // --------------------------------------------------------------------------
  logic [31:0]  case_config[3];
  logic [255:0] case_target[9 * WIDTH];
  logic [255:0] case_reference[9 * WIDTH];
  logic [255:0] case_cost[2 * 9 * WIDTH];

  task automatic test_distinct();
    int           vector_errors;
    int           distinct_errors;
    logic [255:0] expected;

    watchdog_edges = clk_edges + 20000;
    foreach (case_config[index])
      case_config[index] = '1;
    foreach (case_target[index])
      case_target[index] = '1;
    foreach (case_reference[index])
      case_reference[index] = '1;
    foreach (case_cost[index])
      case_cost[index] = '1;
    $readmemh("tests/cases/distinct_config.hex", case_config);
    $readmemh("tests/cases/distinct_target.hex", case_target);
    $readmemh("tests/cases/distinct_reference.hex", case_reference);
    $readmemh("tests/cases/distinct_cost.hex", case_cost);
    if (case_config[2] == '1 || case_target[9 * WIDTH - 1] == '1 || case_reference[9 * WIDTH - 1] == '1
        || case_cost[2 * 9 * WIDTH - 1] == '1)
      fail_now("distinct-cost vectors missing or short");
    if (case_config[0] != 9)
      fail_now($sformatf("distinct-cost case has HEIGHT %0d, the bench arrays hold 9 rows", case_config[0]));

    // Bench golden against the model's vectors
    foreach (case_target[index]) begin
      tgt_pix.push_back(case_target[index]);
      ref_pix.push_back(case_reference[index]);
    end
    push_frame(case_config[0], case_config[1], case_config[2]);
    vector_errors = 0;
    distinct_errors = 0;
    for (int pixel = 0; pixel < 9 * WIDTH; pixel++) begin
      compute_costs(0, pixel);
      for (int beat = 0; beat < 2; beat++) begin
        expected = pack_beat(beat);
        if (expected != case_cost[2 * pixel + beat]) begin
          vector_errors = vector_errors + 1;
          if (vector_errors == 1)
            report_error($sformatf("bench golden differs from the model vectors at pixel %0d beat %0d", pixel, beat));
        end
      end
      for (int tap = 0; tap < TAPS; tap++) begin
        if (!tap_in_frame(0, pixel, tap))
          continue;
        if (pixel_costs[tap] == 0)
          distinct_errors = distinct_errors + 1;
        for (int other = tap + 1; other < TAPS; other++)
          if (tap_in_frame(0, pixel, other) && pixel_costs[tap] == pixel_costs[other])
            distinct_errors = distinct_errors + 1;
      end
    end
    if (distinct_errors != 0)
      report_error($sformatf("distinct-cost case has %0d pairs of equal or zero in-frame costs", distinct_errors));
    $display("distinct: %0d pixels cross-checked against the model vectors, %0d differences",
             9 * WIDTH, vector_errors);

    // The frame itself, with its set written by the bench
    exp_frames = 0;
    next_first_row = 0;
    pixels_expected = 0;
    stream_from = 32'h7FFF_FFFF;
    set_traffic(0, 0, 70, 0, 0);
    configure(case_config[0], case_config[1], case_config[2]);
    stream_from = clk_edges + 1;
    wait_drained(8000);
    report_frames();
    $display("distinct: %0d cost beats compared in all sixteen fields", total_beats);
  endtask

  // --------------------------------------------------------------------------
  // Test: axi
  // --------------------------------------------------------------------------
  task automatic check_counters(input int frames, input int pixels, input int stalls, input string what);
    check_register(REG_FRAME_COUNT, frames, {what, " FRAME_COUNT"});
    check_register(REG_PIXEL_COUNT, pixels, {what, " PIXEL_COUNT"});
    check_register(REG_STALL_COUNT, stalls, {what, " STALL_COUNT"});
  endtask

  task automatic test_axi_registers();
    logic [11:0] unmapped[8];

    // Identification and reset values
    check_register(REG_ID, ID_VALUE, "ID");
    check_register(REG_CONTROL, 32'h0, "CONTROL after reset");
    check_register(REG_HEIGHT, 32'h1, "HEIGHT after reset");
    check_register(REG_DILATION, 32'h0, "DILATION after reset");
    check_register(REG_SHIFT, 32'h0, "SHIFT after reset");
    check_register(REG_STATUS, 32'h0, "STATUS after reset");
    check_counters(0, 0, 0, "after reset");

    // Field widths
    axi_write(REG_HEIGHT, 32'hFFFF_FFFF);
    check_register(REG_HEIGHT, 32'hFFF, "HEIGHT field");
    axi_write(REG_DILATION, 32'hFFFF_FFFF);
    check_register(REG_DILATION, 32'h3F, "DILATION field");
    axi_write(REG_SHIFT, 32'hFFFF_FFFF);
    check_register(REG_SHIFT, 32'hF, "SHIFT field");
    axi_write(REG_HEIGHT, 32'h0);
    axi_write(REG_DILATION, 32'h0);
    axi_write(REG_SHIFT, 32'h0);
    check_register(REG_HEIGHT, 32'h0, "HEIGHT cleared");
    check_register(REG_DILATION, 32'h0, "DILATION cleared");
    check_register(REG_SHIFT, 32'h0, "SHIFT cleared");

    // Byte strobes
    axi_write(REG_HEIGHT, 32'h0000_0ABC, 4'b0001);
    check_register(REG_HEIGHT, 32'h0BC, "HEIGHT byte 0");
    axi_write(REG_HEIGHT, 32'h0000_0ABC, 4'b0010);
    check_register(REG_HEIGHT, 32'hABC, "HEIGHT byte 1");
    axi_write(REG_HEIGHT, 32'h0000_05FF, 4'b0001);
    check_register(REG_HEIGHT, 32'hAFF, "HEIGHT byte 0 only");
    axi_write(REG_HEIGHT, 32'h0000_0000, 4'b0000);
    check_register(REG_HEIGHT, 32'hAFF, "HEIGHT no strobe");
    axi_write(REG_HEIGHT, 32'hFFFF_F000, 4'b1100);
    check_register(REG_HEIGHT, 32'hAFF, "HEIGHT upper bytes");
    axi_write(REG_HEIGHT, 32'h0000_0100, 4'b0010);
    check_register(REG_HEIGHT, 32'h1FF, "HEIGHT byte 1 only");
    axi_write(REG_DILATION, 32'h0000_0027, 4'b0001);
    check_register(REG_DILATION, 32'h27, "DILATION byte 0");
    axi_write(REG_DILATION, 32'hFFFF_FF00, 4'b1110);
    check_register(REG_DILATION, 32'h27, "DILATION upper bytes");
    axi_write(REG_SHIFT, 32'h0000_000A, 4'b1110);
    check_register(REG_SHIFT, 32'h0, "SHIFT upper bytes");
    axi_write(REG_SHIFT, 32'h0000_000A, 4'b0001);
    check_register(REG_SHIFT, 32'hA, "SHIFT byte 0");

    // Address bits 1 and 0
    axi_write(REG_SHIFT | 12'h3, 32'h5);
    check_register(REG_SHIFT, 32'h5, "SHIFT written at offset 0x013");
    check_register(REG_HEIGHT | 12'h2, 32'h1FF, "HEIGHT read at offset 0x00A");

    // Unmapped addresses
    unmapped[0] = 12'h024;
    unmapped[1] = 12'h028;
    unmapped[2] = 12'h03C;
    unmapped[3] = 12'h100;
    unmapped[4] = 12'h408;
    unmapped[5] = 12'h808;
    unmapped[6] = 12'hC10;
    unmapped[7] = 12'hFFC;
    foreach (unmapped[index])
      axi_write(unmapped[index], 32'hFFFF_FFFF);
    foreach (unmapped[index])
      check_register(unmapped[index], 32'h0, $sformatf("unmapped offset 0x%03x", unmapped[index]));
    check_register(REG_HEIGHT, 32'h1FF, "HEIGHT after unmapped writes");
    check_register(REG_DILATION, 32'h27, "DILATION after unmapped writes");
    check_register(REG_SHIFT, 32'h5, "SHIFT after unmapped writes");
    axi_write(12'h804, 32'h1);
    check_register(REG_STATUS, 32'h0, "STATUS after a write to offset 0x804");

    // Read-only registers
    axi_write(REG_ID, 32'h0);
    check_register(REG_ID, ID_VALUE, "ID after a write");
    axi_write(REG_STATUS, 32'h7);
    axi_write(REG_FRAME_COUNT, 32'hFFFF_FFFF);
    axi_write(REG_PIXEL_COUNT, 32'hFFFF_FFFF);
    axi_write(REG_STALL_COUNT, 32'hFFFF_FFFF);
    check_register(REG_STATUS, 32'h0, "STATUS after a write");
    check_counters(0, 0, 0, "after writes");

    // CONTROL commands need a one and a strobe
    axi_write(REG_CONTROL, 32'h1, 4'b0000);
    axi_write(REG_CONTROL, 32'h0);
    axi_write(REG_CONTROL, 32'hFFFF_FFF8);
    check_register(REG_STATUS, 32'h0, "STATUS after CONTROL writes without a command");
    check_register(REG_CONTROL, 32'h0, "CONTROL reads zero");
  endtask

  task automatic test_axi_status();
    logic [31:0] status;
    int          write_edge;
    int          low_bound;
    int          high_bound;
    logic [31:0] count;

    // PENDING and OVERRUN
    set_traffic(0, 0, 60, 0, 0);
    axi_write(REG_HEIGHT, 32'h2);
    axi_write(REG_DILATION, 32'h21);
    axi_write(REG_SHIFT, 32'h6);
    commit(1'b1);
    check_register(REG_STATUS, STATUS_PENDING, "STATUS after COMMIT");
    axi_write(REG_HEIGHT, 32'h1);
    axi_write(REG_DILATION, 32'h3F);
    axi_write(REG_SHIFT, 32'h2);
    commit(1'b0);
    check_register(REG_STATUS, STATUS_PENDING | STATUS_OVERRUN, "STATUS after COMMIT while pending");
    check_register(REG_CONTROL, 32'h0, "CONTROL reads zero after commands");

    // The frame runs with the first set
    add_rows(2);
    wait_pixels(20, 2000);
    check_register(REG_STATUS, STATUS_BUSY | STATUS_OVERRUN, "STATUS during the frame");
    wait_drained(3000);
    wait_cycles(10);
    check_register(REG_STATUS, STATUS_OVERRUN, "STATUS after the frame");
    check_counters(frames_done, pixels_done, stall_cycles, "after one frame");
    $display("axi: first frame done with %0d stall cycles", stall_cycles);

    // COMMIT with CLEAR_ERRORS, taken and then dropped
    axi_write(REG_HEIGHT, 32'h2);
    axi_write(REG_DILATION, 32'h05);
    axi_write(REG_SHIFT, 32'h4);
    axi_write(REG_CONTROL, 32'h5);
    push_frame(reg_height, reg_dilation, reg_shift);
    check_register(REG_STATUS, STATUS_PENDING, "STATUS after COMMIT and CLEAR_ERRORS");
    axi_write(REG_CONTROL, 32'h5);
    check_register(REG_STATUS, STATUS_PENDING | STATUS_OVERRUN, "STATUS after a dropped COMMIT with CLEAR_ERRORS");
    axi_write(REG_CONTROL, 32'h4);
    check_register(REG_STATUS, STATUS_PENDING, "STATUS after CLEAR_ERRORS");
    axi_write(REG_CONTROL, 32'h2);
    frames_done = 0;
    pixels_done = 0;
    stall_cycles = 0;
    check_counters(0, 0, 0, "after CLEAR_COUNTERS");

    // CLEAR_COUNTERS in mid-frame
    add_rows(2);
    wait_pixels(40, 2000);
    axi_write(REG_CONTROL, 32'h2);
    write_edge = last_w_edge > last_aw_edge ? last_w_edge : last_aw_edge;
    wait_drained(3000);
    wait_cycles(10);
    low_bound = 0;
    high_bound = 0;
    foreach (pixel_done_edge[index]) begin
      if (pixel_done_edge[index] > write_edge)
        high_bound = high_bound + 1;
      if (pixel_done_edge[index] > write_edge + 12)
        low_bound = low_bound + 1;
    end
    axi_read(REG_PIXEL_COUNT, count);
    if (count < low_bound || count > high_bound)
      report_error($sformatf("PIXEL_COUNT %0d after CLEAR_COUNTERS in mid-frame, expected %0d to %0d",
                             count, low_bound, high_bound));
    check_register(REG_FRAME_COUNT, 32'h1, "FRAME_COUNT after CLEAR_COUNTERS in mid-frame");
    axi_read(REG_STALL_COUNT, count);
    if (count > stall_cycles)
      report_error($sformatf("STALL_COUNT %0d after CLEAR_COUNTERS in mid-frame exceeds the %0d stall cycles",
                             count, stall_cycles));
    read_status(status);
    if (status != 0)
      report_error($sformatf("STATUS 0x%x after the second frame", status));
  endtask

  // A second address or data beat offered while the first write waits for its
  // other half must stay unaccepted until the first response is taken
  task automatic held_half_case(input bit address_first);
    logic [31:0] first_data;
    logic [31:0] second_data;
    string       half;
    bit          second_offered;
    bit          second_taken;
    int          second_edge;
    int          response_edge;
    int          responses;
    int          waited;

    first_data = address_first ? 32'h0A1 : 32'h0C3;
    second_data = address_first ? 32'h02B : 32'h016;
    half = address_first ? "address" : "data";
    s_axi_bready = 1'b1;
    s_axi_awaddr = REG_HEIGHT;
    s_axi_wdata = first_data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = address_first;
    s_axi_wvalid = !address_first;
    waited = 0;
    do begin
      axi_edge();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT)
        fail_now($sformatf("first write %s alone not accepted", half));
    end while (!(address_first ? aw_hs : w_hs));

    // Second write's half offered with the first write's other half withheld
    if (address_first)
      s_axi_awaddr = REG_DILATION;
    else
      s_axi_wdata = second_data;
    second_taken = 1'b0;
    second_edge = 0;
    repeat (4) begin
      axi_edge();
      if (address_first ? aw_hs : w_hs) begin
        report_error($sformatf("second write %s accepted at edge %0d while the first write waits for its other half",
                               half, axi_edge_number));
        second_taken = 1'b1;
        second_edge = axi_edge_number;
        if (address_first)
          s_axi_awvalid = 1'b0;
        else
          s_axi_wvalid = 1'b0;
      end
    end

    // First write completed, then the second one's other half after its response
    if (address_first) begin
      s_axi_wdata = first_data;
      s_axi_wvalid = 1'b1;
    end
    else begin
      s_axi_awaddr = REG_HEIGHT;
      s_axi_awvalid = 1'b1;
    end
    second_offered = 1'b0;
    responses = 0;
    response_edge = 0;
    waited = 0;
    while (responses < 2) begin
      axi_edge();
      if (b_hs) begin
        responses = responses + 1;
        if (responses == 1)
          response_edge = axi_edge_number;
      end
      if ((address_first ? aw_hs : w_hs) && !second_taken) begin
        second_taken = 1'b1;
        second_edge = axi_edge_number;
      end
      if (aw_hs)
        s_axi_awvalid = 1'b0;
      if (w_hs)
        s_axi_wvalid = 1'b0;
      if (responses == 1 && !second_offered) begin
        second_offered = 1'b1;
        if (address_first) begin
          s_axi_wdata = second_data;
          s_axi_wvalid = 1'b1;
        end
        else begin
          s_axi_awaddr = REG_DILATION;
          s_axi_awvalid = 1'b1;
        end
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT)
        fail_now($sformatf("two writes with the first %s held not completed (%0d responses)", half, responses));
    end
    if (second_edge <= response_edge)
      report_error($sformatf("second write %s accepted at edge %0d, first write response taken at edge %0d",
                             half, second_edge, response_edge));

    shadow_write(REG_HEIGHT, first_data, 4'hF);
    shadow_write(REG_DILATION, second_data, 4'hF);
    check_register(REG_HEIGHT, first_data, {"HEIGHT from the first of two writes, ", half, " held"});
    check_register(REG_DILATION, second_data, {"DILATION from the second of two writes, ", half, " held"});
  endtask

  task automatic test_axi_timing();
    bit reached;
    bit address_done;
    bit data_done;
    bit read_done;
    bit response_done;
    bit read_answered;
    int waited;
    logic [31:0] value;

    // Write and read of one register in one cycle
    reached = 1'b0;
    for (int attempt = 0; attempt < 3 && !reached; attempt++) begin
      axi_write(REG_HEIGHT, 32'h123 + attempt);
      s_axi_awaddr = REG_HEIGHT;
      s_axi_wdata = 32'h456;
      s_axi_wstrb = 4'hF;
      s_axi_araddr = REG_HEIGHT;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_arvalid = 1'b1;
      address_done = 1'b0;
      data_done = 1'b0;
      read_done = 1'b0;
      response_done = 1'b0;
      read_answered = 1'b0;
      waited = 0;
      while (!(response_done && read_answered)) begin
        axi_edge();
        if (aw_hs && w_hs && ar_hs)
          reached = 1'b1;
        if (r_hs) begin
          read_answered = 1'b1;
          if (reached && r_data_seen != 32'h123 + attempt)
            report_error($sformatf("read in the cycle of a write returned 0x%x, expected the old 0x%x",
                                   r_data_seen, 32'h123 + attempt));
        end
        if (b_hs)
          response_done = 1'b1;
        if (aw_hs) begin
          s_axi_awvalid = 1'b0;
          address_done = 1'b1;
        end
        if (w_hs) begin
          s_axi_wvalid = 1'b0;
          data_done = 1'b1;
        end
        if (ar_hs) begin
          s_axi_arvalid = 1'b0;
          read_done = 1'b1;
        end
        waited = waited + 1;
        if (waited > AXI_TIMEOUT)
          fail_now("AXI write and read in one cycle not completed");
      end
      shadow_write(REG_HEIGHT, 32'h456, 4'hF);
      check_register(REG_HEIGHT, 32'h456, "HEIGHT after a write and read in one cycle");
    end
    if (!reached)
      report_error("write and read of one register were never accepted at the same edge");

    // Address before data
    axi_write(REG_HEIGHT, 32'h0AA);
    s_axi_awaddr = REG_HEIGHT;
    s_axi_wdata = 32'h055;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    waited = 0;
    do begin
      axi_edge();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT)
        fail_now("write address alone not accepted");
    end while (!aw_hs);
    s_axi_awvalid = 1'b0;
    repeat (3) begin
      axi_edge();
      if (b_valid_seen)
        report_error("write response before the write data");
    end
    check_register(REG_HEIGHT, 32'h0AA, "HEIGHT with only the write address held");
    axi_finish_write(1'b0, 1'b1);
    shadow_write(REG_HEIGHT, 32'h055, 4'hF);
    check_register(REG_HEIGHT, 32'h055, "HEIGHT after address before data");

    // Data before address
    s_axi_wdata = 32'h066;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      axi_edge();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT)
        fail_now("write data alone not accepted");
    end while (!w_hs);
    s_axi_wvalid = 1'b0;
    repeat (3) begin
      axi_edge();
      if (b_valid_seen)
        report_error("write response before the write address");
    end
    check_register(REG_HEIGHT, 32'h055, "HEIGHT with only the write data held");
    s_axi_awaddr = REG_HEIGHT;
    axi_finish_write(1'b1, 1'b0);
    shadow_write(REG_HEIGHT, 32'h066, 4'hF);
    check_register(REG_HEIGHT, 32'h066, "HEIGHT after data before address");

    // Order within one write
    axi_write(REG_SHIFT, 32'h3, 4'hF, 1);
    check_register(REG_SHIFT, 32'h3, "SHIFT written address first");
    axi_write(REG_SHIFT, 32'h9, 4'hF, 2);
    check_register(REG_SHIFT, 32'h9, "SHIFT written data first");

    // Second write offered while the first one's address or data is held
    held_half_case(1'b0);
    held_half_case(1'b1);

    // Write response held back
    s_axi_bready = 1'b0;
    s_axi_awaddr = REG_HEIGHT;
    s_axi_wdata = 32'h077;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done && b_valid_seen)) begin
      axi_edge();
      if (aw_hs) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (w_hs) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT)
        fail_now("write with BREADY low not answered");
    end
    s_axi_awaddr = REG_DILATION;
    s_axi_wdata = 32'h11;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    repeat (4) begin
      axi_edge();
      if (!b_valid_seen)
        report_error("BVALID fell before the response was taken");
      if (aw_hs || w_hs)
        report_error("new write accepted while a write response was waiting");
    end
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    waited = 0;
    while (!response_done) begin
      axi_edge();
      if (aw_hs) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (w_hs) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (b_hs && address_done && data_done && !aw_hs && !w_hs)
        response_done = 1'b1;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT)
        fail_now("second write after a held response not completed");
    end
    shadow_write(REG_HEIGHT, 32'h077, 4'hF);
    shadow_write(REG_DILATION, 32'h11, 4'hF);
    check_register(REG_HEIGHT, 32'h077, "HEIGHT after a held response");
    check_register(REG_DILATION, 32'h11, "DILATION written after a held response");

    // Read response held back
    s_axi_rready = 1'b0;
    s_axi_araddr = REG_HEIGHT;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      axi_edge();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT)
        fail_now("read with RREADY low not accepted");
    end while (!ar_hs);
    s_axi_araddr = REG_DILATION;
    repeat (4) begin
      axi_edge();
      if (!r_valid_seen || r_data_seen != 32'h077)
        report_error($sformatf("held read response changed: RVALID %0d data 0x%x", r_valid_seen, r_data_seen));
      if (ar_hs)
        report_error("new read accepted while a read response was waiting");
    end
    s_axi_rready = 1'b1;
    read_done = 1'b0;
    read_answered = 1'b0;
    waited = 0;
    while (!read_answered) begin
      axi_edge();
      if (r_hs && read_done) begin
        read_answered = 1'b1;
        if (r_data_seen != 32'h11)
          report_error($sformatf("second read returned 0x%x, expected DILATION 0x11", r_data_seen));
      end
      if (ar_hs) begin
        s_axi_arvalid = 1'b0;
        read_done = 1'b1;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT)
        fail_now("second read after a held response not completed");
    end
    axi_idle();
  endtask

  task automatic test_axi();
    watchdog_edges = clk_edges + 40000;
    test_axi_registers();
    test_axi_timing();
    test_axi_status();
    report_frames();
  endtask

  // --------------------------------------------------------------------------
  // Test: reset_core
  // --------------------------------------------------------------------------
  // mode 0: one COMMIT before the reset, 1: two, 2: HEIGHT write at the edge
  // after the reset asserts, 3: COMMIT there
  task automatic reset_core_case(input int mode, input int phase, input int lead);
    int          a0;
    int          write_edge;
    int          launch_edge;
    int          value;
    logic [31:0] status;

    set_traffic(0, 0, 100, 0, 0);
    configure(4, rand_below(64), rand_below(16));
    add_rows(9);
    if (mode == 1) begin
      wait_not_pending(4000);
      configure(5, rand_below(64), rand_below(16));
    end
    wait_pixels(60, 3000);

    // rst_n low for four cycles, a0 on an axi_clk edge in phase 0
    a0 = clk_edges + 4;
    if (axi_edge_at(a0) != (phase == 0))
      a0 = a0 + 1;
    value = 'h800 + 16 * mode + phase;
    fork
      core_reset_at(a0, 4, 2);
      begin
        if (mode >= 2) begin
          launch_edge = first_axi_edge_after(a0) - 2 * lead;
          wait_until_edge(launch_edge);
          if (mode == 2)
            axi_write(REG_HEIGHT, value);
          else
            axi_write(REG_CONTROL, 32'h1);
          write_edge = last_w_edge > last_aw_edge ? last_w_edge : last_aw_edge;
        end
      end
    join
    if (mode >= 2) begin
      $display("reset: write %0s launched for edge %0d, taken at edge %0d, core reset at %0d, first axi edge after it %0d",
               mode == 2 ? "HEIGHT" : "COMMIT", launch_edge + 2, write_edge, reset_a0, reset_x1);
      if (write_edge == reset_x1)
        x1_reached = x1_reached + 1;
    end

    // Access in the first cycle after the reset ends
    if (mode == 3 && write_edge > reset_x1) begin
      check_register(REG_STATUS, STATUS_PENDING, "STATUS after a COMMIT taken after the core reset");
      push_frame(reg_height, reg_dilation, reg_shift);
      add_rows(next_first_row - tgt_pix.size() / WIDTH);
    end
    else begin
      check_register(REG_STATUS, 32'h0, "STATUS after the core reset");
      if (mode < 2) begin
        $display("reset: first read after the core reset taken at edge %0d", last_ar_edge);
        if (last_ar_edge > reset_r0 + 12)
          report_error($sformatf("first read after the core reset taken at edge %0d, rst_n high from edge %0d",
                                 last_ar_edge, reset_r0));
      end
    end
    if (mode == 2)
      check_register(REG_HEIGHT, value, "HEIGHT written at the edge after the core reset asserts");

    // Nothing runs until COMMIT
    if (exp_frames == 0) begin
      wait_cycles(600);
      check_register(REG_STATUS, 32'h0, "STATUS with rows stored and nothing committed");
      configure(2, rand_below(64), rand_below(16));
    end
    wait_drained(3000);
    check_stream_restart();
    check_register(REG_STATUS, 32'h0, "STATUS after the frame that follows the core reset");
    report_frames();
  endtask

  task automatic test_reset_core();
    int modes[9];
    int phases[9];
    int leads[9];

    modes = '{0, 0, 1, 1, 2, 2, 2, 3, 3};
    phases = '{0, 1, 0, 1, 0, 1, 0, 1, 0};
    leads = '{0, 0, 0, 0, 1, 1, 2, 1, 2};
    watchdog_edges = clk_edges + 60000;
    x1_reached = 0;
    for (int index = 0; index < 9; index++)
      reset_core_case(modes[index], phases[index], leads[index]);
    if (x1_reached == 0)
      report_error("no AXI write was taken at the axi_clk edge right after the core reset asserted");
  endtask

  // --------------------------------------------------------------------------
  // Test: reset_axi
  // --------------------------------------------------------------------------
  task automatic test_reset_axi();
    int          p0;
    int          waited;
    logic [31:0] value;

    watchdog_edges = clk_edges + 30000;
    set_traffic(0, 0, 100, 0, 0);

    // Command toggles left at one before the reset
    axi_write(REG_CONTROL, 32'h4);
    axi_write(REG_CONTROL, 32'h2);
    stall_cycles = 0;
    configure(5, 'h34, 3);
    add_rows(9);
    wait_not_pending(4000);
    configure(4, 'h1B, 10);

    // Mid-frame, with a write address taken and no data
    wait_pixels(100, 3000);
    s_axi_awaddr = REG_HEIGHT;
    s_axi_awvalid = 1'b1;
    waited = 0;
    do begin
      axi_edge();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT)
        fail_now("write address before the AXI reset not accepted");
    end while (!aw_hs);
    s_axi_awvalid = 1'b0;
    axi_edge();
    p0 = axi_edge_number + 4;
    axi_reset_at(p0, 2);

    // Access in the first axi_clk cycle after the release
    axi_read(REG_HEIGHT, value);
    if (last_ar_edge <= axi_reset_q0)
      report_error($sformatf("read taken at edge %0d, axi_rst_n high from edge %0d", last_ar_edge, axi_reset_q0));
    if (last_ar_edge > axi_reset_q0 + 8)
      report_error($sformatf("first read after the AXI reset taken at edge %0d, axi_rst_n high from edge %0d",
                             last_ar_edge, axi_reset_q0));
    $display("reset: axi_rst_n low at edge %0d, high at %0d, first read taken at %0d", p0, axi_reset_q0, last_ar_edge);
    if (value != 1)
      report_error($sformatf("HEIGHT 0x%x after the AXI reset, expected 1", value));
    check_register(REG_DILATION, 32'h0, "DILATION after the AXI reset");
    check_register(REG_SHIFT, 32'h0, "SHIFT after the AXI reset");
    check_register(REG_STATUS, STATUS_PENDING | STATUS_BUSY, "STATUS after the AXI reset in mid-frame");
    wait_drained(6000);
    wait_cycles(10);
    check_counters(2, pixels_done, stall_cycles, "after the AXI reset");

    // COMMIT toggle left at one, set pending, read response held
    configure(3, 'h2D, 7);
    check_register(REG_STATUS, STATUS_PENDING, "STATUS with a set pending and no rows");
    s_axi_rready = 1'b0;
    s_axi_araddr = REG_STATUS;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      axi_edge();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT)
        fail_now("read before the AXI reset not accepted");
    end while (!ar_hs);
    s_axi_arvalid = 1'b0;
    axi_edge();
    if (!r_valid_seen)
      report_error("RVALID low in the cycle after the read address");
    p0 = axi_edge_number + 2;
    axi_reset_at(p0, 2);
    check_register(REG_STATUS, STATUS_PENDING, "STATUS after the AXI reset with a set pending");
    check_register(REG_HEIGHT, 32'h1, "HEIGHT after the second AXI reset");
    add_rows(3);
    wait_drained(3000);
    wait_cycles(10);
    check_register(REG_STATUS, 32'h0, "STATUS after the pending frame");
    check_counters(3, pixels_done, stall_cycles, "after the second AXI reset");
    report_frames();
  endtask

  // --------------------------------------------------------------------------
  // Test: reset_both
  // --------------------------------------------------------------------------
  task automatic test_reset_both();
    int a0;
    int p0;
    int offset;

    watchdog_edges = clk_edges + 40000;
    for (int round = 0; round < 4; round++) begin
      set_traffic(rand_below(40), rand_below(40), 60 + rand_below(41), rand_below(5), 40);
      configure(rand_range(2, 4), rand_below(64), rand_below(16));
      add_rows(4);
      wait_cycles(rand_range(80, 900));
      if (rand_below(2) == 1) begin
        s_axi_araddr = REG_STATUS;
        s_axi_arvalid = 1'b1;
      end

      // Both resets at their minimum, rst_n at a random phase and axi_rst_n near it
      a0 = clk_edges + 3 + rand_below(2);
      offset = 2 * rand_below(4) - 3;
      p0 = a0 + offset;
      if (!axi_edge_at(p0))
        p0 = p0 + 1;
      if (p0 < clk_edges + 2)
        p0 = p0 + 2;
      $display("reset: round %0d rst_n low from edge %0d, axi_rst_n low from edge %0d", round, a0, p0);
      fork
        core_reset_at(a0, 4, 3);
        axi_reset_at(p0, 2);
      join
      axi_idle();

      check_register(REG_HEIGHT, 32'h1, "HEIGHT after both resets");
      check_register(REG_DILATION, 32'h0, "DILATION after both resets");
      check_register(REG_SHIFT, 32'h0, "SHIFT after both resets");
      check_register(REG_STATUS, 32'h0, "STATUS after both resets");
      check_counters(0, 0, 0, "after both resets");
      wait_cycles(300);
      check_register(REG_STATUS, 32'h0, "STATUS with rows stored and nothing committed");
      configure(3, rand_below(64), rand_below(16));
      wait_drained(4000);
      check_stream_restart();
      report_frames();
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: reflate
  // --------------------------------------------------------------------------
  task automatic test_reflate();
    logic [31:0] status;
    int          a0;

    watchdog_edges = clk_edges + 40000;

    // Reference rows held until the target is more than five rows ahead
    set_traffic(0, 60, 100, 0, 0);
    ref_hold_rows = 6;
    configure(8, 'h3F, 5);
    add_rows(8);
    wait_drained(8000);
    ref_hold_rows = 0;

    // Next set written field by field while its rows are stored
    set_traffic(0, 0, 100, 0, 0);
    configure(6, 'h00, 2);
    add_rows(11);
    wait_not_pending(4000);
    while (tgt_next < (next_first_row + 5) * WIDTH)
      wait_cycles(16);
    read_status(status);
    if ((status & STATUS_BUSY) == 0)
      report_error("hazard case: the frame before had ended when its successor's set was written");
    axi_write(REG_HEIGHT, 5);
    wait_cycles(150);
    axi_write(REG_DILATION, 'h3B);
    wait_cycles(150);
    axi_write(REG_SHIFT, 11);
    wait_cycles(100);
    commit(1'b1);
    wait_drained(8000);

    // Rows stored after a core reset wait for COMMIT
    wait_cycles(20);
    report_frames();
    a0 = clk_edges + 3;
    core_reset_at(a0, 4, 3);
    wait_cycles(1500);
    check_register(REG_STATUS, 32'h0, "STATUS with rows stored and nothing committed after reset");
    configure(3, 'h26, 9);
    wait_drained(4000);
    check_stream_restart();
    report_frames();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    tgt_valid = 1'b0;
    tgt_data = '0;
    ref_valid = 1'b0;
    ref_data = '0;
    cost_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    errors = 0;
    first_error = "";
    detail_printed = 0;
    watchdog_edges = 0;
    last_progress_edge = 0;
    window_count = 0;
    check_on = 1'b0;
    axi_monitor_on = 1'b0;
    tgt_fired = 1'b0;
    ref_fired = 1'b0;
    ref_hold_rows = 0;
    axi_aw_count = 0;
    axi_w_count = 0;
    axi_b_count = 0;
    axi_ar_count = 0;
    axi_r_count = 0;
    last_aw_edge = 0;
    last_w_edge = 0;
    last_ar_edge = 0;
    last_cost_edge = -1;
    x1_reached = 0;
    reg_height = 1;
    reg_dilation = 0;
    reg_shift = 0;
    total_frames = 0;
    total_pixels = 0;
    total_beats = 0;
    set_traffic(0, 0, 100, 0, 0);
    restart_streams(32'h7FFF_FFFF);

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h9E37_79B9 ^ seed;
    if (rng_state == 0)
      rng_state = 1;

    // Both resets from the start; nothing is judged before they act
    wait_cycles(10);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(12);
    axi_idle();
    check_on = 1'b1;
    axi_monitor_on = 1'b1;
    stream_from = 0;
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":   test_workload();
      "stalls":     test_stalls();
      "heights":    test_heights();
      "backtoback": test_backtoback();
      "dil1":       test_dil1();
      "refvalid":   test_refvalid();
      "distinct":   test_distinct();
      "axi":        test_axi();
      "reset_core": test_reset_core();
      "reset_axi":  test_reset_axi();
      "reset_both": test_reset_both();
      "reflate":    test_reflate();
      default:      fail_now($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    total_frames = total_frames + chk_frame;
    $display("summary: test %s, %0d frames and %0d beats checked, %0d clk cycles, %0d errors",
             test_name, total_frames, total_beats, clk_edges, errors);
    if (errors != 0)
      $display("BENCH FAIL %s", first_error);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
