Bancroft-RAS interface description
==================================

Bancroft-RAS receives the trapezoids and the calibration mesh of each
128x128-pixel tile on two AXI4-Stream inputs, and sends the painted, warped
and ramp-weighted tile on a third, 8 pixels a beat. All three streams run on
`clk_core`. A register ring on `clk_ring` holds the ramp weights and reads
back the status counters. The formats of records, mesh nodes and pixels, and
the arithmetic that gives each output pixel, are in the specification. This
description gives what you see at the ports and when.

Ports
-----

=================  ===  =====  ==========  =================  ===========================================
Port               Dir  Width  Clock       Edge (revision A)  Meaning
=================  ===  =====  ==========  =================  ===========================================
`clk_core`         in   1                  west               Core clock, 8.70 ns
`rst_core_n`       in   1      async       west               Core reset, active low
`clk_ring`         in   1                  west               Ring clock, 50 ns, asynchronous to `clk_core`
`rst_ring_n`       in   1      async       west               Ring reset, active low
`trap_tvalid`      in   1      `clk_core`  notch south        Trapezoid beat valid
`trap_tready`      out  1      `clk_core`  notch south        Trapezoid beat accepted
`trap_tdata`       in   64     `clk_core`  notch south        One trapezoid record
`trap_tlast`       in   1      `clk_core`  notch south        Last record of a tile
`mesh_tvalid`      in   1      `clk_core`  notch south        Mesh beat valid
`mesh_tready`      out  1      `clk_core`  notch south        Mesh beat accepted
`mesh_tdata`       in   32     `clk_core`  notch south        One mesh node, `dx` in 15:0, `dy` in 31:16
`mesh_tlast`       in   1      `clk_core`  notch south        Last node of a tile's mesh
`pix_tvalid`       out  1      `clk_core`  east               Pixel beat valid
`pix_tready`       in   1      `clk_core`  east               Pixel beat accepted
`pix_tdata`        out  32     `clk_core`  east               One tile word, 8 pixels of 4 bits
`pix_tlast`        out  1      `clk_core`  east               Last beat of a tile
`ring_data_in`     in   1      `clk_ring`  west               Serial input, enters chain bit 271
`ring_shift`       in   1      `clk_ring`  west               Shift the chain one place
`ring_capture`     in   1      `clk_ring`  west               Load the chain from the held configuration
                                                              and the stored status snapshot
`ring_update`      in   1      `clk_ring`  west               Load the held configuration from the chain
                                                              and send it to the core
`ring_data_out`    out  1      `clk_ring`  west               Serial output, chain bit 0
`scan_en`          in   1                  west               Scan shift enable
`test_mode`        in   1                  west               Test mode, bypasses the reset synchronizers
`scan_in`          in   9      see Scan    west               Scan chain inputs
`scan_out`         out  9      see Scan    west               Scan chain outputs
=================  ===  =====  ==========  =================  ===========================================

The notch south edge is the south edge of the notch cut for the DDR and fetch
block, and the east edge is the part below the notch. In revision B the four
`pix_*` ports move to the east half of the south edge, at the foot of the
southeast corridor. Function and every other port are unchanged.

Every stream input goes straight into a register, and every stream output,
`trap_tready` and `mesh_tready` included, comes straight from one. The
external delay budgets in mode `func` are:

==============================================  ==========  ==========
Ports                                           Revision A  Revision B
==============================================  ==========  ==========
`trap_*`, `mesh_*`                              3.5 ns      4.3 ns
`pix_*`                                         3.5 ns      4.6 ns
`ring_*`                                        20 ns       20 ns
`clk_*`, `rst_*`, `scan_*`, `test_mode`         3.5 ns      3.5 ns
==============================================  ==========  ==========

In mode `shift` every port has 20 ns. The budgets assume an sg13g2_buf_4
driving each input and 20 fF on each output.

The streams need only `clk_core`. The ring, configuration updates, the status
snapshot and the fetch of the configuration after a core reset need
`clk_ring` to run as well.

Streams
-------

A beat moves on a rising edge of `clk_core` at which `tvalid` and `tready` are
both high. You may leave gaps in `trap_tvalid` and `mesh_tvalid` anywhere, and
hold `pix_tready` low for any number of cycles. The drain then stops and goes
on without loss. While the core is in reset, `trap_tready`, `mesh_tready`,
`pix_tvalid`, `pix_tdata` and `pix_tlast` are low.

