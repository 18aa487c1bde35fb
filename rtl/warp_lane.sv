// Warp lane

module warp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_stall,

  input  logic        group_valid,
  input  logic [8:0]  group_y,
  input  logic [5:0]  group_wx,
  input  logic [31:0] group_nibbles,
  input  logic        group_buffer,

  input  logic [33:0] node_top,
  input  logic [33:0] node_bottom,

  output logic        req_valid,
  output logic        req_w0_valid,
  output logic [2:0]  req_w0_bank,
  output logic [8:0]  req_w0_addr,
  output logic [31:0] req_w0_data,
  output logic        req_w1_valid,
  output logic [2:0]  req_w1_bank,
  output logic [8:0]  req_w1_addr,
  output logic [31:0] req_w1_data,

  output logic        clamp_pulse,
  output logic        lane_idle
);

  // Interpolate and round one axis
  function automatic logic [8:0] rounded_shift(
    input logic [16:0] top_sum,
    input logic [16:0] bottom_sum,
    input logic [3:0]  top_weight,
    input logic [2:0]  bottom_weight
  );
    logic signed [20:0] top_wide;
    logic signed [20:0] bottom_wide;
    logic signed [20:0] top_first;
    logic signed [20:0] top_second;
    logic signed [20:0] top_third;
    logic signed [20:0] bottom_first;
    logic signed [20:0] bottom_second;
    logic signed [20:0] bottom_third;
    logic signed [20:0] total;
    top_wide = 21'(signed'(top_sum));
    bottom_wide = 21'(signed'(bottom_sum));

    // Weight 8 only occurs alone, so it shares an operand with weight 1.
    if (top_weight[3]) begin
      top_first = top_wide <<< 3;
    end else if (top_weight[0]) begin
      top_first = top_wide;
    end else begin
      top_first = '0;
    end
    top_second = top_weight[1] ? (top_wide <<< 1) : '0;
    top_third = top_weight[2] ? (top_wide <<< 2) : '0;
    bottom_first = bottom_weight[0] ? bottom_wide : '0;
    bottom_second = bottom_weight[1] ? (bottom_wide <<< 1) : '0;
    bottom_third = bottom_weight[2] ? (bottom_wide <<< 2) : '0;
    total = top_first + top_second + top_third + bottom_first + bottom_second + bottom_third + 21'sd2048;

    rounded_shift = 9'(total >>> 12);
  endfunction

  // Flag nonzero pixels from left
  function automatic logic [7:0] prefix_nonzero(input logic [31:0] nibbles);
    logic seen;
    seen = 1'b0;
    for (int pixel = 0; pixel < 8; pixel++) begin
      seen = seen | (nibbles[4*pixel +: 4] != 4'd0);
      prefix_nonzero[pixel] = seen;
    end
  endfunction

  // Flag nonzero pixels from right
  function automatic logic [7:0] suffix_nonzero(input logic [31:0] nibbles);
    logic seen;
    seen = 1'b0;
    for (int pixel = 7; pixel >= 0; pixel--) begin
      seen = seen | (nibbles[4*pixel +: 4] != 4'd0);
      suffix_nonzero[pixel] = seen;
    end
  endfunction

  // Take the larger nibbles
  function automatic logic [31:0] nibble_max(
    input logic [31:0] first,
    input logic [31:0] second
  );
    for (int pixel = 0; pixel < 8; pixel++) begin
      if (first[4*pixel +: 4] > second[4*pixel +: 4]) begin
        nibble_max[4*pixel +: 4] = first[4*pixel +: 4];
      end else begin
        nibble_max[4*pixel +: 4] = second[4*pixel +: 4];
      end
    end
  endfunction

  logic        advance;
  logic        stage2_clock;
  logic        stage3_clock;
  logic        spill_clock;
  logic        deferred_clock;
  logic        request_w0_clock;
  logic        request_w1_clock;

  logic        stage2_valid;
  logic [8:0]  stage2_y;
  logic [5:0]  stage2_wx;
  logic [31:0] stage2_nibbles;
  logic        stage2_buffer;
  logic [3:0]  stage2_top_weight;
  logic [2:0]  stage2_bottom_weight;
  logic [8:0]  rounded_x;
  logic [8:0]  rounded_y;

  logic        stage3_valid;
  logic [8:0]  stage3_y;
  logic [5:0]  stage3_wx;
  logic [31:0] stage3_nibbles;
  logic        stage3_buffer;
  logic [8:0]  stage3_rounded_x;
  logic [8:0]  stage3_rounded_y;

  logic        above_x;
  logic        below_x;
  logic        above_y;
  logic        below_y;
  logic        clamped_x;
  logic        shift_right;
  logic [5:0]  word_left;
  logic [5:0]  word_right;
  logic [5:0]  first_word;
  logic [5:0]  second_word;
  logic [2:0]  nibble_offset;
  logic [63:0] shifted;
  logic [31:0] first_data;
  logic [31:0] second_data;
  logic [7:0]  nonzero_up_to;
  logic [7:0]  nonzero_from;
  logic        first_nonzero;
  logic        second_nonzero;
  logic [8:0]  row_free;
  logic [8:0]  row_down;
  logic [8:0]  row_up;
  logic [6:0]  target_row;
  logic        target_row_inside;
  logic        spill_row_match;
  logic        first_keep;
  logic        second_keep;
  logic        merge;
  logic [31:0] merged;

  logic        spill_valid;
  logic        spill_buffer;
  logic [6:0]  spill_row;
  logic [3:0]  spill_word;
  logic [31:0] spill_data;
  logic        spill_left;
  logic        spill_defer;

  logic        deferred_valid;
  logic        deferred_buffer;
  logic [6:0]  deferred_row;
  logic [3:0]  deferred_word;
  logic [31:0] deferred_data;
  logic        deferred_next;

  logic        request_w0_next;
  logic        request_w0_spill;
  logic        request_w1_next;
  logic        request_w1_spill;

  // Freeze all stages on stall
  assign advance = ~lane_stall;

  // Register group and row weights
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= group_valid;
    end
  end

  clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (group_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clock)
  );

  always_ff @(posedge stage2_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage2_y <= '0;
      stage2_wx <= '0;
      stage2_nibbles <= '0;
      stage2_buffer <= 1'b0;
      stage2_top_weight <= '0;
      stage2_bottom_weight <= '0;
    end else if (advance) begin
      stage2_y <= group_y;
      stage2_wx <= group_wx;
      stage2_nibbles <= group_nibbles;
      stage2_buffer <= group_buffer;
      stage2_top_weight <= 4'd8 - {1'b0, group_y[2:0]};
      stage2_bottom_weight <= group_y[2:0];
    end
  end

  // Interpolate both axes
  assign rounded_x = rounded_shift(node_top[16:0], node_bottom[16:0], stage2_top_weight, stage2_bottom_weight);
  assign rounded_y = rounded_shift(node_top[33:17], node_bottom[33:17], stage2_top_weight, stage2_bottom_weight);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
    end
  end

  clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clock)
  );

  always_ff @(posedge stage3_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage3_y <= '0;
      stage3_wx <= '0;
      stage3_nibbles <= '0;
      stage3_buffer <= 1'b0;
      stage3_rounded_x <= '0;
      stage3_rounded_y <= '0;
    end else if (advance) begin
      stage3_y <= stage2_y;
      stage3_wx <= stage2_wx;
      stage3_nibbles <= stage2_nibbles;
      stage3_buffer <= stage2_buffer;
      stage3_rounded_x <= rounded_x;
      stage3_rounded_y <= rounded_y;
    end
  end

  // Classify shifts against clamp range
  assign above_x = ~stage3_rounded_x[8] & (stage3_rounded_x[7:0] > 8'd8);
  assign below_x = stage3_rounded_x[8] & (stage3_rounded_x[7:0] < 8'hF8);
  assign above_y = ~stage3_rounded_y[8] & (stage3_rounded_y[7:0] > 8'd8);
  assign below_y = stage3_rounded_y[8] & (stage3_rounded_y[7:0] < 8'hF8);

  // Count clamped groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_pulse <= 1'b0;
    end else begin
      clamp_pulse <= advance & stage3_valid & (above_x | below_x | above_y | below_y);
    end
  end

  // Find the first word
  assign word_left = stage3_wx - 6'd1;
  assign word_right = stage3_wx + 6'd1;
  assign shift_right = ~stage3_rounded_x[8] & (stage3_rounded_x[7:3] != 5'd0);

  always_comb begin
    if (stage3_rounded_x[8]) begin
      first_word = word_left;
    end else if (shift_right) begin
      first_word = word_right;
    end else begin
      first_word = stage3_wx;
    end
  end

  assign second_word = first_word + 6'd1;

  // Shift the group into words. The shifter takes the raw offset bits and a
  // clamped shift falls back to the unshifted group, which keeps the clamp
  // off the shifter's select path.
  assign clamped_x = above_x | below_x;
  assign nibble_offset = stage3_rounded_x[2:0];
  assign shifted = {32'd0, stage3_nibbles} << {nibble_offset, 2'b00};
  assign first_data = clamped_x ? stage3_nibbles : shifted[31:0];
  assign second_data = shifted[63:32];

  // Find the all-zero words
  assign nonzero_up_to = prefix_nonzero(stage3_nibbles);
  assign nonzero_from = suffix_nonzero(stage3_nibbles);
  assign first_nonzero = clamped_x ? nonzero_up_to[7] : nonzero_up_to[3'd7 - nibble_offset];
  assign second_nonzero = ~clamped_x & (nibble_offset != 3'd0) & nonzero_from[3'd0 - nibble_offset];

  // Move the row. Each clamp case is tested against the tile and the spill
  // word in parallel, so that the clamp only selects.
  assign row_free = stage3_y + {{4{stage3_rounded_y[4]}}, stage3_rounded_y[4:0]};
  assign row_down = stage3_y + 9'd8;
  assign row_up = stage3_y - 9'd8;

  always_comb begin
    if (above_y) begin
      target_row = row_down[6:0];
      target_row_inside = (row_down[8:7] == 2'b00);
      spill_row_match = (spill_row == row_down[6:0]);
    end else if (below_y) begin
      target_row = row_up[6:0];
      target_row_inside = (row_up[8:7] == 2'b00);
      spill_row_match = (spill_row == row_up[6:0]);
    end else begin
      target_row = row_free[6:0];
      target_row_inside = (row_free[8:7] == 2'b00);
      spill_row_match = (spill_row == row_free[6:0]);
    end
  end

  // Drop outside and empty words
  assign first_keep = stage3_valid & target_row_inside & (first_word[5:4] == 2'b00) & first_nonzero;
  assign second_keep = stage3_valid & target_row_inside & (second_word[5:4] == 2'b00) & second_nonzero;

  // Merge spill into first word
  assign merge = spill_valid & first_keep & spill_row_match & (spill_word == first_word[3:0]);
  assign merged = nibble_max(first_data, spill_data);
  assign spill_left = spill_valid & ~merge;

  // Defer an unmerged spill word that shares the first word's bank by one
  // cycle, so that the two rows of that bank go out in consecutive requests
  // instead of colliding in one. A deferred word always goes out next.
  assign spill_defer = first_keep & ~deferred_valid & spill_left & (spill_word[2:0] == first_word[2:0]);

  always_comb begin
    request_w0_next = first_keep | spill_left;
    request_w0_spill = ~first_keep;
    request_w1_next = deferred_valid | (spill_left & first_keep & ~spill_defer);
    request_w1_spill = ~deferred_valid;
    deferred_next = spill_defer | (deferred_valid & first_keep & spill_left);
  end

  // Load the request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_w0_valid <= 1'b0;
      req_w1_valid <= 1'b0;
    end else if (advance) begin
      req_valid <= request_w0_next | request_w1_next;
      req_w0_valid <= request_w0_next;
      req_w1_valid <= request_w1_next;
    end
  end

  clock_gate u_request_w0_gate (
    .clk       (clk),
    .enable    (request_w0_next),
    .scan_en   (scan_en),
    .gated_clk (request_w0_clock)
  );

  always_ff @(posedge request_w0_clock or negedge rst_n) begin
    if (!rst_n) begin
      req_w0_bank <= '0;
      req_w0_addr <= '0;
      req_w0_data <= '0;
    end else if (advance) begin
      if (request_w0_spill) begin
        req_w0_bank <= spill_word[2:0];
        req_w0_addr <= {spill_buffer, spill_row, spill_word[3]};
        req_w0_data <= spill_data;
      end else begin
        req_w0_bank <= first_word[2:0];
        req_w0_addr <= {stage3_buffer, target_row, first_word[3]};
        if (merge) begin
          req_w0_data <= merged;
        end else begin
          req_w0_data <= first_data;
        end
      end
    end
  end

  clock_gate u_request_w1_gate (
    .clk       (clk),
    .enable    (request_w1_next),
    .scan_en   (scan_en),
    .gated_clk (request_w1_clock)
  );

  always_ff @(posedge request_w1_clock or negedge rst_n) begin
    if (!rst_n) begin
      req_w1_bank <= '0;
      req_w1_addr <= '0;
      req_w1_data <= '0;
    end else if (advance) begin
      if (request_w1_spill) begin
        req_w1_bank <= spill_word[2:0];
        req_w1_addr <= {spill_buffer, spill_row, spill_word[3]};
        req_w1_data <= spill_data;
      end else begin
        req_w1_bank <= deferred_word[2:0];
        req_w1_addr <= {deferred_buffer, deferred_row, deferred_word[3]};
        req_w1_data <= deferred_data;
      end
    end
  end

  // Hold the spill word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
    end else if (advance) begin
      spill_valid <= second_keep;
    end
  end

  clock_gate u_spill_gate (
    .clk       (clk),
    .enable    (second_keep),
    .scan_en   (scan_en),
    .gated_clk (spill_clock)
  );

  always_ff @(posedge spill_clock or negedge rst_n) begin
    if (!rst_n) begin
      spill_buffer <= 1'b0;
      spill_row <= '0;
      spill_word <= '0;
      spill_data <= '0;
    end else if (advance) begin
      spill_buffer <= stage3_buffer;
      spill_row <= target_row;
      spill_word <= second_word[3:0];
      spill_data <= second_data;
    end
  end

  // Hold the deferred word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
    end else if (advance) begin
      deferred_valid <= deferred_next;
    end
  end

  clock_gate u_deferred_gate (
    .clk       (clk),
    .enable    (deferred_next),
    .scan_en   (scan_en),
    .gated_clk (deferred_clock)
  );

  always_ff @(posedge deferred_clock or negedge rst_n) begin
    if (!rst_n) begin
      deferred_buffer <= 1'b0;
      deferred_row <= '0;
      deferred_word <= '0;
      deferred_data <= '0;
    end else if (advance) begin
      deferred_buffer <= spill_buffer;
      deferred_row <= spill_row;
      deferred_word <= spill_word;
      deferred_data <= spill_data;
    end
  end

  assign lane_idle = ~stage2_valid & ~stage3_valid & ~spill_valid & ~deferred_valid & ~req_valid;

  // Check the request rule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!req_valid || (req_w0_valid || req_w1_valid));
    end
  end

endmodule
