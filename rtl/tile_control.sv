// Tile buffer control

module tile_control (
  input  logic       clk,
  input  logic       rst_n,

  output logic       clear_valid,
  output logic [8:0] clear_addr,
  output logic       clear_done,

  output logic       fill_grant_valid,
  output logic       fill_grant_buf,
  input  logic       fill_take,
  input  logic       fill_done,

  output logic       drain_tile_valid,
  output logic       drain_tile_buf,
  input  logic       drain_take,
  input  logic       drain_done,
  input  logic       drain_done_buf
);

  typedef enum logic [1:0] {
    FREE     = 2'd0,
    FILLING  = 2'd1,
    FULL     = 2'd2,
    DRAINING = 2'd3
  } buffer_state_t;

  buffer_state_t buffer_state_q [2];
  buffer_state_t buffer_state_next [2];
  logic          fill_pointer_q;
  logic          drain_pointer_q;

  // Clear every word of both buffers after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else if (clear_valid) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'h1ff) begin
        clear_valid <= 1'b0;
        clear_done <= 1'b1;
      end
    end else if (!clear_done) begin
      clear_valid <= 1'b1;
    end
  end

  // Offer buffers in turn, which sends full tiles in the order they were filled
  assign fill_grant_valid = clear_done & (buffer_state_q[fill_pointer_q] == FREE);
  assign fill_grant_buf = fill_pointer_q;
  assign drain_tile_valid = buffer_state_q[drain_pointer_q] == FULL;
  assign drain_tile_buf = drain_pointer_q;

  // Step the buffer states
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_state_next[buffer] = buffer_state_q[buffer];
      if (fill_take && fill_pointer_q == 1'(buffer)) begin
        buffer_state_next[buffer] = FILLING;
      end
      if (fill_done && fill_pointer_q != 1'(buffer)) begin
        buffer_state_next[buffer] = FULL;
      end
      if (drain_take && drain_pointer_q == 1'(buffer)) begin
        buffer_state_next[buffer] = DRAINING;
      end
      if (drain_done && drain_done_buf == 1'(buffer)) begin
        buffer_state_next[buffer] = FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state_q[0] <= FREE;
      buffer_state_q[1] <= FREE;
      fill_pointer_q <= 1'b0;
      drain_pointer_q <= 1'b0;
    end else begin
      buffer_state_q[0] <= buffer_state_next[0];
      buffer_state_q[1] <= buffer_state_next[1];
      if (fill_take) begin
        fill_pointer_q <= ~fill_pointer_q;
      end
      if (drain_take) begin
        drain_pointer_q <= ~drain_pointer_q;
      end
    end
  end

  // Check the handshakes against the buffer states
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !fill_take || fill_grant_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !fill_done || buffer_state_q[!fill_pointer_q] == FILLING);
  assert property (@(posedge clk) disable iff (!rst_n) !drain_take || drain_tile_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !drain_done || buffer_state_q[drain_done_buf] == DRAINING);
  /* verilator lint_on SYNCASYNCNET */

endmodule
