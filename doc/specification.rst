Bancroft-RAS specification
==========================

Bancroft-RAS is the warped stripe rasterizer of the laser direct imaging
controller. It takes trapezoids that the host has fractured and clipped to
8-scanline bands of a 128x128-pixel tile, paints their 4-bit area coverage
into a double-buffered tile, moves every 8-pixel group by the offset that the
calibration mesh gives at that place, and sends the finished tile to the
modulator serializer at 8 pixels per cycle, weighted by the stripe-overlap
ramp. It is one flat block (`bancroft_ras`) in IHP SG13G2, clocked at
115 MHz (8.70 ns), with twelve two-port 512x32 SRAMs.

This document is the plan of record: the data formats, the arithmetic, the
units and their pipeline, the floorplan and the clocking. What you see at the
ports and registers, and the order of events where requests meet, is given in
the interface description. The reference model in model/
computes the exact pixel stream from this document.

Data flow
---------

.. code-block:: text

   trap stream -> trap_ingress (T0, T1) -> lane_dispatch -> span_lane x N
                                                |              |
   mesh stream -> mesh_ingress (M0, M1) -> row registers -> node select
                                                               |
                                                          warp_lane x N
                                                               |
                                      bank_crossbar -> tile_bank x 8 (B0..B7)
                                                               |
                                            tile_drain -> pixel stream
   register ring <-> config_ring (clk_ring) <-> core configuration and status

========================  ==========  ============================================
Unit                      Instances   Job
========================  ==========  ============================================
`trap_ingress`            1           Input register, 512-record queue in T0
                                      (bits 31:0) and T1 (bits 63:32), and a FIFO
                                      of four per-tile record counts
`mesh_ingress`            1           Input skid buffer, mesh double buffer in M0
                                      and M1, three row registers of pair sums
`lane_dispatch`           1           Hands records to free lanes in order, tags
                                      them with tile buffer and band, and asks for
                                      row loads
`span_lane`               NUM_LANES   Steps both edges of one record and emits one
                                      8-pixel coverage group per cycle
`warp_lane`               NUM_LANES   Interpolates, rounds and clamps the offset,
                                      shifts the group into one or two words,
                                      merges spill words and drops words outside
                                      the tile
`bank_crossbar`           1           Two-entry skid buffer per lane, per-bank
                                      rotating arbitration, registered stall
`tile_bank`               8           Read-modify-write with nibble-wise maximum
                                      and same-address forwarding, drain read and
                                      clear
`tile_drain`              1           Raster-order read, ramp weighting, output
                                      FIFO and pixel stream register
`tile_control`            1           Ownership and swap of the two tile buffers,
                                      clear after reset
`config_ring`             1           Register ring on `clk_ring`, held
                                      configuration, update and status handshakes
========================  ==========  ============================================

Wrappers, one module each: `sram_2p_512x32` (BIST inputs tied off, `A_DLY`
and `B_DLY` tied to 1, byte masks all ones), `clock_gate` (sg13g2_slgcp_1,
test enable from `scan_en`), `sync_cell` (two-flop synchronizer) and
`reset_sync` (asynchronous assert, release after two edges, bypassed by
`test_mode`).

`NUM_LANES` is 4 (see Sizing). Every value from 3 to 5 builds.

Coordinates and the guard band
------------------------------

Tile pixels run from 0 to 127 in x (columns) and y (scanlines). The host clips
each tile's trapezoids to the tile grown by a guard band of 8 pixels, so
records carry signed coordinates from -8 to 135 in both axes. A band is 8
scanlines, band `b` holding scanlines `8b` to `8b+7`, and the guard band
gives bands -1 to 16. Only pixels that land inside 0 to 127 after the warp are
kept, so content that the warp moves across a tile seam is painted by the
neighbouring tile, whose guard band holds it.

A tile word holds 8 pixels of one scanline, pixel `k` (column `8wx+k`) in
bits `4k+3:4k`. Word columns `wx` run from -1 to 16 in the guard band and from
0 to 15 inside the tile.

Trapezoid record
----------------

A record is one 64-bit beat of the trapezoid stream. Coordinates in x are in
1/16 pixel.

=========  ============  =====================================================
Bits       Field         Meaning
=========  ============  =====================================================
8:0        `y_top`       First scanline, signed, -8 to 135
11:9       `rows_m1`     Number of scanlines minus one, 0 to 7
24:12      `x_left`      Left edge on the first scanline, signed, 1/16 pixel
37:25      `x_right`     Right edge on the first scanline, signed, 1/16 pixel
49:38      `dx_left`     Left edge step per scanline, signed, 1/16 pixel
61:50      `dx_right`    Right edge step per scanline, signed, 1/16 pixel
62         reserved      Sent as 0 and ignored
63         `null`        1 for a record that paints nothing
=========  ============  =====================================================

The band of a record is `y_top >>> 3` (arithmetic shift). A record is
malformed when `y_top` lies outside -8 to 135, or when it leaves its band,
that is when `(y_top & 7) + rows_m1 > 7`. A malformed record paints nothing
and increments the `malformed_records` status counter. A null record paints
nothing and is not counted as malformed. The dispatcher drops both kinds, so
they reach no lane, emit no group and add nothing to `fill_groups`. An empty
tile is sent as one null record with `trap_tlast` set.

Records of one tile may come in any band order. Ascending bands run fastest,
because the next band's mesh row is prefetched (see Lane dispatch).

Coverage
--------

Scanline `r` of a record (0 to `rows_m1`) is scanline `y = y_top + r`, with
the edges

.. code-block:: text

   xl = x_left  + r * dx_left
   xr = x_right + r * dx_right

computed exactly (16-bit signed arithmetic cannot overflow here). The coverage
of pixel column `p` on that scanline is the covered length of the pixel's
16 subpixels:

.. code-block:: text

   c(p) = clamp(min(xr, 16p + 16) - max(xl, 16p), 0, 16)
   nibble(p) = min(c(p), 15)

