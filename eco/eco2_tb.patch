--- a/tb/bancroft_ras_tb.sv
+++ b/tb/bancroft_ras_tb.sv
@@ -16,6 +16,8 @@
   localparam int STRIP_SLACK = 16;
   localparam int EXPECT_DEPTH = MAX_TILES * TILE_BEATS;
   localparam int MAX_JOBS = 2048;
+  localparam int RELEASE_FIRST = -16;
+  localparam int RELEASE_SWEEP = 12;
   localparam int TABLES = 3;
   localparam int CLEAR_CYCLES = 512;
   localparam int ERROR_LINES = 20;
@@ -132,6 +134,29 @@
   int built_trap_beats;
   int built_mesh_beats;
 
+  // Tiles of the short-mesh phases: complete meshes, a long one, and short meshes by the complete mesh each takes
+  int complete_tiles [5];
+  int long_tile;
+  int short_after_first;
+  int short_after_second;
+  int single_after_second;
+  int short_after_fourth;
+  int half_after_second;
+  int short_after_long;
+  int half_after_fifth;
+  int short_own_nodes;
+
+  // Counts of the tiles that the short-mesh phases sent since the last core reset
+  int sent_tiles;
+  int sent_groups;
+  int sent_mesh_errors;
+  int phase_first_job;
+  int phase_checked;
+
+  // Handshake with the process of the short-mesh phases
+  bit short_meshes_start = 0;
+  bit short_meshes_done = 0;
+
   // Weight tables that tiles are checked against
   logic [159:0] tables [TABLES];
 
@@ -168,6 +193,12 @@
   int trap_ends_accepted;
   bit trap_hold;
   longint records_done_cycle [MAX_JOBS];
+  longint mesh_done_cycle [MAX_JOBS];
+  int mesh_held_cycles [MAX_JOBS];
+  int mesh_stall_beat [MAX_JOBS];
+  bit mesh_last_hold;
+  int mesh_last_job;
+  longint mesh_last_cycle;
   int unsigned trap_random;
 
   // Mesh source
@@ -708,6 +739,8 @@
     job_tile[job_count] = tile;
     job_tables[job_count] = accepted_tables;
     job_gap[job_count] = -1;
+    mesh_held_cycles[job_count] = 0;
+    mesh_stall_beat[job_count] = -1;
     job_count++;
   endtask
 
@@ -923,7 +956,19 @@
     end
   endtask
 
+  // Keep the last beat of a mesh back until it can be taken at the edge that closes cycle mesh_last_cycle
+  function automatic bit mesh_last_held;
+    if (!mesh_last_hold || mesh_job != mesh_last_job || mesh_beat != tile_mesh_end[job_tile[mesh_job]] - 1)
+      return 0;
+    return mesh_last_cycle < 0 || core_cycle + 1 < mesh_last_cycle;
+  endfunction
+
   task automatic mesh_step;
+    if (mesh_tvalid === 1'b1 && mesh_tready !== 1'b1 && mesh_busy && !core_in_reset) begin
+      if (mesh_held_cycles[mesh_job] == 0)
+        mesh_stall_beat[mesh_job] = mesh_beat - tile_mesh_first[job_tile[mesh_job]];
+      mesh_held_cycles[mesh_job]++;
+    end
     if (mesh_tvalid === 1'b1 && mesh_tready === 1'b1) begin
       if (core_in_reset || core_cycle < core_quiet_until)
         fail("mesh beat accepted during core reset or clear");
@@ -932,6 +977,7 @@
       mesh_beat++;
       if (mesh_beat >= tile_mesh_end[job_tile[mesh_job]]) begin
         mesh_end_ns = $realtime;
+        mesh_done_cycle[mesh_job] = core_cycle;
         mesh_busy = 0;
         mesh_job++;
       end
@@ -946,7 +992,7 @@
       mesh_beat = tile_mesh_first[job_tile[mesh_job]];
       mesh_busy = 1;
     end
