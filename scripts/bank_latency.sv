// ----------------------------------------------------------------------------
// bank_latency.sv: harness measuring bank read latency per bank
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bank_latency;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int WIDTH    = 64;
  localparam int HEIGHT   = 5;
  localparam int DILATION = 'h34;
  localparam int BEATS    = 2 * WIDTH * HEIGHT;
  localparam int LIMIT    = 20000;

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
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire  [11:0]  scan_out;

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
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'h000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_in       (12'h000),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  int edges;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    edges = 0;
    forever begin
      #0.5;
      edges = edges + 1;
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Slice ports
  // --------------------------------------------------------------------------
  wire [3:0] request_valid;
  wire [3:0] request_zero;
  wire [5:0] request_col[4];
  wire [3:0] response_valid;

  assign request_valid = {dut.u_slice3.rdreq_valid, dut.u_slice2.rdreq_valid,
                          dut.u_slice1.rdreq_valid, dut.u_slice0.rdreq_valid};
  assign request_zero = {dut.u_slice3.rdreq_zero, dut.u_slice2.rdreq_zero,
                         dut.u_slice1.rdreq_zero, dut.u_slice0.rdreq_zero};
  assign request_col[0] = dut.u_slice0.rdreq_col;
  assign request_col[1] = dut.u_slice1.rdreq_col;
  assign request_col[2] = dut.u_slice2.rdreq_col;
  assign request_col[3] = dut.u_slice3.rdreq_col;
  assign response_valid = {dut.u_slice3.rdrsp_valid, dut.u_slice2.rdrsp_valid,
                           dut.u_slice1.rdrsp_valid, dut.u_slice0.rdrsp_valid};

  // --------------------------------------------------------------------------
  // Latency per bank
  // --------------------------------------------------------------------------
  // A request is sampled by the top one edge after its port flop loads (E1),
  // and the response by the slice's input register (E9), so the latency is
  // the difference of the two sampling edges plus one.
  int request_edge[4][$];
  int request_bank[4][$];
  bit request_shared[4][$];
  int reads[8];
  int shortest[8];
  int longest[8];
  int zero_reads;
  int shared_reads;
  int orphan_responses;
  bit measuring;

  always @(posedge clk) begin
    if (measuring) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (response_valid[slice]) begin
          if (request_edge[slice].size() == 0)
            orphan_responses = orphan_responses + 1;
          else begin
            int latency;
            int bank;

            latency = edges - request_edge[slice].pop_front() + 1;
            bank = request_bank[slice].pop_front();
            if (request_shared[slice].pop_front())
              shared_reads = shared_reads + 1;
            else if (bank < 0)
              zero_reads = zero_reads + 1;
            else begin
              reads[bank] = reads[bank] + 1;
              if (latency < shortest[bank])
                shortest[bank] = latency;
              if (latency > longest[bank])
                longest[bank] = latency;
            end
          end
        end

        // Two slices on one bank in one cycle contend, so their reads are not counted
        if (request_valid[slice]) begin
          bit shared;

          shared = 1'b0;
          for (int other = 0; other < 4; other++)
            if (other != slice && request_valid[other] && !request_zero[other] && !request_zero[slice]
                && request_col[other][2:0] == request_col[slice][2:0])
              shared = 1'b1;
          request_edge[slice].push_back(edges);
          request_bank[slice].push_back(request_zero[slice] ? -1 : int'(request_col[slice][2:0]));
          request_shared[slice].push_back(shared);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------
  int tgt_sent;
  int ref_sent;
  int cost_beats;
  bit tgt_ready_sampled;
  bit ref_ready_sampled;
  bit streaming;

  always @(negedge clk) begin
    if (tgt_valid && tgt_ready_sampled)
      tgt_sent = tgt_sent + 1;
    if (ref_valid && ref_ready_sampled)
      ref_sent = ref_sent + 1;
    tgt_valid = streaming && tgt_sent < WIDTH * HEIGHT;
    ref_valid = streaming && ref_sent < WIDTH * HEIGHT;
    tgt_data = {8{tgt_sent * 32'h9E37_79B9 + 32'h1234_5678}};
    ref_data = {8{ref_sent * 32'h85EB_CA6B + 32'h0F0F_3C3C}};
  end

  always @(posedge clk) begin
    tgt_ready_sampled = tgt_ready;
    ref_ready_sampled = ref_ready;
    if (streaming && cost_valid && cost_ready)
      cost_beats = cost_beats + 1;
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;

    @(negedge clk);
    while (axi_clk)
      @(negedge clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wready)
        data_done = 1'b1;
      #0.25;
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      waited = waited + 1;
      if (waited > 100) begin
        $display("HARNESS FAIL register write to 0x%03x not accepted", address);
        $finish;
      end
    end
    repeat (4)
      @(posedge axi_clk);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    tgt_valid = 1'b0;
    ref_valid = 1'b0;
    tgt_data = '0;
    ref_data = '0;
    cost_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    streaming = 1'b0;
    measuring = 1'b0;
    tgt_sent = 0;
    ref_sent = 0;
    cost_beats = 0;
    zero_reads = 0;
    shared_reads = 0;
    orphan_responses = 0;
    for (int bank = 0; bank < 8; bank++) begin
      reads[bank] = 0;
      shortest[bank] = 1 << 30;
      longest[bank] = 0;
    end

    repeat (10)
      @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (12)
      @(posedge clk);
    measuring = 1'b1;

    write_register(12'h008, HEIGHT);
    write_register(12'h00C, DILATION);
    write_register(12'h010, 0);
    write_register(12'h004, 1);
    streaming = 1'b1;

    while (cost_beats < BEATS && edges < LIMIT)
      @(posedge clk);
    repeat (40)
      @(posedge clk);
    if (cost_beats < BEATS) begin
      $display("HARNESS FAIL %0d of %0d cost beats after %0d cycles", cost_beats, BEATS, LIMIT);
      $finish;
    end

    for (int bank = 0; bank < 8; bank++)
      $display("bank %0d reads %0d min %0d max %0d", bank, reads[bank], reads[bank] ? shortest[bank] : 0, longest[bank]);
    $display("zero reads %0d contended reads %0d orphan responses %0d", zero_reads, shared_reads, orphan_responses);
    for (int slice = 0; slice < 4; slice++)
      if (request_edge[slice].size() != 0)
        $display("slice %0d: %0d requests never answered", slice, request_edge[slice].size());
    $display("HARNESS DONE");
    $finish;
  end

endmodule
