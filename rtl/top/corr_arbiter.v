// ----------------------------------------------------------------------------
// corr_arbiter.v: request capture, queues and one-cycle bank grant
// ----------------------------------------------------------------------------

module corr_arbiter (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [3:0]  rdreq_valid,
  input  wire [15:0] rdreq_slot,
  input  wire [23:0] rdreq_col,
  input  wire [3:0]  rdreq_zero,
  output reg  [3:0]  rdreq_credit,

  output wire [7:0]  request_set,
  input  wire        offer_valid,
  input  wire [2:0]  offer_bank,
  input  wire [6:0]  offer_word,

  output reg  [7:0]  bank_enable,
  output reg  [7:0]  bank_write,
  output wire [55:0] bank_word,
  output reg  [3:0]  grant_valid,
  output reg  [11:0] grant_bank
);

  // --------------------------------------------------------------------------
  // E1 capture and E2 queues
  // --------------------------------------------------------------------------
  reg [3:0]  capture_valid;
  reg [15:0] capture_slot;
  reg [23:0] capture_col;
  reg [3:0]  capture_zero;

  always @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
    end else begin
      capture_valid <= rdreq_valid;
    end
  end

  always @(posedge clk) begin
    capture_slot <= rdreq_slot;
    capture_col  <= rdreq_col;
    capture_zero <= rdreq_zero;
  end

  wire [3:0]  grant;
  wire [3:0]  head_valid;
  wire [3:0]  head_zero;
  wire [15:0] head_slot;
  wire [23:0] head_col;
  wire [31:0] head_bank;

  genvar slice;
  genvar bank;

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : queue
      corr_request_queue #(
        .WIDTH (11)
      ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (capture_valid[slice]),
        .push_data  ({capture_zero[slice], capture_slot[4*slice+3:4*slice], capture_col[6*slice+5:6*slice]}),
        .pop        (grant[slice]),
        .head_valid (head_valid[slice]),
        .head_data  ({head_zero[slice], head_slot[4*slice+3:4*slice], head_col[6*slice+5:6*slice]})
      );

      // Bank wanted by the head, none for an out-of-frame tap
      wire wants_bank = head_valid[slice] & ~head_zero[slice];

      for (bank = 0; bank < 8; bank = bank + 1) begin : decode
        assign head_bank[8*slice+bank] = wants_bank & (head_col[6*slice+2:6*slice] == bank);
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Bank grant
  // --------------------------------------------------------------------------
  function [3:0] round_robin;
    input [1:0] first;
    input [3:0] request;
    integer step;
    reg [1:0] candidate;
    reg       found;
    begin
      round_robin = 4'd0;
      found       = 1'b0;
      for (step = 0; step < 4; step = step + 1) begin
        candidate = first + step[1:0];
        if (request[candidate] && !found) begin
          round_robin[candidate] = 1'b1;
          found = 1'b1;
        end
      end
    end
  endfunction

  wire [31:0] bank_win;
  wire [3:0]  slice_won;
  wire [7:0]  offer_hot;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : arbitration
      reg  [1:0] first;
      reg  [6:0] word;
      wire [3:0] request = {head_bank[24+bank], head_bank[16+bank], head_bank[8+bank], head_bank[bank]};
      wire [3:0] win     = round_robin(first, request);

      assign offer_hot[bank]            = offer_valid & (offer_bank == bank);
      assign request_set[bank]          = |request;
      assign bank_win[4*bank+3:4*bank]  = win;
      assign bank_word[7*bank+6:7*bank] = word;

      // The slice after the winner comes first next time
      always @(posedge clk) begin
        if (!rst_n) begin
          first <= 2'd0;
        end else if (win[0]) begin
          first <= 2'd1;
        end else if (win[1]) begin
          first <= 2'd2;
        end else if (win[2]) begin
          first <= 2'd3;
        end else if (win[3]) begin
          first <= 2'd0;
        end
      end

      // E3 bank address; the write only ever takes a bank that no head wants
      always @(posedge clk) begin
        word <= ({7{offer_hot[bank]}} & offer_word) |
                ({7{win[0]}} & {head_slot[3:0], head_col[5:3]}) |
                ({7{win[1]}} & {head_slot[7:4], head_col[11:9]}) |
                ({7{win[2]}} & {head_slot[11:8], head_col[17:15]}) |
                ({7{win[3]}} & {head_slot[15:12], head_col[23:21]});
      end
    end

    for (slice = 0; slice < 4; slice = slice + 1) begin : grant_slice
      assign slice_won[slice] = bank_win[slice] | bank_win[4+slice] | bank_win[8+slice] | bank_win[12+slice] |
                                bank_win[16+slice] | bank_win[20+slice] | bank_win[24+slice] | bank_win[28+slice];

      // An out-of-frame tap is granted as soon as it reaches the head
      assign grant[slice] = head_valid[slice] & (head_zero[slice] | slice_won[slice]);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // E3 registers and credit return
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      bank_enable  <= 8'd0;
      bank_write   <= 8'd0;
      grant_valid  <= 4'd0;
      rdreq_credit <= 4'd0;
    end else begin
      bank_enable  <= request_set | offer_hot;
      bank_write   <= offer_hot;
      grant_valid  <= grant;
      rdreq_credit <= grant_valid;
    end
  end

  always @(posedge clk) begin
    grant_bank <= {head_col[20:18], head_col[14:12], head_col[8:6], head_col[2:0]};
  end

endmodule
