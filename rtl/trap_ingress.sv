// Trapezoid ingress and record queue

module trap_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_done,

  input  logic        trap_tvalid,
  output logic        trap_tready,
  input  logic [63:0] trap_tdata,
  input  logic        trap_tlast,

  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_pop,

  output logic        count_valid,
  output logic [15:0] count,
  input  logic        count_pop
);

  localparam logic [9:0] QUEUE_DEPTH = 10'd512;

  logic        beat_push;
  logic        beat_write;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  queue_used;
  logic [9:0]  queue_used_up;
  logic [9:0]  queue_used_down;
  logic        queue_full_next;
  logic        read_issue;

  logic [15:0] tile_records;
  logic [15:0] counts [4];
  logic [1:0]  count_write_index;
  logic [1:0]  count_read_index;
  logic [2:0]  counts_used;
  logic        counts_full_next;
  logic        count_push;

  logic [31:0] queue_lo_rdata;
  logic [31:0] unused_queue_lo_port_a;
  logic [31:0] unused_queue_hi_port_a;
  logic [31:0] queue_hi_rdata;
  logic        issued;
  logic        captured;
  logic [63:0] captured_data;
  logic [63:0] outputs [4];
  logic [1:0]  output_write_index;
  logic [1:0]  output_read_index;
  logic [2:0]  outputs_used;
  logic [2:0]  in_flight;
  logic        head_clock;
  logic        records_clock;
  logic        captured_clock;

  // Register stream
  assign beat_push = trap_tvalid & trap_tready;
  assign beat_write = head_valid & (queue_used != QUEUE_DEPTH) & ~(head_last & (counts_used == 3'd4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      if (beat_push) begin
        head_valid <= 1'b1;
      end else if (beat_write) begin
        head_valid <= 1'b0;
      end
    end
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (beat_push),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
      head_last <= 1'b0;
    end else begin
      head_data <= trap_tdata;
      head_last <= trap_tlast;
    end
  end

  // Drop trap_tready when full
  // The full flags give the levels of the next cycle, so an accepted beat
  // always finds the head register empty or being written into the queue.
  assign count_push = beat_write & head_last;
  assign queue_full_next = (queue_used == QUEUE_DEPTH) ? ~read_issue
                         : (queue_used == QUEUE_DEPTH - 10'd1) & beat_write & ~read_issue;
  assign counts_full_next = (counts_used == 3'd4) ? ~count_pop
                          : (counts_used == 3'd3) & count_push & ~count_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trap_tready <= 1'b0;
    end else begin
      trap_tready <= clear_done & ~queue_full_next & ~counts_full_next;
    end
  end

  // Count records per tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_write_index <= '0;
      count_read_index <= '0;
      counts_used <= '0;
    end else begin
      if (count_push & ~count_pop) begin
        counts_used <= counts_used + 3'd1;
      end else if (count_pop & ~count_push) begin
        counts_used <= counts_used - 3'd1;
      end
      if (count_push) begin
        count_write_index <= count_write_index + 2'd1;
      end
      if (count_pop) begin
        count_read_index <= count_read_index + 2'd1;
      end
    end
  end

  clock_gate u_records_gate (
    .clk       (clk),
    .enable    (beat_write),
    .scan_en   (scan_en),
    .gated_clk (records_clock)
  );

  always_ff @(posedge records_clock or negedge rst_n) begin
    if (!rst_n) begin
      tile_records <= '0;
    end else if (head_last) begin
      tile_records <= '0;
    end else begin
      tile_records <= tile_records + 16'd1;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : gen_count
    logic count_clock;

    clock_gate u_count_gate (
      .clk       (clk),
      .enable    (count_push & (count_write_index == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (count_clock)
    );

    always_ff @(posedge count_clock or negedge rst_n) begin
      if (!rst_n) begin
        counts[entry] <= '0;
      end else begin
        counts[entry] <= tile_records + 16'd1;
      end
    end
  end

  assign count_valid = (counts_used != 3'd0);
  assign count = counts[count_read_index];

  // Track queue pointers and level
  assign queue_used_up = queue_used + 10'd1;
  assign queue_used_down = queue_used - 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_used <= '0;
    end else begin
      if (beat_write & ~read_issue) begin
        queue_used <= queue_used_up;
      end else if (read_issue & ~beat_write) begin
        queue_used <= queue_used_down;
      end
      if (beat_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  // Read ahead into output FIFO
  assign in_flight = {2'd0, issued} + {2'd0, captured};
  assign read_issue = (queue_used != 10'd0) & ((outputs_used + in_flight) < 3'd4);

  sram_2p_512x32 u_queue_lo (
    .clk     (clk),
    .a_en    (beat_write),
    .a_write (1'b1),
    .a_addr  (write_pointer),
    .a_wdata (head_data[31:0]),
    .a_rdata (unused_queue_lo_port_a),
    .b_en    (read_issue),
    .b_write (1'b0),
    .b_addr  (read_pointer),
    .b_wdata (32'd0),
    .b_rdata (queue_lo_rdata)
  );

  sram_2p_512x32 u_queue_hi (
    .clk     (clk),
    .a_en    (beat_write),
    .a_write (1'b1),
    .a_addr  (write_pointer),
    .a_wdata (head_data[63:32]),
    .a_rdata (unused_queue_hi_port_a),
    .b_en    (read_issue),
    .b_write (1'b0),
    .b_addr  (read_pointer),
    .b_wdata (32'd0),
    .b_rdata (queue_hi_rdata)
  );

  // Capture DOUT with no logic in front of the register, because the macro
  // output arrives late in the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      captured <= 1'b0;
    end else begin
      issued <= read_issue;
      captured <= issued;
    end
  end

  clock_gate u_captured_gate (
    .clk       (clk),
    .enable    (issued),
    .scan_en   (scan_en),
    .gated_clk (captured_clock)
  );

  always_ff @(posedge captured_clock or negedge rst_n) begin
    if (!rst_n) begin
      captured_data <= '0;
    end else begin
      captured_data <= {queue_hi_rdata, queue_lo_rdata};
    end
  end

  // Buffer records for dispatcher
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_write_index <= '0;
      output_read_index <= '0;
      outputs_used <= '0;
    end else begin
      outputs_used <= outputs_used + {2'd0, captured} - {2'd0, record_pop};
      if (captured) begin
        output_write_index <= output_write_index + 2'd1;
      end
      if (record_pop) begin
        output_read_index <= output_read_index + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : gen_output
    logic output_clock;

    clock_gate u_output_gate (
      .clk       (clk),
      .enable    (captured & (output_write_index == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (output_clock)
    );

    always_ff @(posedge output_clock or negedge rst_n) begin
      if (!rst_n) begin
        outputs[entry] <= '0;
      end else begin
        outputs[entry] <= captured_data;
      end
    end
  end

  assign record_valid = (outputs_used != 3'd0);
  assign record_data = outputs[output_read_index];

  // Check port and FIFO rules
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(beat_push && head_valid && !beat_write));
      assert (!(beat_write && read_issue) || (write_pointer != read_pointer));
      assert (!record_pop || record_valid);
      assert (!count_pop || count_valid);
    end
  end

endmodule
