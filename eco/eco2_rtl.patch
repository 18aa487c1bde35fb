--- a/rtl/mesh_ingress.sv
+++ b/rtl/mesh_ingress.sv
@@ -55,6 +55,12 @@
   logic        buffer_taken;
   logic [8:0]  node_index;
   logic        node_write;
+  logic        mesh_end;
+  logic        mesh_short;
+  logic        mesh_complete;
+  logic        mesh_reuse;
+  logic        reuse_held;
+  logic        buffers_shared;
 
   logic        load_active;
   logic [8:0]  read_address;
@@ -144,18 +150,34 @@
 
   // Write nodes, drop extra beats
   assign node_write = beat_pop & (node_index != PAST_LAST_NODE);
+  assign mesh_end = beat_pop & head_last;
+  assign mesh_short = (node_index != LAST_NODE) & (node_index != PAST_LAST_NODE);
+
+  // Reuse the last complete mesh for a short one
+  // Where the previous tile still holds the complete mesh's buffer, both buffers are marked full
+  // with the pointers apart, a state that complete meshes never reach. That tile's release then
+  // clears the short mesh's buffer and leaves the complete one to the next tile.
+  assign mesh_reuse = mesh_end & mesh_short & mesh_complete;
+  assign buffers_shared = (&buffer_full) & (read_buffer != write_buffer);
+  assign reuse_held = mesh_reuse & (read_buffer != write_buffer) & ~mesh_release;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       node_index <= '0;
       write_buffer <= 1'b0;
+      mesh_complete <= 1'b0;
       mesh_error_pulse <= 1'b0;
     end else begin
       mesh_error_pulse <= beat_pop & head_last & (node_index != LAST_NODE);
+      if (mesh_end & ~mesh_short) begin
+        mesh_complete <= 1'b1;
+      end
       if (beat_pop) begin
         if (head_last) begin
           node_index <= '0;
-          write_buffer <= ~write_buffer;
+          if (!mesh_reuse) begin
+            write_buffer <= ~write_buffer;
+          end
         end else if (node_index != PAST_LAST_NODE) begin
           node_index <= node_index + 9'd1;
         end
@@ -171,14 +193,19 @@
       buffer_taken <= 1'b0;
     end else begin
       for (int buffer = 0; buffer < 2; buffer++) begin
-        if (beat_pop & head_last & (write_buffer == 1'(buffer))) begin
+        if ((((mesh_end & ~mesh_reuse) | reuse_held) & (write_buffer == 1'(buffer)))
+            | (mesh_reuse & (write_buffer != 1'(buffer)))) begin
           buffer_full[buffer] <= 1'b1;
-        end else if (mesh_release & (read_buffer == 1'(buffer))) begin
+        end else if (mesh_release & ((read_buffer ^ buffers_shared) == 1'(buffer))) begin
           buffer_full[buffer] <= 1'b0;
         end
       end
-      if (mesh_release) begin
+      if (mesh_reuse) begin
+        read_buffer <= ~write_buffer;
+      end else if (mesh_release & ~buffers_shared) begin
         read_buffer <= ~read_buffer;
+      end
+      if (mesh_release) begin
         buffer_taken <= 1'b0;
       end else if (mesh_take) begin
         buffer_taken <= 1'b1;
@@ -360,6 +387,9 @@
     end else begin
       assert (!(node_write && load_active) || (write_buffer != read_buffer));
       assert (!(row_load_valid && load_active));
+      assert (!load_active || buffer_full[read_buffer]);
+      assert (!(mesh_reuse && buffer_taken) || (read_buffer != write_buffer));
+      assert (!(mesh_end && buffers_shared));
     end
   end
 