The scanline is emitted as groups `wx` from `floor(max(xl, -128) / 128)` to
`floor((min(xr, 2176) - 1) / 128)`. A scanline with `min(xr, 2176) <=
max(xl, -128)` emits no group. Each group carries the 8 nibbles of columns
`8wx` to `8wx+7`, its scanline `y` and its word column `wx`. The count of
emitted groups, times 8, is the record's group pixels.

Mesh and warp
-------------

The calibration mesh has 19x19 nodes, node `(i, j)` at `x = 8j - 8`,
`y = 8i - 8`. A node is one 32-bit beat of the mesh stream: `dx` in bits 15:0
and `dy` in bits 31:16, signed, in 1/256 pixel. Nodes come in row-major order
(`i` outer), 361 beats a tile, and `mesh_tlast` marks the last. Beats after
the 361st and before `mesh_tlast` are discarded, and that tile is painted
normally. A mesh whose `mesh_tlast` comes before the 361st beat is short. From
release 1.5 a short mesh is not used, and its tile is warped with the last
complete mesh before it on the mesh stream since the core reset. Several short
meshes in a row therefore all take the same complete mesh, and the n-th mesh
after a reset still belongs to the n-th tile. A short mesh with no complete
mesh before it since the core reset is used as it is, and the nodes that it
misses hold what that buffer last held, so the pixels of that tile are
undefined. Release 1.4 and earlier use every short mesh in this way. Short and
long meshes both increment the `mesh_errors` counter.

A group at scanline `y` and word column `wx` lies in band `b = y >>> 3` at row
`r = y & 7`. Its centre lies midway between node columns `c = wx + 1` and
`c + 1`, so the x weight is exactly one half, and the y weight is `r/8`
between node rows `b + 1` and `b + 2`. For each axis separately:

.. code-block:: text

   ST = N[b+1][c] + N[b+1][c+1]          (17 bits, signed)
   SB = N[b+2][c] + N[b+2][c+1]
   total = (8 - r) * ST + r * SB          (21 bits, signed)
   shift = (total + 2048) >>> 12          (round half up to whole pixels)
   shift = clamp(shift, -8, 8)

A group whose `sx` or `sy` was clamped increments the `clamped_groups`
counter. The warp never moves content by more than 8 pixels, which is the
width of the guard band.

The group's pixel `k` lands on column `8wx + k + sx` of scanline `y + sy`.
With `base = wx + (sx >>> 3)` and `s = sx & 7`, pixels 0 to `7-s` go to
nibbles `s` to 7 of word `base`, and for `s > 0` pixels `8-s` to 7 go to
nibbles 0 to `s-1` of word `base + 1`. Other nibbles of those words are zero.
A word is kept when `0 <= y + sy <= 127` and `0 <= word <= 15`.

Tile content
------------

Once every record of a tile has been painted, each pixel holds the maximum of
the nibbles that landed on it, or 0 where none did. The order in which
records, groups and words are painted does not change the result.

Drain and ramp weights
----------------------

The finished tile is sent in raster order, one word a beat: scanline 0 to 127,
word column 0 to 15 within each. Beat pixel `k` of word `wx` is column
`x = 8wx + k`, and its output nibble is

.. code-block:: text

   out = (v * w(x) + 8) >> 4

where `v` is the tile pixel and `w(x)` the ramp weight of column `x`: the
left ramp `wl[x]` for columns 0 to 15, the right ramp `wr[x - 112]` for
columns 112 to 127, and 16 elsewhere. A weight field of 17 to 31 acts as 16.
Weight 16 passes the pixel unchanged. `pix_tlast` marks the 2,048th beat of
each tile.

Register ring
-------------

The ring is a 272-bit shift chain on `clk_ring`. While `ring_shift` is high,
each rising edge moves the chain one place towards `ring_data_out`, which is
chain bit 0, and enters `ring_data_in` at bit 271. You therefore shift bit 0
in first and read bit 0 out first. With `ring_shift` low, `ring_capture` loads
the chain from the held configuration and the status snapshot, and
`ring_update` copies chain bits 159:0 into the held configuration and starts
a transfer to the core. Only one of the three acts in a cycle, in the order
shift, capture, update.

==========  ====================  ======  =============================================
Bits        Field                 Reset   Meaning
==========  ====================  ======  =============================================
5i+4:5i     `wl[i]`, i = 0..15    16      Ramp weight of column i
80+5i+4:    `wr[i]`, i = 0..15    16      Ramp weight of column 112+i
80+5i
175:160     `tiles_drained`       0       Tiles sent on the pixel stream, wraps
183:176     `malformed_records`   0       Malformed records, saturates at 255
191:184     `clamped_groups`      0       Groups with a clamped offset, saturates
199:192     `mesh_errors`         0       Meshes of wrong length, saturates
200         `update_pending`      0       An update waits for a tile boundary
207:201     `late_tiles`          0       Tiles whose first beat came late, saturates
                                          at 127 (release 1.3; reserved and 0 before)
239:208     `fill_groups`         0       Groups emitted by the span lanes, wraps
271:240     `fill_cycles`         0       Cycles in which the fill owns a tile buffer
                                          and has records waiting, wraps
==========  ====================  ======  =============================================

Bits 271:160 are status: they are read-only, loaded by `ring_capture` and
ignored by `ring_update`. The status counters are in the core domain, count
from a core reset, and reach the ring as a snapshot at most 2 us old.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The held configuration crosses to the core by a four-phase handshake through
`sync_cell`, with the data held stable while the request is high.

1. On `ring_update` the ring loads the held configuration. If no transfer is
   in progress it raises the request on the next edge.
2. The core sees the request after its synchronizer, captures the data and
   watches the request for 6 more `clk_core` cycles. If the request falls in
   that window, the capture is discarded. Otherwise the core copies it into
   its pending register, sets `update_pending` and raises the acknowledge.
3. The ring drops the request on seeing the acknowledge. The core drops the
   acknowledge on seeing the request low.

