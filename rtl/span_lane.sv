// Span lane

module span_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_stall,

  input  logic        record_valid,
  input  logic [61:0] record_fields,
  input  logic        record_buffer,
  input  logic [1:0]  record_top_select,
  input  logic [1:0]  record_bottom_select,
  output logic        record_ready,

  output logic        lane_idle,
  output logic [2:0]  registers_in_use,

  output logic        group_valid,
  output logic [8:0]  group_y,
  output logic [5:0]  group_wx,
  output logic [4:0]  group_column,
  output logic [31:0] group_nibbles,
  output logic        group_buffer,
  output logic [1:0]  group_top_select,
  output logic [1:0]  group_bottom_select,
  output logic        group_pulse
);

  // Cover pixels between two edges
  function automatic logic [31:0] coverage(
    input logic [6:0] left_offset,
    input logic [7:0] right_end
  );
    logic [4:0] right_part;
    logic [4:0] left_part;
    logic [4:0] amount;
    for (int pixel = 0; pixel < 8; pixel++) begin
      if (right_end[7:4] > 4'(pixel)) begin
        right_part = 5'd16;
      end else if (right_end[7:4] == 4'(pixel)) begin
        right_part = {1'b0, right_end[3:0]};
      end else begin
        right_part = 5'd0;
      end
      if (left_offset[6:4] > 3'(pixel)) begin
        left_part = 5'd16;
      end else if (left_offset[6:4] == 3'(pixel)) begin
        left_part = {1'b0, left_offset[3:0]};
      end else begin
        left_part = 5'd0;
      end
      amount = right_part - left_part;
      if (amount[4]) begin
        coverage[4*pixel +: 4] = 4'd15;
      end else begin
        coverage[4*pixel +: 4] = amount[3:0];
      end
    end
  endfunction

  // Mark a record's row registers
  function automatic logic [2:0] register_mask(input logic [3:0] selects);
    register_mask = 3'b000;
    register_mask[selects[3:2]] = 1'b1;
    register_mask[selects[1:0]] = 1'b1;
  endfunction

  logic        advance;
  logic        pending_clock;
  logic        edge_load;
  logic        edge_clock;
  logic        line_load;
  logic        line_clock;
  logic        span_load;
  logic        span_clock;
  logic        group_clock;

  logic        pending_valid;
  logic [61:0] pending_fields;
  logic [4:0]  pending_tags;

  logic        edge_valid;
  logic [15:0] edge_left;
  logic [15:0] edge_right;
  logic [11:0] edge_step_left;
  logic [11:0] edge_step_right;
  logic [8:0]  edge_y;
  logic [2:0]  edge_rows_left;
  logic [4:0]  edge_tags;
  logic [15:0] stepped_left;
  logic [15:0] stepped_right;

  logic        left_below;
  logic        right_beyond;
  logic        scanline_empty;
  logic [5:0]  scanline_first_wx;
  logic [5:0]  scanline_last_wx;
  logic [6:0]  scanline_left_offset;
  logic [7:0]  scanline_right_end;

  logic        line_valid;
  logic        line_empty;
  logic [8:0]  line_y;
  logic [5:0]  line_first_wx;
  logic [5:0]  line_last_wx;
  logic [6:0]  line_left_offset;
  logic [7:0]  line_right_end;
  logic [4:0]  line_tags;

  logic        span_valid;
  logic [8:0]  span_y;
  logic [5:0]  span_wx;
  logic [4:0]  span_remaining;
  logic        span_first;
  logic        span_last;
  logic [6:0]  span_left_offset;
  logic [7:0]  span_right_end;
  logic [4:0]  span_tags;

  logic [4:0]  group_tags;

  logic        span_take;
  logic        line_useful;
  logic        line_take;
  logic        edge_take;
  logic        edge_step;
  logic [5:0]  line_width;
  logic [6:0]  group_left;
  logic [7:0]  group_right;
  logic [5:0]  span_column;

  // Freeze lane on stall
  assign advance = ~lane_stall;

  // Decide which stages move
  assign span_take = ~span_valid | span_last;
  assign line_useful = line_valid & ~line_empty;
  assign line_take = ~line_valid | line_empty | span_take;
  assign edge_take = ~edge_valid | (line_take & (edge_rows_left == 3'd0));
  assign edge_step = edge_valid & line_take & (edge_rows_left != 3'd0);

  // Accept next record early
  assign record_ready = ~pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (record_valid) begin
      pending_valid <= 1'b1;
    end else if (advance & edge_take) begin
      pending_valid <= 1'b0;
    end
  end

  // Gate the record slot
  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (record_valid),
    .scan_en   (scan_en),
    .gated_clk (pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_fields <= '0;
      pending_tags <= '0;
    end else begin
      pending_fields <= record_fields;
      pending_tags <= {record_buffer, record_top_select, record_bottom_select};
    end
  end

  // Step both edges
  assign stepped_left = edge_left + {{4{edge_step_left[11]}}, edge_step_left};
  assign stepped_right = edge_right + {{4{edge_step_right[11]}}, edge_step_right};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else if (advance & edge_take) begin
      edge_valid <= pending_valid;
    end
  end

  // Gate the edge registers on a load or a step, leaving the stall to the flops
  assign edge_load = (edge_take & pending_valid) | edge_step;

  clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (edge_load),
    .scan_en   (scan_en),
    .gated_clk (edge_clock)
  );

  always_ff @(posedge edge_clock or negedge rst_n) begin
    if (!rst_n) begin
      edge_left <= '0;
      edge_right <= '0;
      edge_step_left <= '0;
      edge_step_right <= '0;
      edge_y <= '0;
      edge_rows_left <= '0;
      edge_tags <= '0;
    end else if (advance) begin
      if (edge_take) begin
        edge_y <= pending_fields[8:0];
        edge_rows_left <= pending_fields[11:9];
        edge_left <= {{3{pending_fields[24]}}, pending_fields[24:12]};
        edge_right <= {{3{pending_fields[37]}}, pending_fields[37:25]};
        edge_step_left <= pending_fields[49:38];
        edge_step_right <= pending_fields[61:50];
        edge_tags <= pending_tags;
      end else begin
        edge_y <= edge_y + 9'd1;
        edge_rows_left <= edge_rows_left - 3'd1;
        edge_left <= stepped_left;
        edge_right <= stepped_right;
      end
    end
  end

  // Find the scanline's groups
  assign left_below = $signed(edge_left) < -16'sd128;
  assign right_beyond = $signed(edge_right) >= 16'sd2176;
  assign scanline_empty = ($signed(edge_right) <= -16'sd128)
                        | ($signed(edge_left) >= 16'sd2176)
                        | ($signed(edge_right) <= $signed(edge_left));

  always_comb begin
    if (left_below) begin
      scanline_first_wx = 6'h3F;
      scanline_left_offset = 7'd0;
    end else begin
      scanline_first_wx = edge_left[12:7];
      scanline_left_offset = edge_left[6:0];
    end
    if (right_beyond) begin
      scanline_last_wx = 6'd16;
      scanline_right_end = 8'd128;
    end else if (edge_right[6:0] == 7'd0) begin
      scanline_last_wx = edge_right[12:7] - 6'd1;
      scanline_right_end = 8'd128;
    end else begin
      scanline_last_wx = edge_right[12:7];
      scanline_right_end = {1'b0, edge_right[6:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else if (advance & line_take) begin
      line_valid <= edge_valid;
    end
  end

  // Gate the line registers on a valid scanline
  assign line_load = line_take & edge_valid;

  clock_gate u_line_gate (
    .clk       (clk),
    .enable    (line_load),
    .scan_en   (scan_en),
    .gated_clk (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      line_empty <= 1'b0;
      line_y <= '0;
      line_first_wx <= '0;
      line_last_wx <= '0;
      line_left_offset <= '0;
      line_right_end <= '0;
      line_tags <= '0;
    end else if (advance) begin
      line_empty <= scanline_empty;
      line_y <= edge_y;
      line_first_wx <= scanline_first_wx;
      line_last_wx <= scanline_last_wx;
      line_left_offset <= scanline_left_offset;
      line_right_end <= scanline_right_end;
      line_tags <= edge_tags;
    end
  end

  // Walk the word columns
  assign line_width = line_last_wx - line_first_wx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else if (advance & span_take) begin
      span_valid <= line_useful;
    end
  end

  // Gate the span registers while a span or a useful line is present
  assign span_load = span_valid | line_useful;

  clock_gate u_span_gate (
    .clk       (clk),
    .enable    (span_load),
    .scan_en   (scan_en),
    .gated_clk (span_clock)
  );

  always_ff @(posedge span_clock or negedge rst_n) begin
    if (!rst_n) begin
      span_y <= '0;
      span_wx <= '0;
      span_remaining <= '0;
      span_first <= 1'b0;
      span_last <= 1'b0;
      span_left_offset <= '0;
      span_right_end <= '0;
      span_tags <= '0;
    end else if (advance) begin
      if (span_take) begin
        if (line_useful) begin
          span_y <= line_y;
          span_wx <= line_first_wx;
          span_remaining <= line_width[4:0];
          span_first <= 1'b1;
          span_last <= (line_width == 6'd0);
          span_left_offset <= line_left_offset;
          span_right_end <= line_right_end;
          span_tags <= line_tags;
        end
      end else begin
        span_wx <= span_column;
        span_remaining <= span_remaining - 5'd1;
        span_first <= 1'b0;
        span_last <= (span_remaining == 5'd1);
      end
    end
  end

  // Emit one group a cycle
  assign span_column = span_wx + 6'd1;
  assign group_left = span_first ? span_left_offset : 7'd0;
  assign group_right = span_last ? span_right_end : 8'd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_pulse <= 1'b0;
    end else begin
      group_pulse <= advance & span_valid;
      if (advance) begin
        group_valid <= span_valid;
      end
    end
  end

  // Gate the group register on a valid span
  clock_gate u_group_gate (
    .clk       (clk),
    .enable    (span_valid),
    .scan_en   (scan_en),
    .gated_clk (group_clock)
  );

  always_ff @(posedge group_clock or negedge rst_n) begin
    if (!rst_n) begin
      group_y <= '0;
      group_wx <= '0;
      group_column <= '0;
      group_nibbles <= '0;
      group_tags <= '0;
    end else if (advance) begin
      group_y <= span_y;
      group_wx <= span_wx;
      group_column <= span_column[4:0];
      group_nibbles <= coverage(group_left, group_right);
      group_tags <= span_tags;
    end
  end

  assign group_buffer = group_tags[4];
  assign group_top_select = group_tags[3:2];
  assign group_bottom_select = group_tags[1:0];

  // Report registers in use
  always_comb begin
    registers_in_use = 3'b000;
    if (pending_valid) begin
      registers_in_use = registers_in_use | register_mask(pending_tags[3:0]);
    end
    if (edge_valid) begin
      registers_in_use = registers_in_use | register_mask(edge_tags[3:0]);
    end
    if (line_valid) begin
      registers_in_use = registers_in_use | register_mask(line_tags[3:0]);
    end
    if (span_valid) begin
      registers_in_use = registers_in_use | register_mask(span_tags[3:0]);
    end
    if (group_valid) begin
      registers_in_use = registers_in_use | register_mask(group_tags[3:0]);
    end
  end

  assign lane_idle = ~pending_valid & ~edge_valid & ~line_valid & ~span_valid & ~group_valid;

  // Check the record slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!record_valid || !pending_valid);
    end
  end

endmodule
