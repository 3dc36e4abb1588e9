// ----------------------------------------------------------------------------
// corr_collector.v: group buffers and cost stream output
// ----------------------------------------------------------------------------

module corr_collector (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_rst_n,
  input  wire         scan_en,

  input  wire [3:0]   tap_valid,
  input  wire [63:0]  tap_cost,

  input  wire         issue,
  input  wire         issue_last_of_row,
  input  wire         issue_last_of_frame,
  input  wire         issue_frees,

  output wire         cost_valid,
  input  wire         cost_ready,
  output wire [255:0] cost_data,

  output reg          group_done,
  output reg          row_done,
  output reg          frame_done,
  output reg          row_frees,
  output reg          pixel_done,
  output reg          stall
);

  // --------------------------------------------------------------------------
  // Tap capture next to each slice
  // --------------------------------------------------------------------------
  reg [3:0]  capture_valid;
  reg [63:0] capture_cost;

  always @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
    end else begin
      capture_valid <= tap_valid;
    end
  end

  always @(posedge clk) begin
    capture_cost <= tap_cost;
  end

  // --------------------------------------------------------------------------
  // Group flags, recorded at issue in buffer order
  // --------------------------------------------------------------------------
  reg [1:0] issue_buffer;
  reg [2:0] flag_last_of_row;
  reg [2:0] flag_last_of_frame;
  reg [2:0] flag_frees;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_buffer <= 2'd0;
    end else if (issue) begin
      issue_buffer <= (issue_buffer == 2'd2) ? 2'd0 : issue_buffer + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      flag_last_of_row[issue_buffer]   <= issue_last_of_row;
      flag_last_of_frame[issue_buffer] <= issue_last_of_frame;
      flag_frees[issue_buffer]         <= issue_frees;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer fill, 25 taps per pixel from each slice in order
  // --------------------------------------------------------------------------
  // Three group buffers of four pixels, pixel 4 g + s from slice s
  wire [11:0]   pixel_set;
  wire [4799:0] buffer_costs;

  genvar slice;
  genvar group;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : fill
      reg  [4:0] tap;
      reg  [1:0] buffer;
      wire       last_tap = capture_valid[slice] & (tap == 5'd24);

      always @(posedge clk) begin
        if (!rst_n) begin
          tap    <= 5'd0;
          buffer <= 2'd0;
        end else if (last_tap) begin
          tap    <= 5'd0;
          buffer <= (buffer == 2'd2) ? 2'd0 : buffer + 2'd1;
        end else if (capture_valid[slice]) begin
          tap <= tap + 5'd1;
        end
      end

      // Costs shift in at tap 24 and reach their place after 25 taps
      for (group = 0; group < 3; group = group + 1) begin : pixel
        wire        gated_clk;
        reg [399:0] costs;

        corr_icg u_icg (
          .clk         (clk),
          .enable      (capture_valid[slice] & (buffer == group)),
          .scan_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk) begin
          costs <= {capture_cost[16*slice+15:16*slice], costs[399:16]};
        end

        assign pixel_set[4*group+slice]             = last_tap & (buffer == group);
        assign buffer_costs[400*(4*group+slice)+:400] = costs;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Output, pixels in slice order, two beats each
  // --------------------------------------------------------------------------
  reg [11:0] pixel_ready;
  reg [1:0]  output_buffer;
  reg [1:0]  output_pixel;
  reg        output_beat;

  wire [3:0] buffer_ready = (output_buffer == 2'd0) ? pixel_ready[3:0] :
                            (output_buffer == 2'd1) ? pixel_ready[7:4] :
                                                      pixel_ready[11:8];

  wire group_ready;
  wire push_ready;
  wire push      = group_ready & push_ready;
  wire pixel_end = output_beat;
  wire group_end = output_beat & (output_pixel == 2'd3);

  assign group_ready = &buffer_ready;

  // A buffer is released once its last beat has entered the cost skid
  wire        group_sent  = push & group_end;
  wire [11:0] pixel_clear = {{4{group_sent & (output_buffer == 2'd2)}},
                             {4{group_sent & (output_buffer == 2'd1)}},
                             {4{group_sent & (output_buffer == 2'd0)}}};

  always @(posedge clk) begin
    if (!rst_n) begin
      pixel_ready   <= 12'd0;
      output_buffer <= 2'd0;
      output_pixel  <= 2'd0;
      output_beat   <= 1'b0;
    end else begin
      pixel_ready <= (pixel_ready | pixel_set) & ~pixel_clear;
      if (push) begin
        output_beat <= ~output_beat;
        if (pixel_end) begin
          output_pixel <= output_pixel + 2'd1;
        end
        if (group_end) begin
          output_buffer <= (output_buffer == 2'd2) ? 2'd0 : output_buffer + 2'd1;
        end
      end
    end
  end

  reg [399:0] pixel_costs;

  always @(*) begin
    case ({output_buffer, output_pixel})
      4'd0:    pixel_costs = buffer_costs[400*0+399:400*0];
      4'd1:    pixel_costs = buffer_costs[400*1+399:400*1];
      4'd2:    pixel_costs = buffer_costs[400*2+399:400*2];
      4'd3:    pixel_costs = buffer_costs[400*3+399:400*3];
      4'd4:    pixel_costs = buffer_costs[400*4+399:400*4];
      4'd5:    pixel_costs = buffer_costs[400*5+399:400*5];
      4'd6:    pixel_costs = buffer_costs[400*6+399:400*6];
      4'd7:    pixel_costs = buffer_costs[400*7+399:400*7];
      4'd8:    pixel_costs = buffer_costs[400*8+399:400*8];
      4'd9:    pixel_costs = buffer_costs[400*9+399:400*9];
      4'd10:   pixel_costs = buffer_costs[400*10+399:400*10];
      default: pixel_costs = buffer_costs[400*11+399:400*11];
    endcase
  end

  // Beat 1 carries taps 16 to 24 with its upper 112 bits zero
  wire [255:0] beat_data = output_beat ? {112'd0, pixel_costs[399:256]} : pixel_costs[255:0];

  wire row_end   = group_end & flag_last_of_row[output_buffer];
  wire frame_end = group_end & flag_last_of_frame[output_buffer];
  wire frees     = group_end & flag_frees[output_buffer];

  // --------------------------------------------------------------------------
  // Cost skid register; completion flags travel with the last beat
  // --------------------------------------------------------------------------
  wire [4:0] port_flags;

  corr_skid #(
    .WIDTH (261)
  ) u_skid (
    .clk          (clk),
    .rst_n        (port_rst_n),
    .ready_enable (1'b1),
    .scan_en      (scan_en),
    .in_valid     (group_ready),
    .in_ready     (push_ready),
    .in_data      ({frees, frame_end, row_end, group_end, pixel_end, beat_data}),
    .out_valid    (cost_valid),
    .out_ready    (cost_ready),
    .out_data     ({port_flags, cost_data})
  );

  // --------------------------------------------------------------------------
  // Events at the cost port
  // --------------------------------------------------------------------------
  wire port_fire = cost_valid & cost_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      pixel_done <= 1'b0;
      group_done <= 1'b0;
      row_done   <= 1'b0;
      frame_done <= 1'b0;
      row_frees  <= 1'b0;
      stall      <= 1'b0;
    end else begin
      pixel_done <= port_fire & port_flags[0];
      group_done <= port_fire & port_flags[1];
      row_done   <= port_fire & port_flags[2];
      frame_done <= port_fire & port_flags[3];
      row_frees  <= port_fire & port_flags[4];
      stall      <= cost_valid & ~cost_ready;
    end
  end

endmodule
