ECO 2: short meshes
===================

Function
--------

From release 1.5 a short mesh, whose `mesh_tlast` comes before the 361st
beat, no longer leaves its tile undefined. It still counts in `mesh_errors`,
but it is not used: its tile is warped with the last complete mesh before it
on the mesh stream since the core reset, and the next mesh is written into the
buffer that the short mesh filled. Meshes and tiles stay paired one to one. A
short mesh with no complete mesh before it since the core reset is used as in
release 1.4, with its missing nodes undefined. A long mesh counts as complete.
The rule is the specification's (section Mesh and warp). Ports, the ring map,
the SRAMs, latency and throughput do not change.

The change is confined to the mesh buffer control of `mesh_ingress`. The
stream writes buffer `write_buffer`, the tile being painted reads buffer
`read_buffer`, and `buffer_full` marks a buffer that a tile still has to read
or is reading. The control keeps one invariant from release 1.4: while a
complete mesh has arrived since the reset, the buffer other than
`write_buffer` holds the last complete mesh, because the stream only writes
`write_buffer` and a short mesh leaves it where it is. A short mesh's tile
therefore reads `~write_buffer`.

The one case that needs more state is a short mesh that ends while the
previous tile still holds the complete mesh's buffer. Two tiles are then
queued on one buffer. Both `buffer_full` bits are set with `read_buffer` and
`write_buffer` apart, which complete meshes never reach (both bits are set
there only with the two pointers equal). The previous tile's release then
clears the short mesh's bit and keeps `read_buffer` and the complete mesh's
bit for the next tile. The short mesh's buffer counts as full until then, so
the stream stops at the same beat as it would behind a complete mesh.

=================  =====  =====  ==============================================================
Register           Width  Reset  Meaning
=================  =====  =====  ==============================================================
`mesh_complete`    1      0      New. A complete or long mesh has ended since the core reset.
`write_buffer`     1      0      Changed. Not toggled at the end of a short mesh while
                                 `mesh_complete` is set.
`read_buffer`      1      0      Changed. Set to `~write_buffer` at the end of such a short mesh,
                                 and not toggled at a release of a shared buffer.
`buffer_full`      2      0      Changed. Set as below, and cleared for the short mesh's buffer
                                 at a release of a shared buffer.
=================  =====  =====  ==============================================================

The equations, with `beat_pop` the write of one beat into the buffer and
`mesh_release` and `mesh_take` from the tile owner as before:

.. code-block:: text

   mesh_end       = beat_pop & head_last
   mesh_short     = (node_index != 360) & (node_index != 361)
   mesh_reuse     = mesh_end & mesh_short & mesh_complete
   buffers_shared = buffer_full[0] & buffer_full[1] & (read_buffer != write_buffer)
   reuse_held     = mesh_reuse & (read_buffer != write_buffer) & ~mesh_release

   mesh_complete  <= mesh_complete | (mesh_end & ~mesh_short)
   write_buffer   <= write_buffer ^ (mesh_end & ~mesh_reuse)
   buffer_full[b] <= 1   if ((mesh_end & ~mesh_reuse) | reuse_held) & (write_buffer == b)
                            or mesh_reuse & (write_buffer != b)
                     0   else if mesh_release & ((read_buffer ^ buffers_shared) == b)
   read_buffer    <= ~write_buffer   if mesh_reuse
                     ~read_buffer    else if mesh_release & ~buffers_shared
   mesh_ready      = buffer_full[read_buffer] & ~buffer_taken      (unchanged)

`beat_pop`, `buffer_taken`, `mesh_ready`, `node_index`, the skid entry and
`mesh_tready` are as in release 1.4. Synthesis of the patched RTL adds the
register `mesh_complete` and 20 logic cells in the cones of it and of the
four changed registers.

Cycle by cycle
~~~~~~~~~~~~~~

Below, cycle `t` is the cycle in which the short mesh's last beat is written
(`mesh_end` high), tile n is the short mesh's tile, buffer C holds the last
complete mesh and buffer W is `write_buffer`, which the short mesh filled.
Every register takes its new value at the edge that ends the cycle.

Previous tile still holds C
   Before `t`, `read_buffer` is C, `buffer_full[C]` is 1 and W is free. At
   `t` the short mesh sets `buffer_full[W]`, which makes the buffers shared,
   and `write_buffer` stays W. The stream stops after `t`, as it would after
   a complete mesh with two tiles queued, and `mesh_tready` falls once the
   skid entry fills. In the cycle `r` in which `mesh_release` of tile n-1 is
   high, `buffer_full[W]` clears and `read_buffer` stays C. In `r+1`
   `mesh_ready` is high for tile n on C, and the next mesh's first beat can be
   written into W, both in the same cycle as behind a complete mesh.

Previous tile releases C in cycle `t`
   `mesh_release` is high in the same cycle as the last beat. The set of
   `buffer_full[C]` wins over the clear, `buffer_full[W]` stays 0 and
   `read_buffer` stays C. In `t+1` `mesh_ready` is high for tile n on C and
   W takes the next mesh.

Previous tile has released C
   Before `t`, `read_buffer` and `write_buffer` are both W and both buffers
   are free, and C still holds the complete mesh because the stream has not
   written it since. At `t` `buffer_full[C]` is set and `read_buffer` turns
   to C. In `t+1` `mesh_ready` is high for tile n, and W takes the next mesh.

Two or more short meshes in a row
   After the first, `write_buffer` is still W and `~write_buffer` is still C,
   so each further short mesh takes C by one of the three cases above. A
   short mesh that ends while tile n holds C shares it. One that ends after
   tile n released C sets it again, and C has not been written in between.

Long or complete mesh after a short one
   The mesh is written into W, and its end sets `buffer_full[W]` and turns
   `write_buffer` to C as in release 1.4. A long mesh's beats after the 361st
   are dropped and it ends the same way. Its tile reads W after tile n
   releases C, and the mesh after it waits for that release before it writes
   C.

Short mesh as the first mesh after a core reset
   `mesh_complete` is 0, so the end sets `buffer_full[W]` and toggles
   `write_buffer` as in release 1.4, and the tile reads the short mesh with
   its missing nodes undefined. Further short meshes are treated the same
   until the first complete or long mesh ends.

Core reset within a short mesh, or in the cycle after it ends
   A core reset clears `mesh_complete`, both pointers, `buffer_full`,
   `buffer_taken` and `node_index`, whether it comes during the short mesh or
   in `t+1`, after the end has already been taken in. The beats written
   before the reset are lost, and the next mesh is the first after the reset,
   written into buffer 0. A short mesh that follows is used as it is, because
   no complete mesh has arrived since the reset.

`mesh_tready` back-pressure
   The stream stops only while `buffer_full[write_buffer]` is set, and this
   is the case exactly when two tiles are queued, the same condition as in
   release 1.4. A short mesh holds W in the shared case until the previous
   tile's release, so the mesh after it waits exactly as long as behind a
   complete mesh, and gaps on `mesh_tvalid` or a full skid entry change
   nothing in the control.

The RTL keeps the check that the stream never writes the buffer that a row
load reads, and adds three: a row load reads only a full buffer, a short
mesh that ends while a tile holds its buffer finds that tile on
`~write_buffer`, and no mesh ends while the buffers are shared.