Trapezoid stream
~~~~~~~~~~~~~~~~

Each beat carries one record in the layout of the specification, section
Trapezoid record. `trap_tlast` marks the last record of a tile. A tile has at
least one record, and a tile with nothing to paint is sent as one null record
with `trap_tlast` set. A null or malformed record with `trap_tlast` still ends
its tile. Records of one tile may come in any band order, and ascending bands
paint fastest. A malformed record paints nothing and counts in
`malformed_records`.

`trap_tready` is low while the core is in reset or in the clear after reset,
while the queue holds 512 records, and while the count FIFO holds four tile
ends. A tile's end leaves the FIFO when the tile's painting ends, so the tile
being painted keeps its place. The queue reads ahead into an output buffer of
four records, and one further record waits in the input register, so with
painting stopped 517 records beyond the painted tiles, and up to five tile
ends ahead of the tile being painted, are accepted.

Mesh stream
~~~~~~~~~~~

Each beat carries one node of the tile's 19x19 mesh, `dx` in bits 15:0 and
`dy` in bits 31:16, signed, in 1/256 pixel. Nodes come in row-major order, 361
beats a tile, with `mesh_tlast` on the last. A mesh whose `mesh_tlast` comes
early, or late, counts once in `mesh_errors`. Beats after the 361st up to
`mesh_tlast` are discarded. A long mesh is complete at its `mesh_tlast` beat,
where it counts in `mesh_errors`, so its tile waits for the whole tail, which
can idle the pixel stream. From release 1.5 a short mesh is not used, and
its tile is warped with the last complete mesh before it since the core reset.
`mesh_tready` and the order of tiles are then exactly as for a complete mesh.
Only a short mesh with no complete mesh before it since the core reset is
used, and it leaves its missing nodes undefined, so that tile's pixel values
are undefined, and only its beat count, `pix_tlast` and the counters other
than `clamped_groups` can be checked. Release 1.4 and earlier treat every short mesh in that way.

`mesh_tready` is low while the core is in reset or in the clear after reset,
and while both mesh buffers are taken and two beats of the next mesh wait in
the input register and its skid entry (see Tile order). Those two beats are
written once a buffer is free, so nothing is lost.

Pixel stream
~~~~~~~~~~~~

Each tile leaves as 2,048 beats in raster order, scanline 0 to 127 and word
column `wx` 0 to 15 within each scanline. Pixel `k` of a beat is column
`8wx + k`, in bits `4k+3:4k`. `pix_tlast` is set on the 2,048th beat. Every
tile of the trapezoid stream gives one tile on the pixel stream, in the same
order, an empty tile included.

Once `pix_tvalid` is high, `pix_tdata` and `pix_tlast` hold until the beat is
accepted. The one exception is a core reset, which drops `pix_tvalid` at once
and cuts off the tile in flight without its `pix_tlast` beat.

Tile order
----------

The n-th mesh on the mesh stream belongs to the n-th tile on the trapezoid
stream. The two streams are otherwise independent. Painting of a tile starts
once its mesh is complete and a tile buffer is free, and a record is never
painted with another tile's mesh. A tile may hold more than 512 records. Its
first records are then painted while the later ones arrive, which needs its
mesh in place.

The block holds the mesh of the tile being painted and the mesh of the next
one. The queue holds 512 records and the ends of four tiles. The two tile
buffers hold the tile being sent and the tile being painted. While tile n is
painted, you can therefore run ahead as follows:

* The mesh stream can deliver the whole mesh of tile n+1 and the first two
  beats of the mesh of tile n+2. The rest of that mesh waits at the port
  until painting of tile n ends.
* The trapezoid stream can deliver the records of tiles n+1 onwards until the
  queue holds 512 records or four tile ends, counting tile n's own end while
  it is painted, plus four records in the queue's output buffer and one in
  the input register, 517 records in all (tiles n+1 to n+4 while tile n is
  painted, n+1 to n+5 once it is painted).
* Painting runs at most one tile ahead of the tile on the pixel stream. When
  `pix_tready` stays low, painting stops after one tile, and both input
  streams stop when their buffers are full.

