--- a/rtl/tile_drain.sv
+++ b/rtl/tile_drain.sv
@@ -23,6 +23,7 @@
   output logic         tile_start,
   output logic         drain_idle,
   output logic         tile_sent,
+  output logic         tile_late,
 
   output logic         pix_tvalid,
   input  logic         pix_tready,
@@ -82,6 +83,7 @@
   logic        pixel_bypass;
   logic        fifo_push;
   logic        beat_sent;
+  logic        late_wait_q;
 
   // Issue one read a cycle while the output has room
   assign issue = tile_active_q & (outstanding_q != 4'(SLOTS));
@@ -335,6 +337,18 @@
     end
   end
 
+  // Wait for a first beat that missed the cycle after the last one
+  // The wait starts from tile_sent, which a core reset clears, so the first tile after a reset never waits.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      late_wait_q <= 1'b0;
+    end else begin
+      late_wait_q <= (late_wait_q | tile_sent) & ~pix_tvalid;
+    end
+  end
+
+  assign tile_late = late_wait_q & pix_tvalid;
+
   // Check the slot count
   /* verilator lint_off SYNCASYNCNET */
   assert property (@(posedge clk) disable iff (!rst_n) !(fifo_push && fifo_count_q == 3'(FIFO_DEPTH) && !pixel_from_fifo));
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -17,6 +17,7 @@
   input  logic                 tile_start,
   input  logic                 drain_idle,
   input  logic                 tile_sent,
+  input  logic                 tile_late,
   input  logic                 malformed_pulse,
   input  logic                 mesh_error_pulse,
   input  logic [NUM_LANES-1:0] clamp_pulses,
@@ -28,8 +29,8 @@
   localparam int UPDATE_CHECKS = 6;
   localparam int STATUS_CHECKS = 4;
 
-  // Leave the reserved bits 207:201 out of the status word
-  localparam int STATUS_WIDTH = 105;
+  // Append late_tiles above the existing status bits, so that every existing register keeps its index
+  localparam int STATUS_WIDTH = 112;
 
   logic                    update_act;
   logic                    chain_clk;
@@ -83,6 +84,7 @@
   logic [7:0]              mesh_errors_q;
   logic [31:0]             fill_groups_q;
   logic [31:0]             fill_cycles_q;
+  logic [6:0]              late_tiles_q;
   logic [STATUS_WIDTH-1:0] status_word;
   logic                    status_ack_seen;
   logic                    status_request_q;
@@ -109,7 +111,7 @@
     end else if (ring_shift) begin
       chain_q <= {ring_data_in, chain_q[271:1]};
     end else begin
-      chain_q <= {status_store_q[104:41], 7'd0, status_store_q[40:0], held_q};
+      chain_q <= {status_store_q[104:41], status_store_q[111:105], status_store_q[40:0], held_q};
     end
   end
 
@@ -404,6 +406,7 @@
       mesh_errors_q <= 8'd0;
       fill_groups_q <= 32'd0;
       fill_cycles_q <= 32'd0;
+      late_tiles_q <= 7'd0;
     end else begin
       if (tile_sent) begin
         tiles_drained_q <= tiles_drained_q + 16'd1;
@@ -428,11 +431,15 @@
       if (fill_busy) begin
         fill_cycles_q <= fill_cycles_q + 32'd1;
       end
+
+      if (tile_late && late_tiles_q != 7'h7f) begin
+        late_tiles_q <= late_tiles_q + 7'd1;
+      end
     end
   end
 
   // Send the status snapshot
-  assign status_word = {fill_cycles_q, fill_groups_q, pending_valid_q, mesh_errors_q, clamped_groups_q, malformed_records_q, tiles_drained_q};
+  assign status_word = {late_tiles_q, fill_cycles_q, fill_groups_q, pending_valid_q, mesh_errors_q, clamped_groups_q, malformed_records_q, tiles_drained_q};
 
   sync_cell u_status_ack_sync (
     .clk   (clk_core),
--- a/rtl/bancroft_ras.sv
+++ b/rtl/bancroft_ras.sv
@@ -128,6 +128,7 @@
   logic                    tile_start;
   logic                    drain_idle;
   logic                    tile_sent;
+  logic                    tile_late;
 
   // Synchronize the resets
   reset_sync u_reset_sync_core (
@@ -346,6 +347,7 @@
     .tile_start       (tile_start),
     .drain_idle       (drain_idle),
     .tile_sent        (tile_sent),
+    .tile_late        (tile_late),
     .pix_tvalid       (pix_tvalid),
     .pix_tready       (pix_tready),
     .pix_tdata        (pix_tdata),
@@ -388,6 +390,7 @@
     .tile_start       (tile_start),
     .drain_idle       (drain_idle),
     .tile_sent        (tile_sent),
+    .tile_late        (tile_late),
     .malformed_pulse  (malformed_pulse),
     .mesh_error_pulse (mesh_error_pulse),
     .clamp_pulses     (clamp_pulses),
