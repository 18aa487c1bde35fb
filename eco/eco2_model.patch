--- a/model/bancroft_model.py
+++ b/model/bancroft_model.py
@@ -143,6 +143,10 @@
     def has_error(self):
         return self.beats != MESH_NODES
 
+    @property
+    def is_short(self):
+        return self.beats < MESH_NODES
+
     def node(self, row, column, axis):
         value = self.nodes[row * MESH_SIDE + column]
         # Refuse nodes past a short mesh, because the hardware holds stale buffer data there.
@@ -166,6 +170,27 @@
     return meshes
 
 
+class MeshChoice:
+    """Mesh that each tile warps with, from a core reset on."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.complete = None
+
+    def take(self, mesh):
+        if not mesh.is_short:
+            self.complete = mesh
+            return mesh
+
+        # A short mesh is counted and dropped, and its tile takes the last complete mesh since the core reset. Before
+        # the first one it is used as it came, with its missing nodes undefined.
+        if self.complete is not None:
+            return self.complete
+        return mesh
+
+
 def split_tiles(trap_beats):
     tiles = []
     current = []
@@ -303,6 +328,7 @@
     tile_group_pixels: list = field(default_factory=list)
     tile_straddling_groups: list = field(default_factory=list)
     tile_contents: list = field(default_factory=list)
+    tile_defined: list = field(default_factory=list)
 
 
 def paint_tile(records, mesh, status):
@@ -338,6 +364,7 @@
 
 
 def run_model(trap_beats, mesh_beats, ramp_config=RESET_RAMP, pixel_trace=None):
+    """Run both streams from a core reset. A later core reset starts a new run."""
     tiles = split_tiles(trap_beats)
     meshes = split_meshes(mesh_beats)
     if len(meshes) != len(tiles):
@@ -345,10 +372,13 @@
 
     weights = ramp_weights(ramp_config)
     result = ModelResult()
+    choice = MeshChoice()
     for records, mesh in zip(tiles, meshes):
         if mesh.has_error:
             result.status.mesh_errors += 1
-        tile, group_pixels, straddling = paint_tile(records, mesh, result.status)
+        used = choice.take(mesh)
+        result.tile_defined.append(not used.is_short)
+        tile, group_pixels, straddling = paint_tile(records, used, result.status)
         result.tile_contents.append(tile)
         result.tile_group_pixels.append(group_pixels)
         result.tile_straddling_groups.append(straddling)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -444,10 +444,11 @@
         if value >= STATUS_LIMIT:
             raise model.ModelError(f"{name}: {label} = {value} would saturate")
 
-    # A short mesh leaves the pixels of its whole tile undefined at the ports, so such a tile paints nothing.
-    for index, tile in enumerate(case.tiles):
-        if len(tile.nodes) < model.MESH_NODES and result.tile_group_pixels[index]:
-            raise model.ModelError(f"{name}: tile {index} paints with a short mesh")
+    # A short mesh before the first complete one leaves the pixels of its whole tile undefined at the ports, so
+    # such a tile paints nothing.
+    for index, defined in enumerate(result.tile_defined):
+        if not defined and result.tile_group_pixels[index]:
+            raise model.ModelError(f"{name}: tile {index} paints with a short mesh and no complete mesh before it")
 
     model.write_case(folder / name, trap_beats, mesh_beats, case.ramp, result)
     groups = status.group_pixels // 8
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -154,6 +154,88 @@
         expect(label, breaks, expected)
 
 
+SHORT_RECORDS = [
+    model.encode_record(0, 7, 300, 900, 4, -3),
+    model.encode_record(40, 7, 1000, 1600),
+    model.encode_record(96, 5, -64, 700, 8, 0),
+    model.encode_record(120, 7, 1500, 2176, -6, 0),
+]
+BAND_ZERO_RECORDS = [model.encode_record(0, 7, 200, 1200, 5, 5)]
+
+
+def mesh_nodes(dx, dy, beats=model.MESH_NODES):
+    return [(dx * 256, dy * 256)] * beats
+
+
+def short_run(meshes, records=None):
+    """Run one tile per mesh, each on SHORT_RECORDS unless records gives a tile its own."""
+    trap_beats = []
+    mesh_beats = []
+    for index, nodes in enumerate(meshes):
+        tile_records = records[index] if records and index in records else SHORT_RECORDS
+        trap_beats += [(tdata, int(k == len(tile_records) - 1)) for k, tdata in enumerate(tile_records)]
+        mesh_beats += [(model.encode_node(*node), int(k == len(nodes) - 1)) for k, node in enumerate(nodes)]
+    return model.run_model(trap_beats, mesh_beats)
+
+
+def painted(nodes, records=SHORT_RECORDS):
+    mesh = model.Mesh(nodes[: model.MESH_NODES], model.MESH_NODES)
+    return model.paint_tile([model.decode_record(tdata) for tdata in records], mesh, model.Status())[0]
+
+
+def expect_run(label, meshes, used, mesh_errors, defined=None, records=None):
+    """Expect each tile of a run to be painted with the mesh that used names (None: undefined, not compared)."""
+    try:
+        result = short_run(meshes, records)
+    except Exception as error:
+        print(f"  FAIL {label}: {type(error).__name__} {error}")
+        failures.append(label)
+        return
+    expect(f"{label}: mesh errors", result.status.mesh_errors, mesh_errors)
+    expect(f"{label}: tiles", result.status.tiles, len(meshes))
+    expect(f"{label}: defined tiles", getattr(result, "tile_defined", None),
+           defined if defined is not None else [nodes is not None for nodes in used])
+    for index, nodes in enumerate(used):
+        if nodes is not None:
+            expect(f"{label}: tile {index} pixels", result.tile_contents[index] == painted(nodes), True)
+
+
+def check_short_meshes():
+    print("check short meshes")
+    first = mesh_nodes(3, 0)
+    second = mesh_nodes(-2, 1)
+    cut = mesh_nodes(-6, 3, 3 * model.MESH_SIDE + 5)
+    half = mesh_nodes(5, -1, 200)
+    single = mesh_nodes(-6, 3, 1)
+    long = mesh_nodes(1, 2) + [(20000, -20000)] * 12
+
+    # take the last complete mesh
+    expect_run("one short mesh mid-run", [first, cut, second], [first, first, second], 1)
+    expect_run("two short meshes in a row", [first, cut, single, second], [first, first, first, second], 2)
+    expect_run("long mesh after a short one", [first, half, long, cut], [first, first, long, long], 3)
+
+    # every run starts at a core reset, so a short first mesh is used as it came
+    expect_run("short mesh first after a core reset", [cut, first, half], [None, first, first], 2,
+               [False, True, True], {0: BAND_ZERO_RECORDS})
+    expect_run("no complete mesh yet", [cut, single, second, half], [None, None, second, second], 3,
+               [False, False, True, True], {0: BAND_ZERO_RECORDS, 1: [model.NULL_RECORD]})
+    try:
+        short_run([cut, first])
+        refused = False
+    except model.ModelError:
+        refused = True
+    expect("missing nodes before any complete mesh are refused", refused, True)
+    try:
+        choice = model.MeshChoice()
+        choice.take(model.Mesh([(0, 0)] * model.MESH_NODES, model.MESH_NODES))
+        choice.reset()
+        short = model.Mesh([(0, 0)] + [None] * (model.MESH_NODES - 1), 1)
+        kept = choice.take(short) is short
+    except Exception as error:
+        kept = f"{type(error).__name__} {error}"
+    expect("core reset forgets the complete mesh", kept, True)
+
+
 def pixel_trace(tiles, beats=3):
     """Trace of (valid, ready, last, reset) per cycle. Each tile is (idle cycles before it, cycles its last beat is held)."""
     trace = []
@@ -205,6 +287,7 @@
     check_one_record()
     check_seam()
     check_late_tiles(arguments.wrong_late_gap)
+    check_short_meshes()
 
     if failures:
         print(f"FAIL {len(failures)} checks: {', '.join(failures)}")
