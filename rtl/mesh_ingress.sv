// Mesh ingress and row registers

module mesh_ingress #(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear_done,

  input  logic                    mesh_tvalid,
  output logic                    mesh_tready,
  input  logic [31:0]             mesh_tdata,
  input  logic                    mesh_tlast,
  output logic                    mesh_error_pulse,

  output logic                    mesh_ready,
  input  logic                    mesh_take,
  input  logic                    mesh_release,

  input  logic                    row_load_valid,
  input  logic [4:0]              row_load_row,
  input  logic [1:0]              row_load_register,
  output logic                    row_load_done,

  input  logic [NUM_LANES-1:0]    lane_stall,
  input  logic [NUM_LANES-1:0]    group_valid,
  input  logic [NUM_LANES*5-1:0]  group_column,
  input  logic [NUM_LANES*2-1:0]  group_top_select,
  input  logic [NUM_LANES*2-1:0]  group_bottom_select,
  output logic [NUM_LANES*34-1:0] node_top,
  output logic [NUM_LANES*34-1:0] node_bottom
);

  localparam logic [8:0] LAST_NODE = 9'd360;
  localparam logic [8:0] PAST_LAST_NODE = 9'd361;

  logic        beat_push;
  logic        beat_pop;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_valid_next;
  logic        stream_load;
  logic        stream_clock;
  logic        capture_clock;
  logic        previous_clock;

  logic [1:0]  buffer_full;
  logic        write_buffer;
  logic        read_buffer;
  logic        buffer_taken;
  logic [8:0]  node_index;
  logic        node_write;

  logic        load_active;
  logic [8:0]  read_address;
  logic [4:0]  reads_left;
  logic [1:0]  load_register;
  logic        issued_valid;
  logic        issued_first;
  logic        issued_last;
  logic        node_valid;
  logic        node_first;
  logic        node_last;
  logic [31:0] buffer0_rdata;
  logic [31:0] buffer1_rdata;
  logic [31:0] buffer0_node;
  logic [31:0] buffer1_node;
  logic [31:0] node_value;
  logic [31:0] node_previous;
  logic        pair_valid;
  logic [33:0] pair_sum;

  logic [2:0]          row_clock;
  logic [17:0][33:0]   row_sums [3];
  logic [31:0]         unused_buffer0_port_a;
  logic [31:0]         unused_buffer1_port_a;

  // Register stream with skid entry
  assign beat_push = mesh_tvalid & mesh_tready;
  assign beat_pop = head_valid & ~buffer_full[write_buffer];

  always_comb begin
    skid_valid_next = skid_valid;
    if (beat_pop) begin
      skid_valid_next = skid_valid & beat_push;
    end else if (beat_push & head_valid) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      mesh_tready <= 1'b0;
    end else begin
      mesh_tready <= clear_done & ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (beat_pop) begin
        if (!skid_valid) begin
          head_valid <= beat_push;
        end
      end else if (beat_push) begin
        head_valid <= 1'b1;
      end
    end
  end

  // Clock the head and skid data on an accepted beat or a skid entry moving up
  // A full skid entry has dropped mesh_tready, so no beat arrives while it moves.
  assign stream_load = beat_push | (beat_pop & skid_valid);

  clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (stream_load),
    .scan_en   (scan_en),
    .gated_clk (stream_clock)
  );

  always_ff @(posedge stream_clock or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
      head_last <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else begin
      if (beat_pop & skid_valid) begin
        head_data <= skid_data;
        head_last <= skid_last;
      end else if (beat_pop | ~head_valid) begin
        head_data <= mesh_tdata;
        head_last <= mesh_tlast;
      end else begin
        skid_data <= mesh_tdata;
        skid_last <= mesh_tlast;
      end
    end
  end

  // Write nodes, drop extra beats
  assign node_write = beat_pop & (node_index != PAST_LAST_NODE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_index <= '0;
      write_buffer <= 1'b0;
      mesh_error_pulse <= 1'b0;
    end else begin
      mesh_error_pulse <= beat_pop & head_last & (node_index != LAST_NODE);
      if (beat_pop) begin
        if (head_last) begin
          node_index <= '0;
          write_buffer <= ~write_buffer;
        end else if (node_index != PAST_LAST_NODE) begin
          node_index <= node_index + 9'd1;
        end
      end
    end
  end

  // Track the two mesh buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
      read_buffer <= 1'b0;
      buffer_taken <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (beat_pop & head_last & (write_buffer == 1'(buffer))) begin
          buffer_full[buffer] <= 1'b1;
        end else if (mesh_release & (read_buffer == 1'(buffer))) begin
          buffer_full[buffer] <= 1'b0;
        end
      end
      if (mesh_release) begin
        read_buffer <= ~read_buffer;
        buffer_taken <= 1'b0;
      end else if (mesh_take) begin
        buffer_taken <= 1'b1;
      end
    end
  end

  assign mesh_ready = buffer_full[read_buffer] & ~buffer_taken;

  // Read row nodes over port B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      read_address <= '0;
      reads_left <= '0;
      load_register <= '0;
    end else if (row_load_valid) begin
      load_active <= 1'b1;
      read_address <= {row_load_row, 4'd0} + {3'd0, row_load_row, 1'b0} + {4'd0, row_load_row};
      reads_left <= 5'd18;
      load_register <= row_load_register;
    end else if (load_active) begin
      read_address <= read_address + 9'd1;
      reads_left <= reads_left - 5'd1;
      load_active <= (reads_left != 5'd0);
    end
  end

  sram_2p_512x32 u_buffer0 (
    .clk     (clk),
    .a_en    (node_write & ~write_buffer),
    .a_write (1'b1),
    .a_addr  (node_index),
    .a_wdata (head_data),
    .a_rdata (unused_buffer0_port_a),
    .b_en    (load_active & ~read_buffer),
    .b_write (1'b0),
    .b_addr  (read_address),
    .b_wdata (32'd0),
    .b_rdata (buffer0_rdata)
  );

  sram_2p_512x32 u_buffer1 (
    .clk     (clk),
    .a_en    (node_write & write_buffer),
    .a_write (1'b1),
    .a_addr  (node_index),
    .a_wdata (head_data),
    .a_rdata (unused_buffer1_port_a),
    .b_en    (load_active & read_buffer),
    .b_write (1'b0),
    .b_addr  (read_address),
    .b_wdata (32'd0),
    .b_rdata (buffer1_rdata)
  );

  // Capture DOUT with no logic in front of the registers, because the macro
  // output arrives late in the cycle.
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (issued_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      buffer0_node <= '0;
      buffer1_node <= '0;
    end else begin
      buffer0_node <= buffer0_rdata;
      buffer1_node <= buffer1_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_first <= 1'b0;
      issued_last <= 1'b0;
      node_valid <= 1'b0;
      node_first <= 1'b0;
      node_last <= 1'b0;
      row_load_done <= 1'b0;
    end else begin
      issued_valid <= load_active;
      issued_first <= load_active & (reads_left == 5'd18);
      issued_last <= load_active & (reads_left == 5'd0);
      node_valid <= issued_valid;
      node_first <= issued_first;
      node_last <= issued_last;
      row_load_done <= node_valid & node_last;
    end
  end

  // Add neighbouring nodes
  assign node_value = read_buffer ? buffer1_node : buffer0_node;
  assign pair_valid = node_valid & ~node_first;
  assign pair_sum[16:0] = {node_value[15], node_value[15:0]} + {node_previous[15], node_previous[15:0]};
  assign pair_sum[33:17] = {node_value[31], node_value[31:16]} + {node_previous[31], node_previous[31:16]};

  clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (node_valid),
    .scan_en   (scan_en),
    .gated_clk (previous_clock)
  );

  always_ff @(posedge previous_clock or negedge rst_n) begin
    if (!rst_n) begin
      node_previous <= '0;
    end else begin
      node_previous <= node_value;
    end
  end

  // Shift sums into gated rows
  for (genvar register = 0; register < 3; register++) begin : gen_row
    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (pair_valid & (load_register == 2'(register))),
      .scan_en   (scan_en),
      .gated_clk (row_clock[register])
    );

    logic [17:0][33:0] sums;

    always_ff @(posedge row_clock[register] or negedge rst_n) begin
      if (!rst_n) begin
        sums <= '0;
      end else begin
        sums <= {pair_sum, sums[17:1]};
      end
    end

    assign row_sums[register] = sums;
  end

  // Select pair sums per lane
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_select
    logic [4:0]  column;
    logic [1:0]  top_select;
    logic [1:0]  bottom_select;
    logic [33:0] column_sum [3];
    logic        node_clock;

    assign column = group_column[5*lane +: 5];
    assign top_select = group_top_select[2*lane +: 2];
    assign bottom_select = group_bottom_select[2*lane +: 2];

    always_comb begin
      for (int register = 0; register < 3; register++) begin
        column_sum[register] = row_sums[register][column];
      end
    end

    // Clock the lane's node registers on a valid group, leaving the stall to the flops
    clock_gate u_node_gate (
      .clk       (clk),
      .enable    (group_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (node_clock)
    );

    always_ff @(posedge node_clock or negedge rst_n) begin
      if (!rst_n) begin
        node_top[34*lane +: 34] <= '0;
        node_bottom[34*lane +: 34] <= '0;
      end else if (~lane_stall[lane]) begin
        node_top[34*lane +: 34] <= column_sum[top_select];
        node_bottom[34*lane +: 34] <= column_sum[bottom_select];
      end
    end
  end

  // Check buffer and loader rules
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(node_write && load_active) || (write_buffer != read_buffer));
      assert (!(row_load_valid && load_active));
    end
  end

endmodule