-    if (mesh_busy && !mesh_present && int'(step_random(mesh_random) % 100) >= mesh_gap_percent)
+    if (mesh_busy && !mesh_present && !mesh_last_held() && int'(step_random(mesh_random) % 100) >= mesh_gap_percent)
       mesh_present = 1;
     mesh_tvalid <= mesh_present;
     if (mesh_present) begin
@@ -1490,6 +1536,9 @@
     ring_read({112'h0, case_ramp});
     check_status(case_tiles + 2, case_group_pixels / 8 + tile_groups[clamp_tile] + tile_groups[band_spill_tile],
                  case_malformed, case_clamped + tile_groups[clamp_tile] + tile_groups[band_spill_tile], case_mesh_errors);
+
+    short_meshes_start = 1;
+    wait (short_meshes_done);
   endtask
 
   // Check that a trace in a column window runs unbroken across the seam of two tiles
@@ -2309,6 +2358,439 @@
   endtask
 
   // Scanlines that emit no group, among the lanes
+  // Short meshes
+
+  // Append a mesh of any length that moves every group by whole pixels, with far offsets in beats past the 361st
+  task automatic add_mesh_beats(output int first, input int beats, input int shift_x, input int shift_y);
+    first = built_mesh_beats;
+    for (int i = 0; i < beats; i++)
+      if (i < MESH_NODES)
+        mesh_mem[built_mesh_beats + i] = {3'b0, i == beats - 1, 16'(256 * shift_y), 16'(256 * shift_x)};
+      else
+        mesh_mem[built_mesh_beats + i] = {3'b0, i == beats - 1, 16'sh8123, 16'sh7abc};
+    built_mesh_beats += beats;
+  endtask
+
+  // Records in bands -1, 0, 5, 9 to 11 and 15, so that they read the first and last mesh rows, expected on a mesh
+  // that moves every group by the given pixels
+  task automatic add_short_records(input int tile, input int variant, input int shift_x, input int shift_y);
+    add_painted_record(tile, -8, 8, 64 * variant, 900 + 64 * variant, 6, -4, shift_x, shift_y);
+    add_painted_record(tile, 0, 8, 300 + 16 * variant, 900, 4, -3, shift_x, shift_y);
+    add_painted_record(tile, 40, 8, 1000, 1600 + 32 * variant, -7, 5, shift_x, shift_y);
+    add_painted_record(tile, 72 + 8 * (variant % 3), 6, -64, 700, 8, 0, shift_x, shift_y);
+    add_painted_record(tile, 120, 8, 1500 - 40 * variant, 2176, -6, 0, shift_x, shift_y);
+  endtask
+
+  // A tile on a mesh of the given beats, painted as on the mesh of the complete tile that it follows
+  task automatic add_short_tile(output int tile, input int mesh_first, input int beats, input int variant,
+                                input int complete);
+    begin_tile(tile, mesh_first);
+    tile_mesh_end[tile] = mesh_first + beats;
+    add_short_records(tile, variant, short_shift_x(complete), short_shift_y(complete));
+  endtask
+
+  function automatic int short_shift_x(input int complete);
+    int shifts [6] = '{3, -2, 5, 1, -4, -3};
+    return shifts[complete];
+  endfunction
+
+  function automatic int short_shift_y(input int complete);
+    int shifts [6] = '{0, 1, -1, 2, 0, -1};
+    return shifts[complete];
+  endfunction
+
+  // Build the tiles behind those of the loaded case. Complete mesh k (k = 5 for the long one) moves groups by
+  // short_shift_x(k) and short_shift_y(k). Every short mesh moves them by (-6, +3) in the nodes it brings.
+  task automatic build_short_tiles;
+    int mesh_first;
+    int cut_mesh;
+    int half_mesh;
+    int single_mesh;
+    int cut_beats;
+    cut_beats = 3 * 19 + 5;
+
+    // complete tiles and the long one
+    for (int k = 0; k < 5; k++) begin
+      add_mesh_beats(mesh_first, MESH_NODES, short_shift_x(k), short_shift_y(k));
+      begin_tile(complete_tiles[k], mesh_first);
+      add_short_records(complete_tiles[k], k, short_shift_x(k), short_shift_y(k));
+    end
+    add_mesh_beats(mesh_first, MESH_NODES + 12, short_shift_x(5), short_shift_y(5));
+    begin_tile(long_tile, mesh_first);
+    tile_mesh_end[long_tile] = mesh_first + MESH_NODES + 12;
+    add_short_records(long_tile, 5, short_shift_x(5), short_shift_y(5));
+
+    // short meshes of 62, 200 and 1 beats
+    add_mesh_beats(cut_mesh, cut_beats, -6, 3);
+    add_mesh_beats(half_mesh, 200, -6, 3);
+    add_mesh_beats(single_mesh, 1, -6, 3);
+
+    // short tiles by the complete mesh that they take
+    add_short_tile(short_after_first, cut_mesh, cut_beats, 6, 0);
+    add_short_tile(short_after_second, cut_mesh, cut_beats, 8, 1);
+    add_short_tile(half_after_second, half_mesh, 200, 9, 1);
+    add_short_tile(single_after_second, single_mesh, 1, 10, 1);
+    add_short_tile(short_after_fourth, cut_mesh, cut_beats, 12, 3);
+    add_short_tile(half_after_fifth, half_mesh, 200, 13, 4);
+    add_short_tile(short_after_long, cut_mesh, cut_beats, 14, 5);
+
+    // A short mesh with no complete mesh since the core reset is used as it is. The records lie in bands -1 and 0,
+    // which read node rows 0 to 2 alone, and the 62 beats bring all of them, so the tile is expected as moved by the
+    // short mesh's (-6, +3).
+    begin_tile(short_own_nodes, cut_mesh);
+    tile_mesh_end[short_own_nodes] = cut_mesh + cut_beats;
+    add_painted_record(short_own_nodes, -8, 8, 0, 2048, 0, 0, -6, 3);
+    add_painted_record(short_own_nodes, 0, 8, 200, 1200, 5, 5, -6, 3);
+    if (built_tiles > MAX_TILES)
+      fail($sformatf("short-mesh tiles: %0d tiles do not fit the testbench's %0d", built_tiles, MAX_TILES));
+    $display("short-mesh tiles: complete %0d to %0d, long %0d, short %0d to %0d, %0d mesh beats in all",
+             complete_tiles[0], complete_tiles[4], long_tile, short_after_first, short_own_nodes, built_mesh_beats);
+  endtask
+
+  task automatic send_tile(input int tile);
+    push_tile(tile, 1 << TABLE_RESET);
+    sent_tiles++;
+    sent_groups += tile_groups[tile];
+    if (tile_mesh_end[tile] - tile_mesh_first[tile] != MESH_NODES)
+      sent_mesh_errors++;
+  endtask
+
+  task automatic forget_sent_tiles;
+    sent_tiles = 0;
+    sent_groups = 0;
+    sent_mesh_errors = 0;
+  endtask
+
+  task automatic begin_short_phase(input string label);
+    $display("%0t ns: short-mesh phase: %s", $realtime, label);
+    phase_first_job = job_count;
+    phase_checked = tiles_checked;
+  endtask
+
+  // Each tile of a phase is painted as on the complete mesh of its own place in the stream, and each neighbour of a
+  // short tile on another mesh, so a tile paired with a mesh one place off fails its pixels.
+  task automatic end_short_phase(input string label);
+    wait_jobs_done();
+    if (tiles_checked - phase_checked != sent_tiles_in_phase())
+      fail($sformatf("%s: %0d tiles left the pixel port whole, expected %0d", label, tiles_checked - phase_checked,
+                     sent_tiles_in_phase()));
+    read_settled_status();
+    check_status(sent_tiles, sent_groups, 0, 0, sent_mesh_errors);
+  endtask
+
+  // Jobs of the phase after its last core reset
+  function automatic int sent_tiles_in_phase;
+    return job_count - (flush_mark > phase_first_job ? flush_mark : phase_first_job);
+  endfunction
+
+  // Run the short-mesh phases in a process of their own, started from the errors run. Verilator inlines every
+  // task into the process that calls it, and with line coverage a single process holding these phases as well
+  // gave C++ that the compiler could not assemble.
+  initial begin
+    wait (short_meshes_start);
+    run_short_meshes();
+    short_meshes_done = 1;
+  end
+
+  // Start from a core reset on the small case's memories, so that the short-mesh tiles fit behind its one tile
+  task automatic run_short_meshes;
+    int job;
+    pulse_resets(1, 0);
+    load_case("small");
+    case_name = "short";
+    build_short_tiles();
+    forget_sent_tiles();
+
+    // one short mesh, then two in a row
+    begin_short_phase("one short mesh mid-run, then two in a row");
+    send_tile(complete_tiles[0]);
+    send_tile(short_after_first);
+    send_tile(complete_tiles[1]);
+    send_tile(half_after_second);
+    send_tile(single_after_second);
+    send_tile(complete_tiles[2]);
+    end_short_phase("one short mesh, then two in a row");
+
+    // hold the records back until the short mesh is in
+    begin_short_phase("short mesh ends while the tile before it holds its mesh");
+    trap_hold = 1;
+    job = job_count;
+    send_tile(complete_tiles[3]);
+    send_tile(short_after_fourth);
+    send_tile(complete_tiles[0]);
+    wait (mesh_job > job + 1);
+    wait_core(32);
+    trap_hold = 0;
+    wait_jobs_done();
+    $display("short mesh done in cycle %0d, records of the tile before it in cycle %0d", mesh_done_cycle[job + 1],
+             records_done_cycle[job]);
+    if (mesh_done_cycle[job + 1] >= records_done_cycle[job])
+      fail("short mesh while the tile before it holds its mesh: the short mesh ended after that tile's records");
+    end_short_phase("short mesh ends while the tile before it holds its mesh");
+
+    // send the short mesh once the tile before it is in the drain
+    begin_short_phase("short mesh ends after the tile before it released its mesh");
+    job = job_count;
+    send_tile(complete_tiles[1]);
+    wait_pixel_beats(job, 1);
+    send_tile(short_after_second);
+    send_tile(complete_tiles[2]);
+    wait_jobs_done();
+    $display("first pixel beat of the tile before the short mesh in cycle %0d, short mesh done in cycle %0d",
+             tile_first_cycle[job], mesh_done_cycle[job + 1]);
+    if (mesh_done_cycle[job + 1] <= tile_first_cycle[job])
+      fail("short mesh after the release: the short mesh ended before the tile before it reached the drain");
+    end_short_phase("short mesh ends after the tile before it released its mesh");
+
+    // both buffers held while the short mesh waits
+    begin_short_phase("mesh_tready low during a short mesh");
+    trap_hold = 1;
+    job = job_count;
+    send_tile(complete_tiles[3]);
+    send_tile(complete_tiles[0]);
+    send_tile(short_after_first);
+    send_tile(complete_tiles[1]);
+    wait (mesh_job >= job + 2);
+    wait_core(100);
+    trap_hold = 0;
+    wait_jobs_done();
+    $display("short mesh held off for %0d cycles with mesh_tvalid high", mesh_held_cycles[job + 2]);
+    if (mesh_held_cycles[job + 2] < 50)
+      fail($sformatf("mesh_tready was low for %0d cycles of the short mesh while both buffers were held, expected 50 or more",
+                     mesh_held_cycles[job + 2]));
+    end_short_phase("mesh_tready low during a short mesh");
+
+    begin_short_phase("long mesh right after a short one");
+    send_tile(complete_tiles[1]);
+    send_tile(single_after_second);
+    send_tile(long_tile);
+    send_tile(short_after_long);
+    send_tile(complete_tiles[3]);
+    end_short_phase("long mesh right after a short one");
+
+    // check the short tiles before a complete mesh against their own nodes
+    begin_short_phase("short meshes first after a core reset");
+    pulse_resets(1, 0);
+    forget_sent_tiles();
+    phase_checked = tiles_checked;
+    $display("short tile %0d twice, expected on its own nodes", short_own_nodes);
+    send_tile(short_own_nodes);
+    send_tile(short_own_nodes);
+    send_tile(complete_tiles[0]);
+    send_tile(short_after_first);
+    end_short_phase("short meshes first after a core reset");
+
+    begin_short_phase("core reset in the middle of a short mesh");
+    job = job_count;
+    send_tile(complete_tiles[1]);
+    send_tile(half_after_second);
+    wait (mesh_job == job + 1 && mesh_beat >= tile_mesh_first[half_after_second] + 100);
+    $display("%0t ns: core reset at beat %0d of the short mesh's 200", $realtime,
+             mesh_beat - tile_mesh_first[half_after_second]);
+    pulse_resets(1, 0);
+    forget_sent_tiles();
+    phase_checked = tiles_checked;
+    send_tile(complete_tiles[1]);
+    send_tile(single_after_second);
+    send_tile(complete_tiles[0]);
+    end_short_phase("core reset in the middle of a short mesh");
+
+    run_reset_after_short();
+    run_short_untaken();
+    run_short_queued();
+
+    run_short_stall();
+    run_release_sweep();
+  endtask
+
+  // Assert the core reset in cycle 0 to 4 after the edge that took mesh_tlast. The core writes the last beat one or
+  // two cycles after the port takes it, so one of cycles 1 to 3 is the cycle after the mesh ended inside the core,
+  // and cycle 0 lies before that end.
+  task automatic run_reset_after_short;
+    int job;
+    string label;
+    for (int edges = 0; edges <= 4; edges++) begin
+      label = $sformatf("core reset in cycle %0d after a short mesh's last beat", edges);
+      begin_short_phase(label);
+      job = job_count;
+      send_tile(complete_tiles[3]);
+      send_tile(short_after_fourth);
+      wait (mesh_job > job + 1);
+      repeat (edges) @(posedge clk_core);
+      pulse_resets(1, 0);
+      if (core_edges_between(mesh_end_ns + 0.5, reset_asserted_ns) != edges)
+        fail($sformatf("%s: core reset asserted %0.1f ns after the short mesh's last beat, %0d edges after it", label,
+                       reset_asserted_ns - mesh_end_ns, core_edges_between(mesh_end_ns + 0.5, reset_asserted_ns)));
+      $display("core reset asserted %0.1f ns after the edge that took the short mesh's last beat",
+               reset_asserted_ns - mesh_end_ns);
+      forget_sent_tiles();
+      phase_checked = tiles_checked;
+      send_tile(complete_tiles[4]);
+      send_tile(half_after_fifth);
+      send_tile(complete_tiles[1]);
+      end_short_phase(label);
+    end
+  endtask
+
+  // Let the first tile's records through and hold the second's, so that the short mesh ends in the buffer that the
+  // first tile releases while the second tile's mesh waits untaken
+  task automatic run_short_untaken;
+    int job;
+    bit untaken;
+    begin_short_phase("short mesh ends while the mesh before it waits untaken");
+    trap_hold = 1;
+    job = job_count;
+    send_tile(complete_tiles[2]);
+    send_tile(complete_tiles[3]);
+    send_tile(short_after_fourth);
+    send_tile(complete_tiles[0]);
+    wait (mesh_job >= job + 2);
+    wait_core(8);
+    trap_hold = 0;
+
+    // hold the records again once the first tile's last record is offered
+    wait (trap_job == job && trap_present && trap_beat == tile_trap_end[job_tile[job]] - 1);
+    trap_hold = 1;
+    wait (mesh_job > job + 2);
+    wait_core(32);
+    untaken = trap_job == job + 1 && !trap_present && trap_beat == tile_trap_first[job_tile[job + 1]];
+    trap_hold = 0;
+    wait_jobs_done();
+    $display("records of the first tile done in cycle %0d, short mesh done in cycle %0d, second tile's records %s",
+             records_done_cycle[job], mesh_done_cycle[job + 2], untaken ? "not started" : "started");
+    if (!untaken)
+      fail("short mesh behind an untaken mesh: the second tile's records started before the short mesh ended");
+    if (mesh_done_cycle[job + 2] <= records_done_cycle[job])
+      fail("short mesh behind an untaken mesh: the short mesh ended before the first tile's records");
+    end_short_phase("short mesh ends while the mesh before it waits untaken");
+  endtask
+
+  // Hold both buffers while a 200-beat short mesh waits behind them for 2000 cycles
+  task automatic run_short_queued;
+    int job;
+    begin_short_phase("short mesh queued behind two held meshes");
+    trap_hold = 1;
+    job = job_count;
+    send_tile(complete_tiles[3]);
+    send_tile(complete_tiles[4]);
+    send_tile(half_after_fifth);
+    send_tile(complete_tiles[2]);
+    wait (mesh_job >= job + 2 && mesh_held_cycles[job + 2] > 0);
+    wait_core(2000);
+    trap_hold = 0;
+    wait_jobs_done();
+    $display("queued short mesh: mesh_tready first low with beat %0d waiting, held for %0d cycles",
+             mesh_stall_beat[job + 2], mesh_held_cycles[job + 2]);
+    if (mesh_stall_beat[job + 2] < 1 || mesh_held_cycles[job + 2] < 2000)
+      fail($sformatf("queued short mesh: mesh_tready first low with beat %0d waiting for %0d cycles, expected a beat after the first and 2000 cycles or more",
+                     mesh_stall_beat[job + 2], mesh_held_cycles[job + 2]));
+    end_short_phase("short mesh queued behind two held meshes");
+  endtask
+
+  // A short mesh that ends on a held buffer stops the stream within the next mesh, behind the beats in the skid entry
+  task automatic run_short_stall;
+    int job;
+    begin_short_phase("mesh_tready low between two beats of a short mesh");
+    trap_hold = 1;
+    job = job_count;
+    send_tile(complete_tiles[4]);
+    send_tile(half_after_fifth);
+    send_tile(half_after_fifth);
+    send_tile(complete_tiles[1]);
+    wait (mesh_job >= job + 2);
+    wait_core(150);
+    trap_hold = 0;
+    wait_jobs_done();
+    for (int j = job + 1; j <= job + 3; j++)
+      $display("mesh of job %0d: %0d beats, mesh_tready first low with beat %0d waiting, held for %0d cycles", j,
+               tile_mesh_end[job_tile[j]] - tile_mesh_first[job_tile[j]], mesh_stall_beat[j], mesh_held_cycles[j]);
+    if (mesh_stall_beat[job + 2] < 1 || mesh_held_cycles[job + 2] < 50)
+      fail($sformatf("second short mesh: mesh_tready first low with beat %0d waiting for %0d cycles, expected a beat after the first and 50 cycles or more",
+                     mesh_stall_beat[job + 2], mesh_held_cycles[job + 2]));
+    end_short_phase("mesh_tready low between two beats of a short mesh");
+  endtask
+
+  // Hold back the last beat of the middle mesh until the given cycle after the last record of the tile before it.
+  // Returns the cycles from that record to the tile's first pixel beat, the last beat's cycle relative to that
+  // pixel beat, and the cycles for which the next mesh was held.
+  task automatic send_release_trial(input int middle, input int delay, output int record_to_pixel,
+                                    output int offset, output int next_held);
+    int job;
+    job = job_count;
+    trap_hold = 1;
+    mesh_last_hold = 1;
+    mesh_last_job = job + 1;
+    mesh_last_cycle = -1;
+    send_tile(complete_tiles[1]);
+    send_tile(middle);
+    send_tile(complete_tiles[2]);
+    wait (mesh_job == job + 1 && mesh_beat == tile_mesh_end[middle] - 1);
+    wait_core(8);
+    trap_hold = 0;
+    wait (trap_job > job);
+    mesh_last_cycle = records_done_cycle[job] + delay;
+    if (mesh_last_cycle <= core_cycle + 1)
+      fail($sformatf("release trial: cycle %0d for the last mesh beat has passed", mesh_last_cycle));
+    wait_jobs_done();
+    mesh_last_hold = 0;
+    if (mesh_done_cycle[job + 1] != mesh_last_cycle)
+      fail($sformatf("release trial: last beat of the middle mesh taken in cycle %0d, offered from cycle %0d",
+                     mesh_done_cycle[job + 1], mesh_last_cycle));
+    record_to_pixel = int'(tile_first_cycle[job] - records_done_cycle[job]);
+    offset = int'(mesh_done_cycle[job + 1] - tile_first_cycle[job]);
+    next_held = mesh_held_cycles[job + 2];
+  endtask
+
+  // Sweep the end of a short mesh across the release of the tile before it, against a complete mesh in its place.
+  // The release lies a fixed number of cycles before that tile's first pixel beat, so the sweep runs by that beat.
+  task automatic run_release_sweep;
+    int record_to_pixel;
+    int reference;
+    int offset;
+    int short_held [RELEASE_SWEEP];
+    int complete_held [RELEASE_SWEEP];
+    int hit [int];
+    int boundary;
+    string line;
+    begin_short_phase("short mesh ends across the release of the tile before it");
+    send_release_trial(short_after_second, 600, reference, offset, short_held[0]);
+    $display("tile before the short mesh: first pixel beat %0d cycles after its last record", reference);
+    if (offset <= 0)
+      fail($sformatf("release sweep: short mesh ended %0d cycles before the first pixel beat, expected after it", -offset));
+
+    for (int i = 0; i < RELEASE_SWEEP; i++) begin
+      send_release_trial(short_after_second, reference + RELEASE_FIRST + i, record_to_pixel, offset, short_held[i]);
+      if (record_to_pixel != reference || offset != RELEASE_FIRST + i)
+        fail($sformatf("release sweep: trial %0d ended the short mesh %0d cycles from the first pixel beat at %0d, expected %0d at %0d",
+                       i, offset, record_to_pixel, RELEASE_FIRST + i, reference));
+      hit[offset] = 1;
+      send_release_trial(complete_tiles[3], reference + RELEASE_FIRST + i, record_to_pixel, offset, complete_held[i]);
+      if (short_held[i] != complete_held[i])
+        fail($sformatf("release sweep: mesh after a short mesh ending %0d cycles from the first pixel beat held for %0d cycles, behind a complete mesh %0d",
+                       RELEASE_FIRST + i, short_held[i], complete_held[i]));
+    end
+
+    // The next mesh waits behind the complete mesh until the release, so the first offset at which it is not held
+    // is the one whose last beat is written in the release cycle.
+    boundary = RELEASE_SWEEP;
+    while (boundary > 0 && complete_held[boundary - 1] == 0)
+      boundary--;
+    line = "";
+    for (int i = 0; i < RELEASE_SWEEP; i++)
+      line = {line, $sformatf(" %0d:%0d", RELEASE_FIRST + i, short_held[i])};
+    $display("short mesh end from the first pixel beat : next mesh held cycles,%s", line);
+    $display("next mesh no longer held from offset %0d, so the sweep ends the short mesh %0d to %0d cycles from the release",
+             RELEASE_FIRST + boundary, -boundary, RELEASE_SWEEP - 1 - boundary);
+    for (int i = boundary - 1; i <= boundary + 1; i++)
+      if (!hit.exists(RELEASE_FIRST + i))
+        fail($sformatf("release sweep: no short mesh ended %0d cycles from the release", i - boundary));
+    for (int i = 1; i < boundary; i++)
+      if (complete_held[i] != complete_held[i - 1] - 1)
+        fail($sformatf("release sweep: next mesh held %0d then %0d cycles at offsets %0d and %0d, expected one cycle less",
+                       complete_held[i - 1], complete_held[i], RELEASE_FIRST + i - 1, RELEASE_FIRST + i));
+    end_short_phase("short mesh ends across the release of the tile before it");
+  endtask
+
   task automatic run_straddle;
     run_case("straddle");
     $display("%0t ns: tile of scanlines that emit no group, %0d groups in the others", $realtime,
