// Register ring and status

module config_ring #(
  parameter int NUM_LANES = 4
) (
  input  logic                 clk_ring,
  input  logic                 rst_ring_n,
  input  logic                 ring_data_in,
  input  logic                 ring_shift,
  input  logic                 ring_update,
  input  logic                 ring_capture,
  output logic                 ring_data_out,
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 scan_en,
  output logic [159:0]         active_ramp,
  input  logic                 tile_start,
  input  logic                 drain_idle,
  input  logic                 tile_sent,
  input  logic                 malformed_pulse,
  input  logic                 mesh_error_pulse,
  input  logic [NUM_LANES-1:0] clamp_pulses,
  input  logic [NUM_LANES-1:0] group_pulses,
  input  logic                 fill_busy
);

  localparam logic [159:0] DEFAULT_RAMP = {32{5'd16}};
  localparam int UPDATE_CHECKS = 6;
  localparam int STATUS_CHECKS = 4;

  // Leave the reserved bits 207:201 out of the status word
  localparam int STATUS_WIDTH = 105;

  logic                    update_act;
  logic                    chain_clk;
  logic [271:0]            chain_q;
  logic                    held_clk;
  logic [159:0]            held_q;
  logic                    update_request_q;
  logic                    send_pending_q;
  logic [1:0]              gap_count_q;
  logic                    gap_done;
  logic                    update_ack_seen;
  logic                    fetch_request_seen;
  logic                    held_written_q;
  logic                    fetch_wanted;
  logic                    transfer_wanted;
  logic                    request_raise;
  logic                    request_drop;
  logic                    status_request_seen;
  logic                    status_check_q;
  logic [1:0]              status_count_q;
  logic                    status_ack_q;
  logic                    status_take;
  logic                    status_commit;
  logic                    status_capture_clk;
  logic [STATUS_WIDTH-1:0] status_capture_q;
  logic                    status_store_clk;
  logic [STATUS_WIDTH-1:0] status_store_q;

  logic                    update_request_seen;
  logic                    update_check_q;
  logic [2:0]              update_count_q;
  logic                    update_ack_q;
  logic                    update_take;
  logic                    update_commit;
  logic                    update_capture_clk;
  logic [159:0]            update_capture_q;
  logic                    pending_clk;
  logic [159:0]            pending_q;
  logic                    pending_valid_q;
  logic                    apply_pending;
  logic                    active_clk;
  logic [159:0]            active_q;
  logic                    fetch_request_q;
  logic [NUM_LANES-1:0]    clamp_lanes_q;
  logic [NUM_LANES-1:0]    group_lanes_q;
  logic [3:0]              clamp_count;
  logic [3:0]              group_count;
  logic [8:0]              clamped_total;
  logic [15:0]             tiles_drained_q;
  logic [7:0]              malformed_records_q;
  logic [7:0]              clamped_groups_q;
  logic [7:0]              mesh_errors_q;
  logic [31:0]             fill_groups_q;
  logic [31:0]             fill_cycles_q;
  logic [STATUS_WIDTH-1:0] status_word;
  logic                    status_ack_seen;
  logic                    status_request_q;
  logic                    snapshot_load;
  logic                    snapshot_clk;
  logic [STATUS_WIDTH-1:0] status_snapshot_q;

  // Ring domain

  // Decode ring act, shift first
  assign update_act = ring_update & ~ring_shift & ~ring_capture;

  // Shift or capture the chain
  clock_gate u_chain_gate (
    .clk       (clk_ring),
    .enable    (ring_shift | ring_capture),
    .scan_en   (scan_en),
    .gated_clk (chain_clk)
  );

  always_ff @(posedge chain_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      chain_q <= {112'd0, DEFAULT_RAMP};
    end else if (ring_shift) begin
      chain_q <= {ring_data_in, chain_q[271:1]};
    end else begin
      chain_q <= {status_store_q[104:41], 7'd0, status_store_q[40:0], held_q};
    end
  end

  assign ring_data_out = chain_q[0];

  // Load held configuration on update
  clock_gate u_held_gate (
    .clk       (clk_ring),
    .enable    (update_act),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      held_q <= DEFAULT_RAMP;
    end else begin
      held_q <= chain_q[159:0];
    end
  end

  // Mark the held configuration written since the ring's reset
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      held_written_q <= 1'b0;
    end else if (update_act) begin
      held_written_q <= 1'b1;
    end
  end

  // Serve the core's refetch request while it is high and the handshake is idle. The request is a level, so a
  // ring whose clock stopped across the core reset still sees it. Held data never written equals the core's
  // reset weights and is not sent.
  sync_cell u_fetch_request_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (fetch_request_q),
    .q     (fetch_request_seen)
  );

  assign fetch_wanted = fetch_request_seen & held_written_q & ~send_pending_q & ~update_request_q & ~update_ack_seen;
  assign transfer_wanted = update_act | fetch_wanted;

  // Send the held configuration
  sync_cell u_update_ack_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (update_ack_q),
    .q     (update_ack_seen)
  );

  // A new transfer drops a high request on the same edge as the held data
  // changes, so that the core sees the fall inside its check window.
  assign gap_done = gap_count_q == 2'd3;
  assign request_drop = update_request_q & (transfer_wanted | update_ack_seen);
  assign request_raise = ~update_request_q & send_pending_q & ~transfer_wanted & gap_done & ~update_ack_seen;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      update_request_q <= 1'b0;
      send_pending_q <= 1'b0;
      gap_count_q <= 2'd0;
    end else begin
      if (request_drop) begin
        update_request_q <= 1'b0;
      end else if (request_raise) begin
        update_request_q <= 1'b1;
      end

      if (transfer_wanted) begin
        send_pending_q <= 1'b1;
      end else if (request_raise) begin
        send_pending_q <= 1'b0;
      end

      // Count 4 cycles low, also after reset while the acknowledge settles
      if (update_request_q) begin
        gap_count_q <= 2'd0;
      end else if (!gap_done) begin
        gap_count_q <= gap_count_q + 2'd1;
      end
    end
  end

  // Receive the status snapshot
  sync_cell u_status_request_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (status_request_q),
    .q     (status_request_seen)
  );

  assign status_take = ~status_check_q & ~status_ack_q & status_request_seen;
  assign status_commit = status_check_q & status_request_seen & (status_count_q == 2'(STATUS_CHECKS - 1));

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_check_q <= 1'b0;
      status_count_q <= 2'd0;
      status_ack_q <= 1'b0;
    end else begin
      if (status_take) begin
        status_check_q <= 1'b1;
      end else if (!status_request_seen || status_commit) begin
        status_check_q <= 1'b0;
      end

      if (status_take) begin
        status_count_q <= 2'd0;
      end else if (status_check_q) begin
        status_count_q <= status_count_q + 2'd1;
      end

      if (status_commit) begin
        status_ack_q <= 1'b1;
      end else if (!status_request_seen) begin
        status_ack_q <= 1'b0;
      end
    end
  end

  // Capture the snapshot while the request is seen
  clock_gate u_status_capture_gate (
    .clk       (clk_ring),
    .enable    (status_take),
    .scan_en   (scan_en),
    .gated_clk (status_capture_clk)
  );

  always_ff @(posedge status_capture_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_capture_q <= '0;
    end else begin
      status_capture_q <= status_snapshot_q;
    end
  end

  // Store it after the check
  clock_gate u_status_store_gate (
    .clk       (clk_ring),
    .enable    (status_commit),
    .scan_en   (scan_en),
    .gated_clk (status_store_clk)
  );

  always_ff @(posedge status_store_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_store_q <= '0;
    end else begin
      status_store_q <= status_capture_q;
    end
  end

  // Core domain

  // Request the held configuration from reset until a transfer commits
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fetch_request_q <= 1'b1;
    end else if (update_commit) begin
      fetch_request_q <= 1'b0;
    end
  end

  // Receive the configuration update
  sync_cell u_update_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (update_request_q),
    .q     (update_request_seen)
  );

  assign update_take = ~update_check_q & ~update_ack_q & update_request_seen;
  assign update_commit = update_check_q & update_request_seen & (update_count_q == 3'(UPDATE_CHECKS - 1));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      update_check_q <= 1'b0;
      update_count_q <= 3'd0;
      update_ack_q <= 1'b0;
    end else begin
      if (update_take) begin
        update_check_q <= 1'b1;
      end else if (!update_request_seen || update_commit) begin
        update_check_q <= 1'b0;
      end

      if (update_take) begin
        update_count_q <= 3'd0;
      end else if (update_check_q) begin
        update_count_q <= update_count_q + 3'd1;
      end

      if (update_commit) begin
        update_ack_q <= 1'b1;
      end else if (!update_request_seen) begin
        update_ack_q <= 1'b0;
      end
    end
  end

  // Capture the held configuration
  clock_gate u_update_capture_gate (
    .clk       (clk_core),
    .enable    (update_take),
    .scan_en   (scan_en),
    .gated_clk (update_capture_clk)
  );

  always_ff @(posedge update_capture_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      update_capture_q <= '0;
    end else begin
      update_capture_q <= held_q;
    end
  end

  // Commit to pending after the check
  clock_gate u_pending_gate (
    .clk       (clk_core),
    .enable    (update_commit),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= update_capture_q;
    end
  end

  // Apply pending at a tile start or while the drain is idle
  assign apply_pending = pending_valid_q & (tile_start | drain_idle);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending_valid_q <= 1'b0;
    end else if (update_commit) begin
      pending_valid_q <= 1'b1;
    end else if (apply_pending) begin
      pending_valid_q <= 1'b0;
    end
  end

  clock_gate u_active_gate (
    .clk       (clk_core),
    .enable    (apply_pending),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active_q <= DEFAULT_RAMP;
    end else begin
      active_q <= pending_q;
    end
  end

  assign active_ramp = active_q;

  // Register the lane pulses, which arrive from across the die
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clamp_lanes_q <= '0;
      group_lanes_q <= '0;
    end else begin
      clamp_lanes_q <= clamp_pulses;
      group_lanes_q <= group_pulses;
    end
  end

  // Count the lane pulses
  always_comb begin
    clamp_count = 4'd0;
    group_count = 4'd0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      clamp_count = clamp_count + 4'(clamp_lanes_q[lane]);
      group_count = group_count + 4'(group_lanes_q[lane]);
    end
  end

  assign clamped_total = {1'b0, clamped_groups_q} + {5'd0, clamp_count};

  // Update the status counters
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tiles_drained_q <= 16'd0;
      malformed_records_q <= 8'd0;
      clamped_groups_q <= 8'd0;
      mesh_errors_q <= 8'd0;
      fill_groups_q <= 32'd0;
      fill_cycles_q <= 32'd0;
    end else begin
      if (tile_sent) begin
        tiles_drained_q <= tiles_drained_q + 16'd1;
      end

      if (malformed_pulse && malformed_records_q != 8'hff) begin
        malformed_records_q <= malformed_records_q + 8'd1;
      end

      if (clamped_total[8]) begin
        clamped_groups_q <= 8'hff;
      end else begin
        clamped_groups_q <= clamped_total[7:0];
      end

      if (mesh_error_pulse && mesh_errors_q != 8'hff) begin
        mesh_errors_q <= mesh_errors_q + 8'd1;
      end

      fill_groups_q <= fill_groups_q + {28'd0, group_count};

      if (fill_busy) begin
        fill_cycles_q <= fill_cycles_q + 32'd1;
      end
    end
  end

  // Send the status snapshot
  assign status_word = {fill_cycles_q, fill_groups_q, pending_valid_q, mesh_errors_q, clamped_groups_q, malformed_records_q, tiles_drained_q};

  sync_cell u_status_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (status_ack_q),
    .q     (status_ack_seen)
  );

  assign snapshot_load = ~status_request_q & ~status_ack_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_request_q <= 1'b0;
    end else if (snapshot_load) begin
      status_request_q <= 1'b1;
    end else if (status_ack_seen) begin
      status_request_q <= 1'b0;
    end
  end

  clock_gate u_snapshot_gate (
    .clk       (clk_core),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_snapshot_q <= '0;
    end else begin
      status_snapshot_q <= status_word;
    end
  end

  // Handshake invariants

  // Check held data stable under a high request
  assert property (@(posedge clk_ring) disable iff (!rst_ring_n) update_request_q |-> $stable(held_q));

  // Check a request rises only after 4 ring cycles low
  assert property (@(posedge clk_ring) disable iff (!rst_ring_n) $rose(update_request_q) |-> !$past(update_request_q, 2) && !$past(update_request_q, 3) && !$past(update_request_q, 4));

  // Check snapshot stable while its request stays high
  assert property (@(posedge clk_core) disable iff (!rst_core_n) (status_request_q && $past(status_request_q)) |-> $stable(status_snapshot_q));

endmodule