An update that arrives while a request is high changes the held data and
drops the request on the same edge. The ring then keeps the request low for
at least 4 `clk_ring` cycles and until it sees the acknowledge low, and
requests again. A capture that overlapped the change sees the request fall
inside its window and is discarded, so the last update always arrives whole.
An update that arrives after the request has fallen but before the
handshake has completed is sent once the handshake completes. There is no
least spacing of `ring_update` pulses for correctness: pulses may
come in consecutive `clk_ring` cycles, and each replaces the held data. An
update is delivered on its own, not replaced by the next, when the next comes
at least 12 `clk_ring` cycles later.

The pending update becomes the active configuration when the drain starts its
next tile, or at once while the drain has no tile. A newer update replaces a
pending one. An update that becomes pending in the cycle in which the drain
starts a tile applies to that tile or to the next, and no tile mixes two
configurations.

Refetch after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core's fetch request is a level that the core reset sets and that falls
only when the core commits a transfer. The ring synchronizes it and starts a
transfer of its held configuration whenever it sees the request high with no
transfer in progress, so a ring whose clock was stopped during the core reset
sends it once the clock runs again. Held data that no update has written since
the ring's reset equals the core's reset values and is not sent. A transfer
already in progress serves the request. With the ring out of reset, the
refetch completes within 20 `clk_ring` cycles (1 us) of the release or of the
restart of `clk_ring`, whichever is later, so with the clock running it ends
well before the 512-cycle clear (4.45 us, or 4.10 us at 8.0 ns). The first tile
after a core reset therefore uses the ring's held configuration when the
refetch ends before the drain starts that tile, unless the ring is itself in
reset or updates keep arriving less than 12 `clk_ring` cycles apart, in which
case it uses the weights of 16 or an earlier update.

Late tiles
~~~~~~~~~~

`late_tiles` counts the tiles whose first beat arrives late on the pixel
stream, where the stream idles between two tiles and starves the modulator.
A tile is late when its first beat is valid later than the cycle after the
cycle in which the previous tile's `pix_tlast` beat was accepted: if that beat
is accepted in cycle `t`, the next tile is on time when `pix_tvalid` is high
in cycle `t+1`, and late otherwise. A late tile counts once, in the cycle in
which its first beat becomes valid. The first tile after a core reset has no
previous tile and never counts, and a tile that a core reset cuts off has no
accepted `pix_tlast` beat, so the first tile after that reset does not count
either. The count is in the core domain, resets to 0 with the core, saturates
at 127 and reaches the ring in the status snapshot like the other counters.
`pix_tready` held low on a tile's last beat delays the acceptance and so the
cycle `t` from which the next tile is judged.

A core reset alone clears the count. The ring goes on showing the snapshot
that it stored before the reset until the next snapshot, at most 2 us later,
carries the zero. A ring reset alone clears the stored snapshot, so a read
right after it shows 0. The core holds its snapshot while the ring is in
reset, so the first snapshot stored after the release dates from the reset's
assertion, and the core's current count, which a ring reset does not touch,
arrives with the next one, about 1 us after the release.

The field is read from release 1.3 on (ECO 1). Releases 1.0 to 1.2 read 0 in
bits 207:201.

Status snapshot
~~~~~~~~~~~~~~~

The core holds a 112-bit snapshot of its status counters and raises a request.
The ring captures it after its synchronizer, checks that the request stays
high for 4 more `clk_ring` cycles, stores it, and acknowledges. The core then
takes a new snapshot once the handshake has completed. `ring_capture` loads the
last stored snapshot.

Resets
------

Both resets are active low, assert asynchronously and release through
`reset_sync` after two edges of their own clock. Each must be held low for at
least 200 ns (four `clk_ring` periods). That length lets the other domain see
the handshake signals of the reset domain low for at least one full cycle of
its own clock.

Core reset alone (`rst_core_n`)
   Every core register returns to its reset value at once: queues, count FIFO,
   mesh buffers, lanes, crossbar, banks' pipelines, drain and status counters.
   `pix_tvalid` falls at once, so a tile in flight is cut off. After the
   release the core clears both tile buffers (512 cycles), with `trap_tready`,
   `mesh_tready` and `pix_tvalid` low, and both `tready` rise at the 517th
   `clk_core` edge after the release. The core also requests the ring's held
   configuration again (see Refetch after a core reset), so the first tile
   after a core reset uses the configuration that the ring holds. The host
   restarts both streams at a tile boundary.

Ring reset alone (`rst_ring_n`)
   The chain, the held configuration (weights 16), the stored status snapshot
   and `ring_data_out` return to reset. A transfer in flight is dropped: the
   core discards a capture whose request falls in its window. The core keeps
   its active and pending configuration and goes on painting. A later core
   reset then leaves the core with the ring's reset values.

Both resets
   Everything returns to reset, and the core starts with weights of 16.

No stream port accepts a beat while its logic is in reset or in the clear
after reset.

Lane dispatch
-------------

The dispatcher opens a tile when the tile's first record is in the queue,
the tile's mesh is complete in its buffer and `tile_control` has given it a
free tile buffer. It does not wait for the tile's end, so a tile may hold any
number of records up to 65,535 and more than the queue's 512. It loads the two
mesh rows of the first record's band and prefetches the next row, then hands
records to free lanes in queue order, one a cycle. When `trap_tlast` is
accepted, the tile's record count enters the count FIFO, and the tile closes
once that many records have been dispatched. The FIFO holds the ends of four
tiles, counting the open one, and `trap_tready` falls while it is full.

`trap_tready` is registered from the levels that the queue and the count FIFO
will have in the next cycle. A beat is therefore accepted only in a cycle in
which the input register is empty or is written into the queue, so the input
register needs no skid entry.

The queue reads a record only after the cycle in which it was written, so
its two ports never address one word on the same edge.

