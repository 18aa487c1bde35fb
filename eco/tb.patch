--- a/tb/bancroft_ras_tb.sv
+++ b/tb/bancroft_ras_tb.sv
@@ -10,8 +10,8 @@
   localparam int TRAP_DEPTH = 8192;
   localparam int MESH_DEPTH = 8192;
   localparam int MAX_TILES = 32;
-  localparam int BUILT_TILES = 14;
-  localparam int BUILT_RECORDS = 144;
+  localparam int BUILT_TILES = 17;
+  localparam int BUILT_RECORDS = 256;
   localparam int STRIPS = 24;
   localparam int STRIP_SLACK = 16;
   localparam int EXPECT_DEPTH = MAX_TILES * TILE_BEATS;
@@ -23,6 +23,9 @@
   localparam real RESET_NS = 200.0;
   localparam real RING_HALF_NS = 25.0;
   localparam logic [159:0] RESET_TABLE = {32{5'd16}};
+  localparam int LATE_LIMIT = 127;
+  localparam real SNAPSHOT_AGE_NS = 2000.0;
+  localparam int GAP_STEPS = 7;
 
   // Table slots: 0 holds weights of 16, which also passes a case's own expected beats unchanged
   localparam int TABLE_RESET = 0;
@@ -122,6 +125,9 @@
   int bank_tile;
   int strip_tile;
   int latency_tile;
+  int empty_tile;
+  int empty_line_tile;
+  int band_spill_tile;
   int built_tiles;
   int built_trap_beats;
   int built_mesh_beats;
@@ -210,7 +216,24 @@
   real drain_idle_ns;
   real drain_hold_ns;
 
+  // Late tiles as the pixel port shows them, and the times at which the count changed
+  bit late_judge;
+  bit late_waiting;
+  bit late_reset_open;
+  longint late_accept_cycle;
+  int late_count;
+  int late_total;
+  real late_event_ns;
+  real late_history_ns [$];
+  int late_history_value [$];
+  int job_gap [MAX_JOBS];
+  bit hold_last_beat;
+
   // Ring
+  real ring_capture_ns;
+  real core_release_ns;
+  real ring_reset_ns;
+  real ring_release_ns;
   logic [CHAIN_BITS-1:0] ring_read_chain;
   logic [CHAIN_BITS-1:0] ring_written_chain;
   logic [159:0] ring_table;
@@ -438,6 +461,54 @@
         expect_mem[tile * TILE_BEATS + 16 * row + word][31:0] = 32'hffff_ffff;
   endtask
 
+  // Add a record with its own edge slopes as the new last record of a built tile on a mesh that moves every group by
+  // the same whole pixels, and expect its coverage where it lands
+  task automatic add_painted_record(input int tile, input int y_top, input int rows, input int x_left, input int x_right,
+                                    input int dx_left, input int dx_right, input int shift_x = 0, input int shift_y = 0);
+    logic [63:0] record;
+    int left_edge;
+    int right_edge;
+    int left;
+    int right;
+    int y;
+    int column;
+    int target_column;
+    int covered;
+    int index;
+    record = {2'b00, 12'(dx_right), 12'(dx_left), 13'(x_right), 13'(x_left), 3'(rows - 1), 9'(y_top)};
+    if (built_trap_beats > tile_trap_first[tile])
+      trap_mem[built_trap_beats - 1][64] = 1'b0;
+    trap_mem[built_trap_beats] = {4'b0001, record};
+    built_trap_beats++;
+    tile_trap_end[tile] = built_trap_beats;
+    tile_groups[tile] += record_groups(record);
+
+    // paint each scanline's groups with the nibble-wise maximum
+    for (int row = 0; row < rows; row++) begin
+      y = y_top + row;
+      left_edge = x_left + row * dx_left;
+      right_edge = x_right + row * dx_right;
+      left = left_edge < -128 ? -128 : left_edge;
+      right = right_edge > 2176 ? 2176 : right_edge;
+      if (right <= left || y + shift_y < 0 || y + shift_y > 127)
+        continue;
+      for (int word = left >>> 7; word <= (right - 1) >>> 7; word++) begin
+        for (int k = 0; k < 8; k++) begin
+          column = 8 * word + k;
+          target_column = column + shift_x;
+          if (target_column < 0 || target_column > 127)
+            continue;
+          covered = (right_edge < 16 * column + 16 ? right_edge : 16 * column + 16) -
+                    (left_edge > 16 * column ? left_edge : 16 * column);
+          covered = covered < 0 ? 0 : (covered > 15 ? 15 : covered);
+          index = tile * TILE_BEATS + 16 * (y + shift_y) + target_column / 8;
+          if (covered > int'(expect_mem[index][4*(target_column % 8) +: 4]))
+            expect_mem[index][4*(target_column % 8) +: 4] = 4'(covered);
+        end
+      end
+    end
+  endtask
+
   task automatic load_case(input string name);
     string folder;
     int tiles;
@@ -586,6 +657,42 @@
     for (int row = 64; row < 72; row++)
       light_pixels(latency_tile, row, 5, 32);
 
+    // empty tile on a whole mesh, which reads zero under every table
+    begin_tile(empty_tile, zero_mesh);
+    trap_mem[built_trap_beats] = {4'b0001, 1'b1, 63'h0};
+    built_trap_beats++;
+    tile_trap_end[empty_tile] = built_trap_beats;
+
+    // scanlines that emit no group: edges that meet or cross, and spans wholly left or right of the guard band,
+    // among scanlines that do. Nothing else paints where a crossed or outlying span would land.
+    begin_tile(empty_line_tile, zero_mesh);
+    for (int band = 0; band < 16; band++) begin
+      if (band % 2 == 0) begin
+        add_painted_record(empty_line_tile, 8 * band, 8, 128 * (band % 6), 128 * (band % 6) + 192, 32, -32);
+        add_painted_record(empty_line_tile, 8 * band, 8, 1250 + 8 * band, 1150, 0, 0);
+        add_painted_record(empty_line_tile, 8 * band, 8, 2300, 3000, -50 - band, 0);
+        add_painted_record(empty_line_tile, 8 * band + 2, 6, 2176, 2500 + 16 * band, 0, 0);
+      end else begin
+        add_painted_record(empty_line_tile, 8 * band, 8, -2000, -400, 0, 90);
+        add_painted_record(empty_line_tile, 8 * band, 8, 1000, 900, -40, 40);
+        add_painted_record(empty_line_tile, 8 * band + 1, 7, 1600, 1600, 0, 0);
+        add_painted_record(empty_line_tile, 8 * band, 8, -3000, -129, 0, 0);
+      end
+    end
+
+    // spill words that meet the first word of a group 8 scanlines up, moved 3 pixels right and 9 down, which clamps
+    // to 8. Three long records in band 5 keep three lanes busy, so that one lane takes the short records back to back,
+    // each scanline 48+j of band 6 (its last group spilling into word 4 of scanline 56+j) followed by scanline 40+j
+    // of band 5 (its first group's word 4 going to scanline 48+j).
+    begin_tile(band_spill_tile, far_mesh);
+    add_painted_record(band_spill_tile, 40, 2, 1024, 2048, 0, 0, 3, 8);
+    for (int lane = 1; lane < 4; lane++)
+      add_painted_record(band_spill_tile, 40, 8, 1024, 2048, 0, 0, 3, 8);
+    for (int j = 0; j < 8; j++) begin
+      add_painted_record(band_spill_tile, 48 + j, 1, 0, 512, 0, 0, 3, 8);
+      add_painted_record(band_spill_tile, 40 + j, 1, 512, 1024, 0, 0, 3, 8);
+    end
+
     $display("case %s: %0d tiles, %0d records, %0d mesh beats, %0d group pixels, ramp %040h", name, case_tiles,
              case_trap_beats, case_mesh_beats, case_group_pixels, case_ramp);
   endtask
@@ -600,6 +707,7 @@
     end
     job_tile[job_count] = tile;
     job_tables[job_count] = accepted_tables;
+    job_gap[job_count] = -1;
     job_count++;
   endtask
 
@@ -645,6 +753,7 @@
     if (ring) begin
       rst_ring_n = 1'b0;
       ring_table = RESET_TABLE;
+      ring_reset_ns = $realtime;
     end
 
     // outputs of the reset domain fall at once
@@ -656,10 +765,14 @@
   endtask
 
   task automatic release_resets(input bit core, input bit ring);
-    if (core)
+    if (core) begin
       rst_core_n = 1'b1;
-    if (ring)
+      core_release_ns = $realtime;
+    end
+    if (ring) begin
       rst_ring_n = 1'b1;
+      ring_release_ns = $realtime;
+    end
   endtask
 
   // Distance from a time to the nearest rising edge of either clock
@@ -903,6 +1016,7 @@
       pix_waiting = 0;
       start_pixel_tile();
     end
+    late_step();
 
     if (pix_tvalid === 1'b1 && pix_tready === 1'b1 && !core_in_reset) begin
       progress_cycle = core_cycle;
@@ -965,7 +1079,98 @@
     pix_waiting_data = pix_tdata;
     pix_waiting_last = pix_tlast;
 
-    pix_tready <= !pix_hold && int'(step_random(pix_random) % 100) >= pix_stall_percent;
+    if (hold_last_beat && pix_beat == TILE_BEATS - 1)
+      pix_tready <= 1'b0;
+    else
+      pix_tready <= !pix_hold && int'(step_random(pix_random) % 100) >= pix_stall_percent;
+  endtask
+
+  // Late tiles
+
+  task automatic push_late_history;
+    late_history_ns.push_back($realtime);
+    late_history_value.push_back(late_count);
+    while (late_history_ns.size() > 2 && late_history_ns[1] < $realtime - 25.0 * SNAPSHOT_AGE_NS) begin
+      void'(late_history_ns.pop_front());
+      void'(late_history_value.pop_front());
+    end
+  endtask
+
+  // Judge each tile's first beat from the cycle after the previous tile's pix_tlast beat was accepted. The count
+  // that a core reset clears reaches the ring only from the release, so it is kept in the history until then.
+  task automatic late_step;
+    int gap;
+    if (core_in_reset) begin
+      late_judge = 0;
+      late_waiting = 0;
+      late_count = 0;
+      late_reset_open = 1;
+      return;
+    end
+    if (late_reset_open) begin
+      late_reset_open = 0;
+      push_late_history();
+    end
+
+    // first beat of the next tile
+    if (late_judge && pix_tvalid !== 1'b1)
+      late_waiting = 1;
+    if ((late_judge || late_waiting) && pix_tvalid === 1'b1) begin
+      gap = int'(core_cycle - late_accept_cycle - 1);
+      if (pix_job < MAX_JOBS)
+        job_gap[pix_job] = gap;
+      if (late_waiting) begin
+        late_waiting = 0;
+        late_total++;
+        late_event_ns = $realtime;
+        if (late_count < LATE_LIMIT) begin
+          late_count++;
+          push_late_history();
+        end
+      end
+    end
+
+    // last beat accepted
+    late_judge = pix_tvalid === 1'b1 && pix_tready === 1'b1 && pix_tlast === 1'b1;
+    if (late_judge)
+      late_accept_cycle = core_cycle;
+  endtask
+
+  // A capture shows the count as it was at some time within the snapshot age, or zero until the first snapshot
+  // after a ring reset
+  function automatic bit late_read_allowed(input int value, input real capture_ns);
+    real oldest;
+    real held_until;
+    oldest = capture_ns - SNAPSHOT_AGE_NS;
+    if (value == 0 && capture_ns >= ring_reset_ns && capture_ns <= ring_release_ns + SNAPSHOT_AGE_NS)
+      return 1;
+    for (int i = 0; i < late_history_ns.size(); i++) begin
+      held_until = i + 1 < late_history_ns.size() ? late_history_ns[i + 1] : capture_ns;
+      if (late_history_value[i] == value && held_until >= oldest && late_history_ns[i] <= capture_ns)
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  task automatic check_late_read;
+    int value;
+    value = status_field(ring_read_chain, 201, 7);
+    if (!late_read_allowed(value, ring_capture_ns))
+      fail($sformatf("late_tiles reads %0d in a capture at %0.1f ns, the count was %0d from %0.1f ns", value,
+                     ring_capture_ns, late_history_value[late_history_value.size() - 1],
+                     late_history_ns[late_history_ns.size() - 1]));
+  endtask
+
+  // Check a count that the stream has left unchanged for longer than the snapshot age
+  task automatic check_late_count(input string label, input int expected);
+    int value;
+    value = status_field(ring_read_chain, 201, 7);
+    if (late_count != expected)
+      fail($sformatf("%s: %0d late tiles at the pixel port, expected %0d", label, late_count, expected));
+    if (value != expected)
+      fail($sformatf("%s: late_tiles reads %0d, expected %0d", label, value, expected));
+    else
+      $display("%0t ns: %s: late_tiles reads %0d", $realtime, label, value);
   endtask
 
   // Latency
@@ -1100,6 +1305,7 @@
   task automatic ring_pulse_capture;
     @(negedge clk_ring);
     ring_capture = 1'b1;
+    ring_capture_ns = $realtime + RING_HALF_NS;
     @(negedge clk_ring);
     ring_capture = 1'b0;
   endtask
@@ -1107,6 +1313,7 @@
   task automatic ring_read(input logic [CHAIN_BITS-1:0] write_chain);
     ring_pulse_capture();
     ring_shift_chain(write_chain);
+    check_late_read();
   endtask
 
   task automatic ring_write(input logic [159:0] table_bits);
@@ -1131,10 +1338,11 @@
   endtask
 
   task automatic show_status(input string label);
-    $display("%0t ns: status %s: tiles_drained %0d, malformed %0d, clamped %0d, mesh_errors %0d, pending %0d, fill_groups %0d, fill_cycles %0d",
+    $display("%0t ns: status %s: tiles_drained %0d, malformed %0d, clamped %0d, mesh_errors %0d, pending %0d, late_tiles %0d, fill_groups %0d, fill_cycles %0d",
              $realtime, label, status_field(ring_read_chain, 160, 16), status_field(ring_read_chain, 176, 8),
              status_field(ring_read_chain, 184, 8), status_field(ring_read_chain, 192, 8), ring_read_chain[200],
-             status_field(ring_read_chain, 208, 32), status_field(ring_read_chain, 240, 32));
+             status_field(ring_read_chain, 201, 7), status_field(ring_read_chain, 208, 32),
+             status_field(ring_read_chain, 240, 32));
   endtask
 
   // Compare the status read last with the counts of whole tiles since the core reset
@@ -1148,8 +1356,8 @@
       fail($sformatf("clamped_groups reads %0d, expected %0d", status_field(ring_read_chain, 184, 8), saturate(clamped)));
     if (status_field(ring_read_chain, 192, 8) != saturate(mesh_errors))
       fail($sformatf("mesh_errors reads %0d, expected %0d", status_field(ring_read_chain, 192, 8), saturate(mesh_errors)));
-    if (status_field(ring_read_chain, 201, 7) != 0)
-      fail("reserved status bits 207:201 read nonzero");
+    if (status_field(ring_read_chain, 201, 7) != late_count)
+      fail($sformatf("late_tiles reads %0d, expected %0d", status_field(ring_read_chain, 201, 7), late_count));
     if (status_field(ring_read_chain, 208, 32) != groups)
       fail($sformatf("fill_groups reads %0d, expected %0d", status_field(ring_read_chain, 208, 32), groups));
   endtask
@@ -1179,6 +1387,8 @@
       fail($sformatf("fill figure %0.3f is below 20 pixels a cycle", fill_figure));
     if (drain_figure < 8.0)
       fail($sformatf("drain figure %0.4f is below 8 pixels a cycle", drain_figure));
+    if (late_count != 0)
+      fail($sformatf("%0d late tiles in the sustained workload, whose tiles follow back to back", late_count));
   endtask
 
   // One record in one lane into an idle core, pix_tready held high, so that no group or tile word meets contention
@@ -1205,6 +1415,8 @@
     $display("FIGURE heavy_drain_pixels_per_cycle %0.4f", drain_figure);
     if (drain_figure >= 8.0)
       fail($sformatf("heavy tiles give a drain figure of %0.4f, expected below 8", drain_figure));
+    if (late_count != case_tiles - 1)
+      fail($sformatf("%0d late tiles among %0d heavy tiles, expected every tile after the first", late_count, case_tiles));
   endtask
 
   // Send a built tile into an idle core, its mesh well ahead of its records, and measure the cycles from its last
@@ -1225,8 +1437,10 @@
     longint bank_latency [8];
     longint first_latency;
     longint fourth_latency;
+    int case_late;
 
     run_case("spill");
+    case_late = late_count;
     $display("FIGURE spill_first_tile_latency_cycles %0d", tile_first_cycle[0] - records_done_cycle[0]);
     for (int j = 1; j < case_tiles; j++)
       $display("job %0d: first beat %0d cycles after the last record, %0d cycles after the last beat of job %0d",
@@ -1250,6 +1464,13 @@
     if (fourth_latency > first_latency + STRIP_SLACK || first_latency > fourth_latency + STRIP_SLACK)
       fail($sformatf("the wide record among strips takes %0d cycles in fourth place and %0d in first, over %0d apart",
                      fourth_latency, first_latency, STRIP_SLACK));
+
+    // late tiles from pauses of the trapezoid stream
+    read_settled_status();
+    check_late_count("tiles of one word and strips, each after a pause", case_late + 10);
+    late_pause_phase();
+    late_read_phase();
+    late_gap_phase();
   endtask
 
   // A tile whose every group moves 9 scanlines down saturates clamped_groups
@@ -1261,6 +1482,14 @@
     ring_read({112'h0, case_ramp});
     check_status(case_tiles + 1, case_group_pixels / 8 + tile_groups[clamp_tile], case_malformed,
                  case_clamped + tile_groups[clamp_tile], case_mesh_errors);
+
+    // clamped groups whose spill words meet first words across a band
+    push_tile(band_spill_tile, 1 << TABLE_RESET);
+    wait_jobs_done();
+    #2500;
+    ring_read({112'h0, case_ramp});
+    check_status(case_tiles + 2, case_group_pixels / 8 + tile_groups[clamp_tile] + tile_groups[band_spill_tile],
+                 case_malformed, case_clamped + tile_groups[clamp_tile] + tile_groups[band_spill_tile], case_mesh_errors);
   endtask
 
   // Check that a trace in a column window runs unbroken across the seam of two tiles
@@ -1385,6 +1614,10 @@
     pix_stall_percent = 80;
     push_case(0, case_tiles - 1);
     wait_jobs_done();
+    trap_gap_percent = 0;
+    mesh_gap_percent = 0;
+    pix_stall_percent = 0;
+    late_last_beat_phase();
   endtask
 
   // Pulse update on an idle ring, and assert the ring reset halfway between the given core edges after the request
@@ -1497,6 +1730,7 @@
 
     // a capture on shift edge 101 is lost, so the chain reads out unbroken
     ring_shift_colliding({112'h0, tables[TABLE_NEW]}, 100, 0, 1);
+    check_late_read();
     if (ring_read_chain[159:0] !== tables[TABLE_NEW])
       fail($sformatf("after an update and a capture on shift edges, the ring reads %040h, expected %040h",
                      ring_read_chain[159:0], tables[TABLE_NEW]));
@@ -1659,6 +1893,8 @@
     ring_write(case_ramp);
     push_case(0, 0);
     wait_jobs_done();
+
+    late_reset_phase();
   endtask
 
   // The table that a ring reset leaves in use when it cuts an update whose request rose on the edge after the
@@ -1824,6 +2060,294 @@
         handshake_round(kind, offset, snapshot);
   endtask
 
+  // Late-tile phases
+
+  // Read the status once the count has stood for longer than the snapshot age
+  task automatic read_settled_status;
+    #2500;
+    ring_read({112'h0, ring_table});
+  endtask
+
+  // Send tiles one at a time, each tile's records held until the tile before it has left the pixel port
+  task automatic send_paused_tiles(input int tile, input int count);
+    int job;
+    for (int i = 0; i < count; i++) begin
+      trap_hold = 1;
+      job = job_count;
+      push_tile(tile, 1 << TABLE_RESET);
+      wait (pix_job >= job);
+      trap_hold = 0;
+      wait (trap_job > job);
+    end
+    wait_jobs_done();
+  endtask
+
+  // Tiles held back by a pause of the trapezoid stream count one each, tiles queued behind a late one none
+  task automatic late_pause_phase;
+    int count_before;
+    count_before = late_count;
+    send_paused_tiles(empty_tile, 3);
+    push_tile(empty_tile, 1 << TABLE_RESET);
+    push_tile(empty_tile, 1 << TABLE_RESET);
+    push_tile(empty_tile, 1 << TABLE_RESET);
+    wait_jobs_done();
+    read_settled_status();
+    check_late_count("three paused tiles, then three queued tiles", count_before + 4);
+  endtask
+
+  // A capture right after a late tile's first beat may show the count before or after it, and one that follows the
+  // beat by the snapshot age must show it
+  task automatic late_read_phase;
+    int total_before;
+    int job;
+
+    // capture right after the first beat
+    total_before = late_total;
+    trap_hold = 1;
+    job = job_count;
+    push_tile(empty_tile, 1 << TABLE_RESET);
+    wait (mesh_job > job);
+    trap_hold = 0;
+    wait (late_total > total_before);
+    ring_read({112'h0, ring_table});
+    $display("%0t ns: capture %0.1f ns after a late first beat reads late_tiles %0d, count %0d", $realtime,
+             ring_capture_ns - late_event_ns, status_field(ring_read_chain, 201, 7), late_count);
+    wait_jobs_done();
+
+    // capture the snapshot age after the first beat
+    total_before = late_total;
+    trap_hold = 1;
+    job = job_count;
+    push_tile(empty_tile, 1 << TABLE_RESET);
+    wait (mesh_job > job);
+    trap_hold = 0;
+    wait (late_total > total_before);
+    #(SNAPSHOT_AGE_NS);
+    ring_read({112'h0, ring_table});
+    check_late_count($sformatf("capture %0.1f ns after a late first beat", ring_capture_ns - late_event_ns), late_count);
+    wait_jobs_done();
+  endtask
+
+  // Release each tile's record so that its first beat would come a set number of cycles after the cycle that follows
+  // the previous tile's last beat, and read the count during the next tile, after the snapshot age
+  task automatic late_gap_phase;
+    longint idle_latency;
+    longint release_cycle;
+    longint first_cycle;
+    int first_job;
+    int job;
+    int gap;
+    int lates;
+    bit seen_zero;
+    bit seen_one;
+
+    // latency from the release of an empty tile's record to its first beat on an idle core
+    trap_hold = 1;
+    job = job_count;
+    push_tile(empty_tile, 1 << TABLE_RESET);
+    wait (mesh_job > job);
+    release_cycle = core_cycle + 64;
+    wait (core_cycle >= release_cycle);
+    trap_hold = 0;
+    wait_jobs_done();
+    idle_latency = tile_first_cycle[job] - release_cycle;
+    $display("%0t ns: empty tile's first beat %0d cycles after its record is released", $realtime, idle_latency);
+
+    // lead tile, then one tile a step
+    job = job_count;
+    push_tile(empty_tile, 1 << TABLE_RESET);
+    wait (trap_job > job);
+    first_job = job_count;
+    for (int step = 0; step < GAP_STEPS; step++) begin
+      trap_hold = 1;
+      job = job_count;
+      push_tile(empty_tile, 1 << TABLE_RESET);
+      wait (pix_job >= job || (pix_job == job - 1 && pix_beat > 0));
+      first_cycle = tile_first_cycle[job - 1];
+      wait (core_cycle >= first_cycle + longint'(SNAPSHOT_AGE_NS * 1.05 / core_period_ns));
+      ring_read({112'h0, ring_table});
+      $display("%0t ns: gap step %0d: capture %0d cycles after the first beat of the tile before reads late_tiles %0d",
+               $realtime, step, longint'((ring_capture_ns - clock_start_ns) / core_period_ns) - first_cycle,
+               status_field(ring_read_chain, 201, 7));
+      release_cycle = first_cycle + TILE_BEATS + step - 2 - idle_latency;
+      if (core_cycle >= release_cycle)
+        fail($sformatf("gap step %0d: the release cycle passed during the read", step));
+      wait (core_cycle >= release_cycle);
+      trap_hold = 0;
+      wait (trap_job > job);
+    end
+    wait_jobs_done();
+    read_settled_status();
+
+    // each step's gap as the pixel port showed it
+    lates = 0;
+    seen_zero = 0;
+    seen_one = 0;
+    for (int step = 0; step < GAP_STEPS; step++) begin
+      gap = job_gap[first_job + step];
+      $display("gap step %0d: first beat %0d cycles after the cycle that follows the last beat", step, gap);
+      seen_zero |= gap == 0;
+      seen_one |= gap == 1;
+      if (gap > 0)
+        lates++;
+    end
+    if (!seen_zero || !seen_one)
+      fail("gap steps: no first beat came exactly 0 and exactly 1 cycle after the cycle that follows the last beat");
+    check_late_count("gap steps", late_count);
+    $display("%0t ns: %0d of %0d gap steps late", $realtime, lates, GAP_STEPS);
+  endtask
+
+  // pix_tready held low on a tile's last beat, with the next tile painted before the hold, during it, or after the
+  // acceptance. Each first tile follows an idle stream and counts.
+  task automatic late_last_beat_phase;
+    int count_before;
+    int job;
+    int ready_job;
+    int during_job;
+    int after_job;
+    count_before = late_count;
+
+    // next tile painted before the hold
+    job = job_count;
+    hold_last_beat = 1;
+    push_tile(empty_tile, 1 << TABLE_RESET);
+    push_tile(empty_tile, 1 << TABLE_RESET);
+    ready_job = job + 1;
+    wait (pix_job == job && pix_beat == TILE_BEATS - 1);
+    wait_core(40);
+    hold_last_beat = 0;
+    wait_jobs_done();
+
+    // next tile painted during the hold
+    job = job_count;
+    push_tile(empty_tile, 1 << TABLE_RESET);
+    wait (trap_job > job);
+    trap_hold = 1;
+    push_tile(empty_tile, 1 << TABLE_RESET);
+    during_job = job + 1;
+    hold_last_beat = 1;
+    wait (pix_job == job && pix_beat == TILE_BEATS - 1);
+    trap_hold = 0;
+    wait_core(1000);
+    hold_last_beat = 0;
+    wait_jobs_done();
+
+    // next tile released after the acceptance
+    job = job_count;
+    push_tile(empty_tile, 1 << TABLE_RESET);
+    wait (trap_job > job);
+    trap_hold = 1;
+    push_tile(empty_tile, 1 << TABLE_RESET);
+    after_job = job + 1;
+    hold_last_beat = 1;
+    wait (pix_job == job && pix_beat == TILE_BEATS - 1);
+    wait_core(200);
+    hold_last_beat = 0;
+    wait (pix_job > job);
+    trap_hold = 0;
+    wait_jobs_done();
+
+    $display("last beat held: next tile %0d, %0d and %0d cycles after the cycle that follows the acceptance",
+             job_gap[ready_job], job_gap[during_job], job_gap[after_job]);
+    if (job_gap[ready_job] != 0 || job_gap[during_job] != 0)
+      fail($sformatf("a tile painted before the acceptance of a held last beat came %0d and %0d cycles late",
+                     job_gap[ready_job], job_gap[during_job]));
+    read_settled_status();
+    check_late_count("last beats held", count_before + 4);
+  endtask
+
+  // Resets alone in mid-count
+  task automatic late_reset_phase;
+    int count_before;
+    int job;
+
+    // a count in use
+    count_before = late_count;
+    send_paused_tiles(empty_tile, 3);
+    read_settled_status();
+    check_late_count("three paused tiles", count_before + 3);
+
+    // core reset alone: the stored snapshot stands until the next one brings the zero
+    $display("%0t ns: core reset alone at a count of %0d", $realtime, late_count);
+    pulse_resets(1, 0);
+    ring_read({112'h0, ring_table});
+    $display("%0t ns: capture %0.1f ns after the core reset release reads late_tiles %0d", $realtime,
+             ring_capture_ns - core_release_ns, status_field(ring_read_chain, 201, 7));
+    ring_read({112'h0, ring_table});
+    check_late_count("core reset alone", 0);
+    send_paused_tiles(empty_tile, 1);
+    read_settled_status();
+    check_late_count("first tile after a core reset", 0);
+    send_paused_tiles(empty_tile, 2);
+    read_settled_status();
+    check_late_count("two paused tiles after a core reset", 2);
+
+    // core reset that cuts a tile off
+    job = job_count;
+    push_tile(empty_tile, 1 << TABLE_RESET);
+    wait_pixel_beats(job, 1000);
+    $display("%0t ns: core reset alone mid-tile at a count of %0d", $realtime, late_count);
+    pulse_resets(1, 0);
+    send_paused_tiles(empty_tile, 1);
+    read_settled_status();
+    check_late_count("first tile after a core reset that cut a tile off", 0);
+    send_paused_tiles(empty_tile, 2);
+
+    // ring reset alone: zero right after it, then the core's count again
+    $display("%0t ns: ring reset alone at a count of %0d", $realtime, late_count);
+    pulse_resets(0, 1);
+    wait_ring_out_of_reset();
+    ring_read({112'h0, ring_table});
+    if (status_field(ring_read_chain, 201, 7) != 0)
+      fail($sformatf("capture %0.1f ns after a ring reset alone: late_tiles reads %0d, expected 0",
+                     ring_capture_ns - ring_release_ns, status_field(ring_read_chain, 201, 7)));
+    else
+      $display("%0t ns: capture %0.1f ns after a ring reset alone: late_tiles reads 0", $realtime,
+               ring_capture_ns - ring_release_ns);
+    ring_read({112'h0, ring_table});
+    check_late_count("ring reset alone, next snapshot", 2);
+  endtask
+
+  // Scanlines that emit no group, among the lanes
+  task automatic run_straddle;
+    run_case("straddle");
+    $display("%0t ns: tile of scanlines that emit no group, %0d groups in the others", $realtime,
+             tile_groups[empty_line_tile]);
+    push_tile(empty_line_tile, 1 << TABLE_RESET);
+    wait_jobs_done();
+    #2500;
+    ring_read({112'h0, case_ramp});
+    check_status(case_tiles + 1, case_group_pixels / 8 + tile_groups[empty_line_tile], case_malformed, case_clamped,
+                 case_mesh_errors);
+  endtask
+
+  // More than 127 late tiles
+  task automatic run_overlap;
+    int total_before;
+    int sent;
+    run_case("overlap");
+    total_before = late_total;
+    sent = LATE_LIMIT - 1 - late_count + 4;
+    send_paused_tiles(empty_tile, LATE_LIMIT - 1 - late_count);
+    read_settled_status();
+    check_late_count("one below saturation", LATE_LIMIT - 1);
+    send_paused_tiles(empty_tile, 1);
+    read_settled_status();
+    check_late_count("at saturation", LATE_LIMIT);
+    send_paused_tiles(empty_tile, 3);
+    read_settled_status();
+    check_late_count("three late tiles past saturation", LATE_LIMIT);
+    if (late_total - total_before != sent)
+      fail($sformatf("%0d of %0d paused tiles came late", late_total - total_before, sent));
+    check_status(job_count, case_group_pixels / 8, case_malformed, case_clamped, case_mesh_errors);
+  endtask
+
+  // Read the count once more after the run
+  task automatic check_late_at_end;
+    read_settled_status();
+    check_late_count("end of the run", late_count);
+  endtask
+
   // Main
 
   initial begin
@@ -1906,6 +2430,19 @@
       tables[i] = RESET_TABLE;
     case_name = "";
     flat_tile = 0;
+    late_judge = 0;
+    late_waiting = 0;
+    late_reset_open = 0;
+    late_accept_cycle = 0;
+    late_count = 0;
+    late_total = 0;
+    late_event_ns = 0.0;
+    push_late_history();
+    hold_last_beat = 0;
+    ring_capture_ns = 0.0;
+    ring_reset_ns = 0.0;
+    ring_release_ns = 0.0;
+    core_release_ns = 0.0;
 
     // read the run settings
     $timeformat(-9, 1, "", 0);
@@ -1948,8 +2485,8 @@
 
     case (test_name)
       "workload":     run_workload();
-      "straddle":     run_case("straddle");
-      "overlap":      run_case("overlap");
+      "straddle":     run_straddle();
+      "overlap":      run_overlap();
       "latency":      run_latency();
       "seam":         run_seam();
       "spill":        run_spill();
@@ -1962,6 +2499,10 @@
       "handshake":    run_handshake();
       default:        fail({"unknown test ", test_name});
     endcase
+
+    // the workload's run ends on its status read, and its activity gives the power figure
+    if (test_name != "workload")
+      check_late_at_end();
     finish_run();
   end
 