A tile's mesh must never wait for the acceptance of that tile's trapezoids.
If one sequential source drives both streams, send each tile's mesh before its
trapezoids. Otherwise a tile of more than 512 records, or four queued tile
ends, stops the trapezoid stream while painting waits for the mesh, and
neither stream moves again.

Register ring
-------------

The ring is a 272-bit shift chain that acts on the rising edges of
`clk_ring`. The controls are sampled on every edge, and one act is taken an
edge, by priority:

==============  ================  ===============  ========================================================
`ring_shift`    `ring_capture`    `ring_update`    Act on the edge
==============  ================  ===============  ========================================================
1               any               any              Shift. Each chain bit takes the value of the bit above,
                                                   and `ring_data_in` enters bit 271.
0               1                 any              Capture. Bits 159:0 take the held configuration, and
                                                   bits 271:160 the stored status snapshot.
0               0                 1                Update. The held configuration takes bits 159:0, and a
                                                   transfer to the core starts.
0               0                 0                None. The chain holds.
==============  ================  ===============  ========================================================

A control held high for k edges acts k times. An update asserted together
with `ring_shift` or `ring_capture` is lost, and so is a capture asserted with
`ring_shift`.

`ring_data_out` is chain bit 0, straight from its register, so it changes
only after a shift or capture edge or at a ring reset. To read the ring,
capture and then shift. The value on `ring_data_out` before shift edge k
(k = 1 to 272) is captured bit k-1. To write it, drive chain bit k-1 on
`ring_data_in` at shift edge k, so bit 0 goes in first, and update after the
272nd shift. A single pass of 272 shifts reads the old contents while it
writes the new ones. The status bits that you shift in are ignored.

A capture reads back the held configuration, which is what the last update
wrote into the ring. It is not necessarily the configuration the core is
using. The two differ while an update is in transfer or pending, and after a
ring reset alone.

=============  ====================  =====  ======  ===================================================
Bits           Field                 Reset  Access  Meaning
=============  ====================  =====  ======  ===================================================
5i+4:5i        `wl[i]`, i = 0..15    16     RW      Ramp weight of column i
80+5i+4:80+5i  `wr[i]`, i = 0..15    16     RW      Ramp weight of column 112+i
175:160        `tiles_drained`       0      RO      Tiles sent, +1 at each accepted `pix_tlast` beat,
                                                    wraps
183:176        `malformed_records`   0      RO      Malformed records, saturates at 255
191:184        `clamped_groups`      0      RO      Groups whose `sx` or `sy` was clamped, saturates
199:192        `mesh_errors`         0      RO      Meshes of wrong length, saturates
200            `update_pending`      0      RO      An update waits in the core for the next tile
207:201        `late_tiles`          0      RO      Tiles whose first beat was valid later than the
                                                    cycle after the previous `pix_tlast` beat was
                                                    accepted, saturates at 127; from release 1.3,
                                                    read as 0 in releases 1.0 to 1.2
239:208        `fill_groups`         0      RO      Groups emitted by the span lanes, wraps
271:240        `fill_cycles`         0      RO      Cycles in which the fill owns a tile buffer and
                                                    has records waiting, wraps
=============  ====================  =====  ======  ===================================================

Weight fields of 17 to 31 act as 16. The Reset column holds for the chain, the
held configuration and the stored snapshot. Shifting out right after a ring
reset therefore reads weights of 16 and zero status, and `ring_data_out` is
low.

Configuration updates
---------------------

An update loads the held configuration on its edge. If no transfer is in
progress, the ring raises its request on the next edge, and the core takes the
data into its pending register and sets `update_pending`. An update reaches
the core this way within 12 `clk_ring` cycles, unless a newer update follows
sooner.

An update that arrives while a transfer is in progress replaces the data in
transfer. The ring drops its request, keeps it low for at least 4 `clk_ring`
cycles and until the core's acknowledge is low, and requests again. The core
discards a capture whose request falls within 6 `clk_core` cycles of the
capture. The last update therefore always reaches the core whole.
`ring_update` needs no least spacing, and it may be asserted on consecutive
edges. Updates closer than 12 `clk_ring` cycles may merge, and then only the
last one reaches the core.

The pending update becomes active when the drain starts its next tile, or at
once while the drain has no tile. A newer update replaces a pending one, so
only the newest pending update becomes active. `update_pending` reads 1 from
the moment the core takes an update until it becomes active. While the drain
has no tile this lasts only briefly, and a snapshot will rarely show it.