The three row registers hold node rows in rotation (row `i` in register
`i mod 3`, each tagged with the row it holds), as pair sums `S[c] = N[c] + N[c+1]` for `c` = 0 to 17, for `dx` and
`dy`: 18 x 34 bits a register. A row load reads 19 nodes over port B of the
mesh buffer and takes 21 cycles. With rows `B+1` to `B+3` loaded, lanes may
work on band `B` and band `B+1` at once. When the last lane of band `B` is
done, row `B+1`'s register is loaded with row `B+4`. A record of any other
band waits until its two rows are present, and a missing row is loaded as
soon as no lane reads the register that it replaces. The node
selector of each lane sits beside the row registers and sends only the four
selected pair sums to its lane.

Once every record of the tile is dispatched and the lanes, crossbar and banks
have no write of the tile left, the tile buffer is handed to the drain and the
mesh buffer is released to the mesh stream.

The `fill_cycles` counter counts the cycles from a tile's opening to its
hand-off in which the queue holds a record of the tile or the tile's end has
been received, so cycles in which the host has not yet sent the next record
are left out. The `fill_groups` counter counts every group that a span lane
emits.

Pipeline
--------

Cycle 1 is the cycle in which a lane's group register is loaded. A write
"happens" in the cycle whose closing edge the macro samples.

=======  =========================================================================
Cycle    Step
=======  =========================================================================
1        Span lane emits the group (scanline, word column, 8 nibbles)
2        Node select beside the row registers, pair sums registered
3        Interpolation `(8-r)*ST + r*SB` for both axes, registered
4        Round and clamp, shift into words, merge with the previous spill word,
         drop words outside the tile, request into the crossbar skid buffer
5        Crossbar arbitrates, grant register loaded
6        Grant register drives the bank's port A; the macro samples the read
7        SRAM read, `DOUT` registered beside the macro
8        Merge with forwarding drives port B; the macro samples the write
9        The spill word of a straddling group, which waits one cycle for the next
         group's first word, is written here
=======  =========================================================================

