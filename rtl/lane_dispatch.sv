// Lane dispatcher

module lane_dispatch #(
  parameter int NUM_LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   record_valid,
  input  logic [63:0]            record_data,
  output logic                   record_pop,

  input  logic                   count_valid,
  input  logic [15:0]            count,
  output logic                   count_pop,

  input  logic                   mesh_ready,
  output logic                   mesh_take,
  output logic                   mesh_release,

  output logic                   row_load_valid,
  output logic [4:0]             row_load_row,
  output logic [1:0]             row_load_register,
  input  logic                   row_load_done,

  input  logic                   fill_grant_valid,
  input  logic                   fill_grant_buf,
  output logic                   fill_take,
  output logic                   fill_done,

  input  logic                   crossbar_busy,
  input  logic [7:0]             bank_busy,

  input  logic [NUM_LANES-1:0]   lane_record_ready,
  input  logic [NUM_LANES-1:0]   span_idle,
  input  logic [NUM_LANES-1:0]   warp_idle,
  input  logic [NUM_LANES*3-1:0] lane_registers_in_use,

  output logic [NUM_LANES-1:0]   lane_record_valid,
  output logic [61:0]            lane_record_fields,
  output logic                   lane_record_buffer,
  output logic [1:0]             lane_record_top_select,
  output logic [1:0]             lane_record_bottom_select,

  output logic                   malformed_pulse,
  output logic                   fill_busy
);

  // Map a row to its register
  function automatic logic [1:0] row_register(input logic [4:0] row);
    logic [1:0] register;
    register = 2'd0;
    for (int step = 1; step < 32; step++) begin
      if (5'(step) <= row) begin
        if (register == 2'd2) begin
          register = 2'd0;
        end else begin
          register = register + 2'd1;
        end
      end
    end
    row_register = register;
  endfunction

  logic        tile_open;
  logic        tile_buffer;
  logic        tile_start;
  logic        tile_finish;
  logic        pipeline_empty;
  logic [15:0] taken;
  logic [15:0] taken_next;
  logic        taken_all;
  logic        records_done;

  logic        unused_reserved;
  logic        record_take;
  logic [4:0]  record_row;
  logic        record_malformed;

  logic        head_valid;
  logic [61:0] head_fields;
  logic        head_null;
  logic        head_malformed;
  logic [4:0]  head_top_row;
  logic [1:0]  head_top_register;
  logic [1:0]  head_bottom_register;
  logic [1:0]  head_prefetch_register;
  logic        head_paint;
  logic        head_consume;

  logic [4:0]  bottom_row;
  logic [4:0]  prefetch_row;
  logic        top_present;
  logic        bottom_present;
  logic        prefetch_present;

  logic [2:0]  row_held;
  logic [4:0]  row_tag [3];
  logic        loader_busy;
  logic [1:0]  loader_register;
  logic        load_start;
  logic [4:0]  load_row;
  logic [1:0]  load_register;

  logic [NUM_LANES-1:0] lane_free;
  logic [NUM_LANES-1:0] lane_empty;
  logic [NUM_LANES-1:0] lane_pick;
  logic        dispatch;
  logic        drop;
  logic [2:0]  registers_in_use;
  logic        head_clock;
  logic        lane_record_clock;

  // Ignore the reserved bit
  assign unused_reserved = record_data[62];

  // Take records up to count
  assign record_take = tile_open & record_valid & ~taken_all & (~head_valid | head_consume);
  assign record_pop = record_take;
  assign taken_next = taken + 16'd1;

  // The count is queued with the tile's last record, so it is valid by the
  // time that record is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
      taken_all <= 1'b0;
    end else if (tile_start) begin
      taken <= '0;
      taken_all <= 1'b0;
    end else if (record_take) begin
      taken <= taken_next;
      taken_all <= count_valid & (taken_next == count);
    end
  end

  assign records_done = taken_all & ~head_valid;

  // Classify and register the head
  assign record_malformed = ($signed(record_data[8:0]) < -9'sd8)
                          | ($signed(record_data[8:0]) > 9'sd135)
                          | (({1'b0, record_data[2:0]} + {1'b0, record_data[11:9]}) > 4'd7);
  assign record_row = record_data[7:3] + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      if (record_take) begin
        head_valid <= 1'b1;
      end else if (head_consume) begin
        head_valid <= 1'b0;
      end
    end
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (record_take),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      head_fields <= '0;
      head_null <= 1'b0;
      head_malformed <= 1'b0;
      head_top_row <= '0;
      head_top_register <= '0;
      head_bottom_register <= '0;
      head_prefetch_register <= '0;
    end else begin
      head_fields <= record_data[61:0];
      head_null <= record_data[63];
      head_malformed <= record_malformed;
      head_top_row <= record_row;
      head_top_register <= row_register(record_row);
      head_bottom_register <= row_register(record_row + 5'd1);
      head_prefetch_register <= row_register(record_row + 5'd2);
    end
  end

  assign head_paint = head_valid & ~head_null & ~head_malformed;

  // Look up the band's rows
  assign bottom_row = head_top_row + 5'd1;
  assign prefetch_row = head_top_row + 5'd2;
  assign top_present = row_held[head_top_register] & (row_tag[head_top_register] == head_top_row);
  assign bottom_present = row_held[head_bottom_register] & (row_tag[head_bottom_register] == bottom_row);
  assign prefetch_present = row_held[head_prefetch_register] & (row_tag[head_prefetch_register] == prefetch_row);

  // Gather registers still in use
  always_comb begin
    registers_in_use = 3'b000;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      registers_in_use = registers_in_use | lane_registers_in_use[3*lane +: 3];
    end
    if (lane_record_valid != '0) begin
      registers_in_use[lane_record_top_select] = 1'b1;
      registers_in_use[lane_record_bottom_select] = 1'b1;
    end
  end

  // Load missing rows, then prefetch
  always_comb begin
    load_start = 1'b0;
    load_row = head_top_row;
    load_register = head_top_register;
    if (head_paint & ~loader_busy & ~row_load_valid) begin
      if (~top_present) begin
        load_start = ~registers_in_use[head_top_register];
      end else if (~bottom_present) begin
        load_start = ~registers_in_use[head_bottom_register];
        load_row = bottom_row;
        load_register = head_bottom_register;
      end else if (~prefetch_present & (prefetch_row <= 5'd18)) begin
        load_start = ~registers_in_use[head_prefetch_register];
        load_row = prefetch_row;
        load_register = head_prefetch_register;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_held <= 3'b000;
      for (int register = 0; register < 3; register++) begin
        row_tag[register] <= '0;
      end
      loader_busy <= 1'b0;
      loader_register <= '0;
      row_load_valid <= 1'b0;
      row_load_row <= '0;
      row_load_register <= '0;
    end else begin
      row_load_valid <= load_start;
      if (tile_start) begin
        row_held <= 3'b000;
      end else if (load_start) begin
        row_held[load_register] <= 1'b0;
      end else if (row_load_done) begin
        row_held[loader_register] <= 1'b1;
      end
      if (load_start) begin
        row_tag[load_register] <= load_row;
        row_load_row <= load_row;
        row_load_register <= load_register;
        loader_register <= load_register;
        loader_busy <= 1'b1;
      end else if (row_load_done) begin
        loader_busy <= 1'b0;
      end
    end
  end

  // Pick a free lane. An empty lane goes first, so that the lanes finish a
  // tile at about the same time.
  assign lane_free = lane_record_ready & ~lane_record_valid;
  assign lane_empty = lane_free & span_idle;

  always_comb begin
    lane_pick = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        lane_pick = '0;
        lane_pick[lane] = 1'b1;
      end
    end
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (lane_empty[lane]) begin
        lane_pick = '0;
        lane_pick[lane] = 1'b1;
      end
    end
  end

  // Dispatch or drop the head
  assign dispatch = head_paint & top_present & bottom_present & (lane_free != '0);
  assign drop = head_valid & (head_null | head_malformed);
  assign head_consume = dispatch | drop;

  // Send record to the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_record_valid <= '0;
      malformed_pulse <= 1'b0;
    end else begin
      malformed_pulse <= head_valid & ~head_null & head_malformed;
      lane_record_valid <= dispatch ? lane_pick : '0;
    end
  end

  clock_gate u_lane_record_gate (
    .clk       (clk),
    .enable    (dispatch),
    .scan_en   (scan_en),
    .gated_clk (lane_record_clock)
  );

  always_ff @(posedge lane_record_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane_record_fields <= '0;
      lane_record_buffer <= 1'b0;
      lane_record_top_select <= '0;
      lane_record_bottom_select <= '0;
    end else begin
      lane_record_fields <= head_fields;
      lane_record_buffer <= tile_buffer;
      lane_record_top_select <= head_top_register;
      lane_record_bottom_select <= head_bottom_register;
    end
  end

  // Own the tile buffer
  assign pipeline_empty = (&span_idle) & (&warp_idle) & (lane_record_valid == '0)
                        & ~crossbar_busy & (bank_busy == 8'd0) & ~loader_busy & ~row_load_valid;
  assign tile_start = ~tile_open & record_valid & mesh_ready & fill_grant_valid;
  assign tile_finish = tile_open & records_done & pipeline_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
      tile_buffer <= 1'b0;
      fill_take <= 1'b0;
      mesh_take <= 1'b0;
      fill_done <= 1'b0;
      mesh_release <= 1'b0;
      count_pop <= 1'b0;
      fill_busy <= 1'b0;
    end else begin
      fill_take <= tile_start;
      mesh_take <= tile_start;
      fill_done <= tile_finish;
      mesh_release <= tile_finish;
      count_pop <= tile_finish;
      fill_busy <= tile_open & ~tile_finish & (head_valid | record_valid | records_done);
      if (tile_start) begin
        tile_open <= 1'b1;
        tile_buffer <= fill_grant_buf;
      end else if (tile_finish) begin
        tile_open <= 1'b0;
      end
    end
  end

  // Check the handshakes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!record_pop || record_valid);
      assert (!row_load_done || loader_busy);
      assert (!dispatch || ((lane_pick & lane_free) != '0));
    end
  end

endmodule