Each tile is weighted with the configuration that was active when the drain
started reading it, so no tile mixes two configurations. An update that is
pending while tile n is held mid-tile by `pix_tready` applies from tile n+1.
The drain reads at most 7 words ahead of the beat on the pixel port, so an
update that is pending while 8 or more beats of tile n are still to be
accepted applies from tile n+1. Only one that becomes pending later may apply
from tile n+2, and that order is free.

Status snapshot
---------------

The counters live in the core and count from a core reset. A ring reset does
not clear them. The core sends a 112-bit snapshot of them, with
`update_pending`, to the ring by a handshake, and a capture loads the last
stored snapshot. While both domains are out of reset, the captured figures
are at most 2 us old. To read the final counts of a run, wait 2 us after its
last pixel beat before you capture.

After a core reset the ring keeps the last snapshot from before the reset
until the first one after it arrives. After a ring reset a capture reads zero
status until the next snapshot arrives.

Latency
-------

=================================  ======================================  ==================================
From                               To                                      Figure
=================================  ======================================  ==================================
`rst_core_n` rises                 `trap_tready`, `mesh_tready` rise       At the 517th `clk_core` edge after
                                                                           the release, the first at which a
                                                                           held beat moves
`rst_ring_n` rises                 Ring acts on its controls               From the third `clk_ring` edge
Capture edge                       Chain bit 0 on `ring_data_out`          After that edge
Update edge                        Update pending in the core              Within 12 `clk_ring` cycles
Update pending                     Update active                           Next tile the drain starts, or at
                                                                           once with no tile
`rst_core_n` rises                 Ring's held configuration active        Within 20 `clk_ring` cycles (1 us)
                                                                           of the release, or of the restart
                                                                           of a stopped `clk_ring`
Counter event                      Seen by a capture                       At most 2 us
Last beat of tile n accepted       First beat of tile n+1 valid            Next cycle, when tile n+1 is
                                                                           painted
=================================  ======================================  ==================================

The first `clk_ring` or `clk_core` edge after a reset rises counts as the
first synchronizer edge when the reset rises well before it. A rise close to
an edge may take one edge more.

Two latencies of the specification, section Pipeline, cannot be isolated at
the ports: span lane to bank write in at most 9 cycles, and drain read address
to pixel output in 5 cycles. Both add to the time from a tile's last record to
its first pixel beat. That time also contains the queue, the dispatch, the
row loads and the painting itself, and no figure is given for it. The
testbench measures the two latencies inside the RTL, as the specification
describes in section Pipeline.

Throughput
----------

The throughput figures are taken on the sustained workload of the
specification (section Sustained workload), with `pix_tready` held high.

Fill figure
   8 x `fill_groups` / `fill_cycles`, at least 20. `fill_groups` counts every
   group that the span lanes emit, including groups that the warp drops
   outside the tile. The dispatcher drops null and malformed records, so
   they reach no lane and add nothing to it. `fill_cycles` counts the `clk_core` cycles in which the
   fill owns a tile buffer and has records waiting. Read both through the
   ring at least 2 us after the run, and subtract a reading taken before it
   (modulo 2\ :sup:`32`) unless the core was reset just before the run.

Drain figure
   Pixels sent divided by the `clk_core` cycles from the first beat of the run
   to the last, both counted, at least 8. This holds only when a beat is sent
   in every cycle of the run, tile changes included, so the fill of each tile
   must end before the drain of the previous tile does.

A tile that needs more fill cycles than the drain's 2,048 lowers the drain
figure below 8, while its pixels stay correct. A tile of about 55,000 group
pixels shows this, and so do a few tiles of the sustained workload itself:
of its 1,600 instances in `make workload-sweep`, 6 give a drain figure below
8, down to 7.964, with a fill figure above 20 on every instance.

Resets
------

Both resets are active low, assert asynchronously and release through two
edges of their own clock. Each must be held low for at least 200 ns, alone or
together.