The span lane to bank write limit of 9 cycles is met exactly by the spill word
of back-to-back straddling groups, so the pipeline has no spare cycle. When an
unmerged spill word and the next group's first word address the same bank
(the groups' `sy` differ), the spill word waits one cycle more and goes out
beside the following first word, which lies in the neighbouring bank. That
wait is bank contention, outside the limit, which holds without contention. Any
transport stage that placement calls for must replace one of the stages above.

The drain takes 5 cycles from read address to pixel output: address register
(1), SRAM read and `DOUT` register (2), bank-to-drain register (3), ramp
multiply (4) and pixel stream register (5). Cycle 1 is the cycle whose closing
edge the macro samples for the read, and the beat is offered on the pixel
stream in the cycle after cycle 5.

Both limits hold without contention, which is defined as follows:

* A group meets contention when its lane is stalled while the group is in the
  lane, when one of its words is not granted in the first cycle in which the
  crossbar sees it (another word or the drain takes that bank), or when its
  spill word waits one cycle more as described above. A group whose words all
  lie outside the tile or are zero writes nothing and has no latency.
* A tile word meets contention when a pixel beat has been held (`pix_tvalid`
  high, `pix_tready` low) since the drain last had no word in flight before
  the word's read. The held beat keeps the words behind it in the output FIFO
  for the rest of the burst, even after `pix_tready` returns high.

The latency runs of the testbench (`make latency`) follow every group to the
write of its last word and every tile word to its beat, with probes bound
into the lanes, the crossbar and the banks. A run fails when a group or a tile
word without contention takes longer than its limit.

Bank map and slots
------------------

Word `(y, wx)` of tile buffer `f` lives in bank `wx mod 8` at address
`{f, y[6:0], wx[3]}`. A group that straddles two words writes two neighbouring
banks, so it never conflicts with itself.

Each bank has one port A access (a fill read or a drain read) and one port B
access (a merge write or a clear) each cycle. The drain reads one word a cycle
in raster order, so it takes banks 0 to 7 in turn and leaves 7 fill slots a
cycle. Its clear of a word follows its read by two cycles, in the port B slot
that the missing fill read leaves free. The drain and the fill never touch the
same tile buffer.

The read-modify-write reads on port A in cycle 6 and writes on port B in
cycle 8. Because the macros leave simultaneous access to one address from both
ports undefined, a port A read whose address equals the port B write on the
same edge is dropped (`A_MEN` low). The merge takes the newest in-flight value
of the word in place of the read data: the write of the previous cycle first,
then the write of the cycle before. The forwarding selects are computed a
cycle ahead, so the loop from the registered read data through the maximum to
the port B data has one compare-free level of muxing.

Arbitration
-----------

Each warp lane sends at most two words a cycle: the first word of its group
(merged with the previous group's spill word when they address the same word)
and the previous spill word when it was not merged. Each bank grants one of the
up to `2 x NUM_LANES` words addressed to it, skipping the bank that the drain
holds, with a rotating priority that moves past the winner. The two words of a
lane's request are granted separately. A lane whose request is not completely
granted is stalled by a registered stall, which reaches every stage of that
lane one cycle later; the two-entry skid buffer takes the one request that was
already on its way. Requests of different lanes to one word are merged in
either order, with the same result.

Throughput
----------

Four lanes peak at 32 group pixels a cycle. Without merging, every straddling
group needs two writes. With the spill words merged, a lane on a run of `W`
groups needs `W + 1` writes, so four lanes on runs of 4 groups need 5 of the 7
slots that the drain leaves. The drain needs 2,048 cycles a tile, so the fill
must paint a tile in fewer cycles, and the testbench measures both figures on
the sustained workload below.

Sustained workload
~~~~~~~~~~~~~~~~~~

The workload is eight tiles, sent on both streams back to back at full rate
with `pix_tready` held high. Each tile has 8 full-height records in every band
`b` from -1 to 16, in ascending band order, with `y_top` = 8b and `rows_m1` =
7. A record's width `W` is drawn from 2 to 6 groups and its first word column
`g` from -1 to 17-W, and then `x_left` = 128g + U(0, 127), `x_right` =
128(g+W-1) + U(1, 128), and `dx_left` and `dx_right` from -6 to 6, all
uniform integer draws. A tile is kept only when it has 36,000 to 38,000 group
pixels, and is drawn again otherwise. Its mesh is smooth, with offsets within
5 pixels:

.. code-block:: text

   dx(i, j) = round(1280 * sum(a_k * sin(f_k * (i + 1.3 j) + p_k)) / sum(a_k))
   dy(i, j) = round(1280 * sum(b_k * cos(g_k * (1.1 i - j) + q_k)) / sum(b_k))

with `k` from 1 to 3, the weights `a_k` and `b_k` uniform in [0, 1), `f_k`
and `g_k` in [0.05, 0.45), and `p_k` and `q_k` in [0, 6.3). Most groups
straddle. model/sustained_workload.py draws one instance from a seed.

The fill figure is the `fill_groups` count times 8 over the `fill_cycles`
count, and must be at least 20. The drain figure is the number of pixels sent
divided by the cycles from the first beat of the run to the last, both
counted, and must be at least 8. The `tiles_drained` counter counts each
accepted beat with `pix_tlast`. `make workload-sweep` measures both figures on
the instances of seeds 1 to 1,600.

The testbench's own workload case (tests/cases/workload) is one fixed instance
drawn differently, by model/gen_cases.py with seed 1001: the 144 widths of a
tile are dealt from a shuffled deck (28 each of 2 to 6 groups, and 4, 3, 5 and
4), slopes are drawn from -12 to 12 and a record whose scanlines narrow below
one pixel is drawn again, each mesh is bilinear between a 4x4 grid of control
points, 6 nodes apart, drawn from -1,280 to 1,280, and every tile lies in the
same window of group pixels.

Clocks, modes and scan
----------------------

===========  =========  ===========  ==============================================
Clock        Function   Scan shift   Domain
===========  =========  ===========  ==============================================
`clk_core`   8.70 ns    50 ns        Everything except the ring
`clk_ring`   50 ns      50 ns        Chain, held configuration, status store
===========  =========  ===========  ==============================================

The 125 MHz speed grade runs `clk_core` at 8.0 ns in function, with every
other figure of the table unchanged (document The 125 MHz speed grade).

The clocks are asynchronous. Crossings are the two handshakes (request and
acknowledge through `sync_cell`, data held stable), the refetch request of the
core and the two resets.

In mode `func`, `scan_en` and `test_mode` are 0. In mode `shift`, `test_mode`
is 1: `reset_sync` passes each reset pin straight through, so the tester holds
both resets high, the clock gates are open, and the eight `clk_core` chains and
one `clk_ring` chain shift from `scan_in[8:0]` to `scan_out[8:0]` while
`scan_en` is 1. The shift mode leaves `scan_en` free and times its net to every
scan flop and clock gate under the 20 ns shift budget at its port, so the
tester may change it one shift cycle before capture. `test_mode` is static: it
is set before a test and held for the whole test, so no mode times it. Chains are balanced in length and stitched
by location, so they need no lockup latch, and none ends on a synchronizer's
first stage. The RTL ties `scan_out` low; scan is inserted in layout.

Clock gating
------------

Three quarters of the block's power on the sustained workload is spent in the
clock tree and the flops, and most of it on flops that hold. Every register
group that holds on most cycles of the workload is therefore clocked through
its own `clock_gate`. The gate opens the group's clock in the cycles in which
the group loads and is closed in the others, so the group keeps its value
without a hold multiplexer where its gate enable is its exact load condition.

Each gate enable is computed in the cycle before the edge that it passes, and
it must be stable before the clock reaches the gate. The gate stands above its
flops in the tree, so the enable has less time than a data path to the same
flops by the delay from the gate to its flops (about 0.4 ns at the slow
corner). Most enables are register outputs, or a few levels of logic on
register outputs and stream inputs. The four enables of the warp lane's spill,
deferred and request words are the stage 4 decisions themselves (17 to 21
levels of two-input logic after the round, the clamp and the spill word
compare). They leave 0.8 ns or more at the gate on the routed layout (1.2 ns
or more on the 125 MHz grade's layout at 8.0 ns), which
`make gate-slack` reports for every gate. Two signals are kept off every enable:

* The lane stall. It is the registered result of the arbiter, whose cone across
  the inner corner is the block's hardest path. Where a group loads only when
  its lane advances, the gate enable leaves the stall out and the flops keep
  their own load select on it, so the gate opens on every cycle in which the
  group would load if the lane were not stalled.
* The pixel stream's `pix_tready`, whose pin revision B moves to the other
  end of the block under a tighter budget. The output FIFO's entries are
  clocked and written on the product register's valid bit and the write
  pointer alone. A word written while the FIFO is empty and the beat bypasses
  it is never read, because the write pointer stays, so `pix_tready` reaches
  only the pointers, the count and the pixel register.

A data register whose stage holds no valid word is not loaded. The ungated
design loaded such registers on every cycle with values that no later stage
reads, so no value at a port changes and the pipeline's cycle behaviour is
that of the table in Pipeline.

=================  =========================  =====  =====  ===================================  =====
Unit               Group                      Flops  Gates  Gate enable                          Duty
=================  =========================  =====  =====  ===================================  =====
`span_lane`        Record slot                67     1      `record_valid`                       0.01
`span_lane`        Edge registers             73     1      edge load or step, stall left out    0.15
`span_lane`        Line registers             42     1      line load, stall left out            0.15
`span_lane`        Span registers             42     1      `span_valid` or a useful line        0.59
`span_lane`        Group register             57     1      `span_valid`                         0.59
`warp_lane`        Stage 2 data               55     1      `group_valid`                        0.59
`warp_lane`        Stage 3 data               66     1      `stage2_valid`                       0.59
`warp_lane`        Spill word                 44     1      second word kept                     0.36
`warp_lane`        Deferred word              44     1      deferred word next                   0.14
`warp_lane`        Request word 0             44     1      word 0 requested next                0.49
`warp_lane`        Request word 1             44     1      word 1 requested next                0.17
`tile_bank`        Fetch stage                41     1      `read_request` (fill or drain)       0.34
`tile_bank`        Read data and merge stage  73     1      `read_request` a cycle before        0.34
`tile_bank`        Last write                 41     1      `merge_valid_q`                      0.24
`tile_bank`        Older write                32     1      `last_write_valid_q`                 0.24
`bank_crossbar`    Skid entry words           44     16     lane request, word, write pointer    0.07-0.25
`tile_drain`       Output FIFO entries        33     7      product valid, write pointer         0-0.79
`trap_ingress`     Input register             65     1      beat accepted                        0.06
`trap_ingress`     Queue read capture         64     1      `issued`                             0.06
`trap_ingress`     Record buffer entries      64     4      record captured and entry written    0.01
`trap_ingress`     Record count               16     1      beat written                         0.06
`trap_ingress`     Count FIFO entries         16     4      last beat written and entry written  0.00
`lane_dispatch`    Head record                75     1      `record_take`                        0.06
`lane_dispatch`    Lane record register       67     1      `dispatch`                           0.06
`mesh_ingress`     Input and skid registers   66     1      beat accepted or skid entry full     0.14
`mesh_ingress`     Node capture               64     1      `issued_valid`                       0.14
`mesh_ingress`     Previous node              32     1      `node_valid`                         0.14
`mesh_ingress`     Node registers, each lane  68     4      `group_valid`, stall left out        0.59
`mesh_ingress`     Row registers (1.1)        612    3      pair sum valid for the row           0.04
`config_ring`      Chain, held, status,       1,227  8      shift, update, capture, snapshot     0-0.10
                   update and snapshot (1.1)
=================  =========================  =====  =====  ===================================  =====

The flops column counts one instance of the group (one lane, one bank, one
FIFO entry or one skid word). Groups marked (1.1) were already gated in
release 1.1. From release 1.3 the status capture, store and snapshot groups
of `config_ring` hold 7 flops more each (1,248 flops under the same 8 gates),
for `late_tiles`. A skid word's gate opens on `req_valid`, the word's own valid bit
of the request register and `write_pointer_q` pointing at the entry, and its
flops keep the lane's accepted request (`incoming_any`, which holds the stall)
as their load select. The bank's fetch stage opens on `read_request`, the
request before a read that meets the port B write is dropped, so that the
merge two cycles later always has the word's address and data. The duty is
the share of workload cycles in which the gate is open, measured on the RTL
by `make enable-duty`, which binds a counter to every `clock_gate` and runs
the sustained workload (20,659 cycles).

These registers stay on the free clock:

* The crossbar's grant registers (41 flops a bank) and priority masks. Their
  load condition is the arbiter's grant, which settles late in the cycle in
  the same cone as the stall.
* The drain's address, gather, product and pixel registers. They load on 79%
  of the workload's cycles, because the drain runs behind every tile.
* Valid bits, pointers, counters, the stall, the bank's forwarding selects,
  `tile_control` and the reset synchronizers. They load on most cycles or are
  too few to pay for a gate.

In mode `shift` every gate is open, because `scan_en` drives its test enable.
In the capture cycle of a scan test (`test_mode` 1, `scan_en` 0) each gate
follows its enable, which the scan flops and the inputs set. Every gated flop
is reset asynchronously, so a gate that is open while a reset is asserted
changes no value. The datapath's enables come from valid bits and ready
signals that the core reset clears, so in the first cycle after it ends those
gates are closed and open only on a valid beat or word. Both stream readies
stay low through the clear that follows the reset. The ring's chain and held
gates follow the ring's port inputs, and the status snapshot gate is open
while the core reset is asserted and in the cycle after it.

The placer puts each gate near the centre of its flops, and the tree builder
buffers the clock from the port to the gates, the ungated flops and the
SRAMs, and from each gate to its flops. The latest arrival at any register
must stay within the 3.0 ns insertion limit at the slow corner, which `make
clock-arrival` checks. The skew of each clock is in sign-off's clocks check
and in the Clock insertion section of each timing summary.

Floorplan
---------

The outline is a rectangle with its northeast corner notched for the DDR and
fetch block, by about 40% of the width and 35% of the height. It is sized so
that the placed cells fill 50% of the area left by macros and halos.

The floorplan follows the widths of the data flow. The widest buses of the
block run between the crossbar and the eight banks (fill requests, read data
and forwarding) and from the banks to the drain, so the two bank rows face
each other across one core band that holds every unit from the lanes to the
drain. Only narrow flows cross a macro row: one 64-bit record and one 32-bit
mesh word a cycle come down from the north arm, and the pixel stream leaves
east from the core band.

====================  =====================================================
Region                Contents
====================  =====================================================
South edge            B0 to B3 from x = 0, flipped (FS) so that their pins
                      face north into the core band, with 60 um gaps
Core band             Lanes, node selectors and row registers, dispatch,
                      crossbar and arbiter, the banks' read-modify-write
                      logic along both rows' pins, and the drain at its
                      east end
Upper bank row        B4 to B7 unflipped (N), pins facing south into the
                      core band, with gaps of 120, 120 and 60 um
Top strip             Between the upper bank row and the notch, 64 um with
                      the halo: the stream pins' way to the inner corner
Southeast corridor    180 um wide at the east edge below the notch, free of
                      macros and halos, beside both bank rows
North arm             M0 and T0 (N) on the north edge, M1 and T1 (FS) on the
                      notch's height, facing a shared channel, with a 120 um
                      column gap between M and T; a pocket at the inner
                      corner holds the stream input registers, and the spare
                      room above it, east of T, the configuration ring with
                      the drain's column-weight select
====================  =====================================================

The flows that cross a macro row, and where they cross, are these.

===========================  ======  ==============================================
Flow                         Bits    Way
===========================  ======  ==============================================
Queue read data and counts   about   From the read strips of T0 and T1 through the
to the queue's output        85      gap between B5 and B6, below T's east edge
buffer
Mesh words and row loads     about   From the read strips of M0 and M1 down the
                             90      arm's column gap and the gap between B4 and B5
Column select, weights and   58      Between the ring's room and the core band through
ring pulses                          the gaps between B5 and B6 and between B6 and
                                     B7: 4 column bits up, 40 weights down, and 14
                                     pulses and levels up
Stream inputs and readies    102     Along the top strip from the notch's south
                                     edge to the pocket at the inner corner
Pixel stream                 35      From the drain east through the corridor to
                                     the east edge (revision A) or down the
                                     corridor to the south edge (revision B)
===========================  ======  ==============================================

A 60 um gap gives 125 vertical tracks on each of Metal2 and Metal4 across a
macro row. Metal5 is horizontal, so it runs along a row over the macros but
never across one. The two gaps that carry the queue's and the mesh's words
are 120 um wide, because at 60 um both overflowed the global router (run 08).
The core band is given about 0.88 mm² of the 1.04 mm² of cells (run 05's
placement, by unit: mesh ingress 0.27, lanes 0.26, banks 0.15, crossbar 0.13,
drain 0.05, dispatch 0.02). The notch's proportions make the north arm's
spare room larger than the ingress (0.06 mm²) needs, and the configuration
ring (0.10 mm²) is the unit whose cut to the core band is the narrowest: its
ports are serial at the 50 ns ring clock, and of the 174 bits that it
exchanges with the band, 160 are the active ramp, which only the drain's
column-weight select reads. That select and its 40 weight registers are
placed with the ring, so 58 bits cross the upper row, each a clk_core cycle
with no SRAM read in front. The ring therefore goes in the spare room.

Every macro's read data comes 6.6 to 6.9 ns after the clock at the slow
corner, which leaves less than 1.9 ns for wire and setup after the 0.26 ns
uncertainty (less than 1.2 ns at 8.0 ns). The register that
takes it (a bank's `rdata_q`, the queue's `captured_data`, the mesh buffer's
`buffer0_node` and `buffer1_node`) is therefore held in a strip of three rows
along the macro's pins, and only registered data crosses a macro row. The
queue's output buffer and the dispatcher are held in a box in the middle of
the band below the gap between B5 and B6, where the queue's read data lands.

The notch's proportions, not the ingress, size the north arm, and core cells
that the placer leaves there are cut off from the core band by the upper bank
row. The ring and the weight select are fenced in the arm's spare room
through global placement, the top strip away from the stream pins is a
keep-out, and after global placement every other core cell left above the
upper bank row is moved into the band and placed again from there. The fence
is then dissolved, so that the clock tree's and the repairs' buffers of the
ring go beside it. The queue's read data passes the room's west column on its
way to the gap between B5 and B6. The keep-outs count as free area in the
utilization, which is measured at placement as the requirements define it.

The floorplan script derives the outline from the placed cell area and the
50% target, which are settings of the flow, so the outline moves only when
they do. The width follows from the bank rows: four macros of 685.49 um with
gaps of 120, 120 and 60 um span 3,041.96 um in the upper row, the corridor
starts 10 um past their halo at x = 3,060 um and is 180 um wide, so the die is
3,240 um wide and the notch 1,296 um. The height is the sum of two bank rows
(2 x 219.77 um), the core band with its halos, the top strip and the north
arm (two macro rows and an 82 um channel). The core band is the free term:
the script makes it as tall as the target needs. For 1.044 mm² of placed
cells it is 418 um, which gives a die of 3,240.00 x 1,462.86 um, a notch of
1,296.00 x 521.64 um (40% x 35.7%), a bounding box of 4.740 mm² and 2.085 mm²
of free area (50.1%). The cell area of 1.044 mm² stays frozen in the script.
The clock-gated netlist of release 1.2 places 1.025 mm² in the same outline,
which is 49.1% of the free area.

The trapezoid and mesh streams enter on the notch's south edge, next to the
inner corner, the pixel stream leaves on the east edge below the notch, level
with the core band, and the ring, clocks, resets and test ports are on the
west edge across the core band. Revision B moves the pixel stream to the east
half of the south edge, at the foot of the southeast corridor, which no
macro or halo enters.

The power grid has Metal1 rails, Metal5 horizontal straps that also cross
every macro and join its Metal4 supply pins, and TopMetal1 vertical straps,
which are the block's supply pins. Signals route on Metal1 to Metal5, and
TopMetal2 belongs to the top. The block's share of the static IR drop is 3% per
rail, fed where the top's TopMetal2 straps cross the TopMetal1 straps.

Earlier floorplan
~~~~~~~~~~~~~~~~~

Until the closure runs, the bank rows faced a 150 um bank channel between
them, and the crossbar and lanes sat in a middle band above the upper row.
Every bank bus then crossed the upper row through its gaps, and a die sized
for 50% overflowed the middle band (runs 04 and 05 in runs/).

The single-port derivative
--------------------------

The single-port derivative (release 1.7) is a cost-down version of the
northwest derivative (document The northwest derivative) for the same top and
slot. Its two mesh buffers M0 and M1 are single-port 512x32 macros
(`RM_IHPSG13_1P_512x32_c2_bm_bist`, 416.64 x 191.34 um) in place of two-port
ones (685.49 x 219.77 um). Each takes about half the area, and the die is made
lower below the notch by what the two give back, about 50 um. Function, ports,
clocks and budgets are the northwest derivative's.

This departs from the rule that every macro is a two-port 512x32 SRAM. The
rule stays for the main block's layouts, which keep twelve two-port macros,
and the derivative departs from it for the two mesh buffers alone. The queue
and the tile banks stay two-port, because each bank reads and writes in every
cycle of its merge and the queue is pushed and popped in one cycle. Each mesh
buffer sits behind `sram_1p_512x32`, which drives the macro's one port with
the write address while the write is enabled and with the read address
otherwise, so a row load reads over that port in place of port B.

One-port rule
~~~~~~~~~~~~~

No mesh buffer is read and written in one cycle. The stream writes the buffer
that `write_buffer` names, and only while its `buffer_full` bit is clear. A
row load reads the buffer that `read_buffer` names while `load_active` is
high, and the mesh ingress does not gate that read by `buffer_full`. The two
pointers are equal while both buffers are free, for example while the first
mesh after a core reset loads. The rule therefore holds only through three
guarantees of the dispatcher:

* It requests a row load (`row_load_valid`) only while it holds a taken
  buffer, after its `mesh_take` and before its `mesh_release`.
* It gives `mesh_take` only in a cycle in which `mesh_ready` is high, so the
  taken buffer is full.
* It gives `mesh_release` only when no row load is requested, running or
  still in the read pipeline. `loader_busy` and `row_load_valid` must both be
  low, and `loader_busy` falls only in the cycle after `row_load_done`, which
  comes after the row's last node has been captured and selected.

A buffer is then read only while its `buffer_full` bit is set and written
only while it is clear. The cases below use two chains of cycles from the
RTL. A row load requested in cycle `a` reads in cycles `a+1` to `a+19`,
selects its last node with `read_buffer` in `a+21` and gives `row_load_done`
in `a+22`, so its tile's `mesh_release` comes in `a+24` at the earliest. A
mesh whose last beat is written in cycle `e` raises `mesh_ready` in `e+1`.
A tile opened in cycle `s` on that mesh gives `mesh_take` in `s+1`, holds its
first record in `s+2`, requests its first row in `s+3` and reads in `s+4`, so
no read of a new mesh comes before `e+5`. Every register takes its new value
at the edge that ends its cycle.

Core reset and the first mesh after it
   The mesh ingress and the dispatcher share the core reset, which clears
   `buffer_full`, both pointers, `buffer_taken`, `load_active` and the read
   pipeline together with `tile_open`, `loader_busy`, `row_load_valid` and
   `mesh_take`. A read or write in progress stops in the same cycle. The
   macros keep their contents, but no bit marks them full. `mesh_tready`
   stays low through the clear, and the first mesh is then written into M0
   with `read_buffer` also 0. M0 is not full, so `mesh_ready` stays low, no
   tile opens and no row load can be requested. The mesh's end in cycle `e`
   sets M0's bit and turns `write_buffer` to M1, and M0 is read from `e+5`
   at the earliest while the second mesh goes into M1. A short first mesh is
   used as it is and takes the same cycles.

Short mesh while C is still the previous tile's
   Buffer C holds the last complete mesh and W is the buffer that the short
   mesh filled. At the short mesh's end in cycle `t`, `read_buffer` is C and
   C's bit is set for the previous tile, which may be reading it or may not
   have opened yet, so a row load on C may be running. `reuse_held` sets W's
   bit as well as C's, and both pointers stay where they are. W now counts
   as full, so the stream writes nothing more until the previous tile's
   `mesh_release` in cycle `r`, which comes with no row load in flight.
   That release clears W's bit alone and leaves `read_buffer` on C.
   From `r+1` the next mesh may write W, and the short mesh's tile is
   opened on C and reads it from `r+5` at the earliest.

Short mesh after the previous tile released C
   If C was released before `t`, both buffers are free and both pointers
   name W while the short mesh loads. No tile holds a buffer then, so no row
   load is requested. At `t` C's bit is set again and `read_buffer` turns to
   C, which the stream has not written since its complete mesh. If the
   release falls in cycle `t` itself, the set of C's bit wins over the clear
   and `read_buffer` stays on C. Either way W takes the next mesh from `t+1`,
   the short mesh's tile reads C from `t+5` at the earliest, and the
   previous tile's last read of C came at least five cycles before its
   release.

Last beat in the cycle in which a band's fetch starts
   The fetch reads the taken buffer R, which is full, while the last beat
   goes into W, which is not, so the two are different macros. The end of a
   complete mesh sets W's bit and turns `write_buffer` to R. R's bit is set,
   so the stream holds its next beat (see the last case), and the row load
   goes on reading R because `read_buffer` moves only at a release. A short
   mesh that is reused here leaves `read_buffer` on R, which is
   `~write_buffer`.

Last beat in the cycle in which a tile is released
   With `mesh_end` and `mesh_release` both high in cycle `c`, R loses its
   bit and `read_buffer` turns to W, whose bit the end sets, while
   `write_buffer` turns to R. From `c+1` the stream writes R, whose last read
   came at least five cycles before `c`, and the next tile reads W from `c+5`
   at the earliest. A short mesh that ends in the release cycle is the case
   above in which the release falls in cycle `t`.

Mesh stream held off by a full shadow buffer
   A mesh that completes while the other buffer is still held turns
   `write_buffer` onto the held buffer, whose bit is set, so `beat_pop` stays
   low. The next beat waits in the head register, the skid entry takes one
   more and `mesh_tready` falls. The held buffer's `mesh_release` in cycle
   `r` clears its bit and turns `read_buffer` to the other buffer. The
   waiting beat is written in `r+1`, at least six cycles after the last read
   of that buffer, and the next tile reads the other buffer from `r+5` at the
   earliest. The shared state of a short mesh holds the stream in the same
   way.

If both enables were high, the wrapper would give the port to the write, and
the macro would return the word being written in place of the row's node.
There is no fallback for a broken rule. Letting the fetch go first would
return a buffer that is still loading, with a mesh that is incomplete or two
meshes old, so the rule is proved instead. You run the proof with `make
single-port-property`. It takes the dispatcher and the mesh ingress of the
derivative's RTL, connected as in `bancroft_ras`, with every other input free
in every cycle, the core reset asserted in the first cycle and free after it,
and the SRAM macros' read data free. It proves, unbounded, the assertion at
each macro's enables in `sram_1p_512x32` (no read while writing), the three
guarantees above and the existing checks of both units. The assertions at the
macros and in both units stay in the RTL, so that every testbench run checks
them as well. `make
single-port-property-selftest` removes the third guarantee from a copy of the
dispatcher and passes only when the proof then fails with a counterexample at
a macro's enables.

Sizing
------

The planned size is about 30,000 cells. `NUM_LANES` is chosen among the lane
counts whose measured fill figure reaches 20 group pixels a cycle, and among
those the one whose synthesized cell count lies nearest 30,000. The measured
cell count of each lane count tried, and the fill figure that it gave, are
kept in the run records.