Core reset alone
   `trap_tready`, `mesh_tready` and `pix_tvalid` fall at once. The tile in
   flight on the pixel stream is cut off, and every queued record, every
   stored mesh and tile, and the status counters are lost. After the
   release, the two synchronizer edges and the 512-cycle clear of the tile
   buffers pass with `trap_tready`, `mesh_tready` and `pix_tvalid` low.
   `trap_tready` and `mesh_tready` are first high at the 517th `clk_core`
   edge after the release, and a beat that you hold valid is accepted on
   that edge. A release close to an edge may take one edge more. The core
   fetches the ring's held configuration again during the clear, so the
   first tile after the reset uses it, provided that the ring is out of
   reset and `clk_ring` runs. If you stop `clk_ring` during the reset, the
   core fetches the configuration within 20 `clk_ring` cycles of its
   restart. A tile that the drain starts before then is weighted with 16,
   or with the held configuration if an update's transfer was under way
   when `clk_ring` stopped, since that transfer serves the fetch.
   You must restart both streams at the start of a tile, and send again the
   mesh and the records of every tile whose `pix_tlast` beat was not
   accepted before the reset. The ring keeps working, and a capture reads
   the last snapshot from before the reset. From release 1.3, `late_tiles`
   restarts at 0, and the next snapshot, within 2 us, shows the zero; the
   first tile after the reset never counts as late.

Ring reset alone
   The chain, the held configuration (weights of 16), the stored snapshot
   and `ring_data_out` return to reset. The controls are ignored while
   `rst_ring_n` is low and on the two synchronizer edges after it rises. An
   update in transfer is either in the core already, whole, or dropped. The
   core keeps its active and pending configuration and goes on with the
   streams undisturbed. A capture now reads weights of 16
   that the core is not using. Program the configuration again after a ring
   reset, because after a later core reset the core uses the weights of 16. From
   release 1.3, `late_tiles` reads 0 right after a ring reset alone. The
   first snapshot after the release is the one that the core held through
   the reset, and the core's current count, which the ring reset leaves
   alone, arrives about 1 us after the release. Read the status at least
   2 us after the release.

Both resets
   Everything returns to reset, the ports behave as for each reset alone, and
   the core starts with weights of 16.

Where requests meet
-------------------

=======================================  ====================================================================
Requests                                 Outcome
=======================================  ====================================================================
Two lanes on one bank in one cycle       The bank grants one word by rotating priority, and the other lane
                                         stalls. The order is free and does not change the tile.
Two writes to one word                   Each write takes the nibble-wise maximum with the newest value of
                                         the word, forwarded when a write is still in flight. The order is
                                         free, and the word ends as the maximum of all writes.
Read and write of one word on one edge   The port A read is dropped, and the merge uses the forwarded value.
                                         No undefined read reaches a pixel.
Drain and fill on one bank               The drain has the bank in that cycle and the fill waits. They
                                         never touch the same tile buffer, so no pixel is affected.
Queue write and read of one record       A record is read only after its write has completed.
Mesh stream and row loads                The stream writes only a mesh buffer that painting does not use.
A tile's trapezoids and its mesh         Either may arrive first, within the ordering rule of Tile order.
                                         Painting starts only on a complete mesh.
Update against a tile boundary           The tile takes either the old or the new configuration, whole.
                                         The order is free near the boundary (see Configuration updates).
Update against a transfer in progress    The ring drops and repeats its request, and the last update
                                         arrives whole.
Update with shift or capture             The update is lost.
Core reset against an update transfer    The core discards the capture or has already taken it whole. After
                                         the release it fetches the held configuration again.
Core reset against a snapshot transfer   The ring discards the capture and keeps its last stored snapshot.
Ring reset against an update transfer    The update is dropped unless the core has already taken it whole.
                                         The core's configuration is never torn.
Ring reset against a snapshot transfer   The stored snapshot returns to zero, and the next snapshot arrives
                                         after the release.
Stream traffic during the clear          Not possible, because both input ports hold `tready` low.
=======================================  ====================================================================

Scan
----

In mode `func`, `scan_en` and `test_mode` are 0. In mode `shift` both are 1,
both clocks run at 50 ns, and you must hold `rst_core_n` and `rst_ring_n`
high. Chains 0 to 7 run on `clk_core` and chain 8 on `clk_ring`, from
`scan_in[k]` to `scan_out[k]`. Their lengths are set when scan is inserted in
layout. The RTL ties `scan_out` low, while the netlist after scan insertion
drives it from the last register of each chain, and it toggles in mode
`func`. Do not check `scan_out` in a functional simulation.
