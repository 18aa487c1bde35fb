Bancroft-RAS design review
==========================

The plan of Bancroft-RAS was reviewed against the hand-off sheet before design
work. Rows R1 to R12 are the findings of that plan review, and rows S1 to S4
are the cases of the second review of the plan. Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run that
covers it, with whether that has run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - With a uniform `dx` of +3 every group straddles two words. Four lanes
       then ask for 8 writes a cycle against the 7 slots that the drain
       leaves, and lanes that meet on a bank meet again every cycle. A cycle
       model gave 13.7 to 20.1 pixels a cycle.
     - high
     - The warp merges each spill word into the next group's first word, so a
       run of W groups costs W+1 writes. The arbiter grants the two words of a
       group separately and rotates its priority past the winner
       (specification, sections Arbitration and Throughput). The cycle model
       then gave 21.1 to 28.1.
     - Fill figure of the workload run, and the straddle case (rectangles
       side by side at x = 0, 32, 64 and 96, and stacked at one x). Not yet
       run.
   * - R2
     - A lane is a few thousand cells, so taking the lane count nearest
       30,000 cells can pick 3 lanes. These peak at 24 pixels a cycle and gave
       17.5 and 14.1 in the cycle model.
     - medium
     - The lane count is chosen among the counts whose measured fill figure
       reaches 20, and then nearest 30,000 cells.
     - Cell count of the first synthesis and the fill figure of each lane
       count tried, in the run records. Not yet run.
   * - R3
     - A write to word 5 of bank 5 is granted in cycle c, the drain holds
       bank 5 in c+1, and a second write to word 5 is granted in c+2. Its
       port A read and the first write's port B write then meet on one edge,
       which the macro leaves undefined, and the merge can set a pixel
       to 0xF.
     - medium
     - The bank drops a port A read whose address equals the port B write on
       the same edge, and the merge takes the newest in-flight value of the
       word, forwarded from one or two cycles back (specification, section
       Bank map and slots).
     - The overlap case, in which the drain's slot forces the two-cycle gap,
       and an assertion that the two ports of a macro never address one word
       in one cycle. Not yet run.
   * - R4
     - A uniform `dy` of +2 moves scanlines 126 and 127 out of a tile, and
       nothing fills scanlines 0 and 1 of the next, so a trace crossing the
       seam opens by two lines. Any offset at a seam, and `dx` at the stripe
       edges, fails alike.
     - high
     - The host clips to the tile grown by an 8-pixel guard band, the mesh
       has 19x19 nodes, the warp keeps only words inside the tile, and
       offsets are clamped to 8 pixels (specification, sections Coordinates
       and the guard band, and Mesh and warp).
     - The seam case (`dy` of +2, then -2, and `dx` at the stripe edges)
       against the model, with a check that the trace is continuous across
       the seam. Not yet run.
   * - R5
     - A ramp is programmed, then `rst_core_n` pulses while the ring stays
       up. The core returns to weights of 16 and nothing reloads it. A
       `ring_update` during the core reset is accepted by the ring and never
       applied.
     - high
     - When its reset ends, the core fetches the ring's held configuration
       again (specification, section Resets).
     - Each reset alone in mid-traffic with a programmed ramp, and a
       `ring_update` in each cycle of a core reset. Not yet run.
   * - R6
     - `rst_ring_n` falls while an update is in transfer. For some reset
       phases the core captures data that the reset is clearing, and applies
       it.
     - medium
     - Each receiver commits only when the request is still high a fixed
       number of cycles after its capture, 6 `clk_core` cycles for an update
       and 4 `clk_ring` cycles for a status snapshot (specification, section
       Register ring).
     - Each reset, alone and together, in each cycle of a transfer between
       the clocks, from a random start state. Not yet run.
   * - R7
     - `pix_tready` is held low mid-tile, so the next tile boundary is far
       away. A second `ring_update` then either reloads the held data under
       the core's capture, giving a torn table, or is lost.
     - medium
     - The core copies each update into a pending register and acknowledges
       it at once, applies it when the drain starts its next tile, lets a
       newer update replace it, and shows `update_pending`. An update that
       meets a transfer makes the ring drop and repeat its request, so
       updates need no least spacing (specification, section Configuration
       transfer).
     - An update while the pixel stream is held mid-tile, and two updates in
       consecutive `clk_ring` cycles. Not yet run.
   * - R8
     - T0 and T1 hold all 64 record bits. With the last 100 records of tile N
       and 300 of tile N+1 queued, the dispatcher cannot see where tile N
       ends. An empty tile has no record to carry `trap_tlast`.
     - medium
     - A FIFO of four per-tile record counts sits beside the queue, with
       `trap_tready` low while it is full, and a null record carries the end
       of an empty tile.
     - The queue case (a tile's end and the next tile's start in the queue,
       an empty tile, a full count FIFO). Not yet run.
   * - R9
     - With 20-pixel spans, a tile that covers each pixel 2.5 times is 55,296
       group pixels. A fill at 20 pixels a cycle takes 2,765 cycles, so the
       drain waits 717 cycles a tile and the stream averages 5.9 pixels a
       cycle, while a drain figure counted within each tile reads 8.0.
     - high
     - The drain figure counts every cycle from the first beat of the run to
       the last, tile changes included, and the workload is defined near
       37,000 group pixels a tile, so the fill ends each tile before the
       drain does (specification, section Throughput).
     - The two figures of the workload run, and the heavy case, which must
       show the drain figure below 8. Not yet run.
   * - R10
     - Four banks with 70 um gaps reach 2,951.96 um, past the southeast
       corridor at 2,950 um. The 100 um bank channel keeps 60 um of rows
       after its halos, and the banks' logic needs 75 to 87% of that area.
     - medium
     - The banks have 60 um gaps, the die is 3,150 um wide, and the channel
       is 150 um with 10 um halos on its side (specification, section
       Floorplan). Some macro inputs will need two hold delay cells, because
       one gives about 0.90 ns against a hold of 0.90 to 0.97 ns.
     - Cell density and congestion in the channel after the first
       placement, and the floorplan check in CI. Not yet run.
   * - R11
     - The locked ceiling of 60,000 cells lets synthesis reach twice the
       estimate, and a 55,000-cell netlist would need 89% of the free area.
     - medium
     - No change. Synthesis settings alone move the count by half, so the
       locked figure stays a ceiling. The lane count rule of R2 and the
       outline, fixed at RTL freeze from the measured area at 50%
       utilization, hold the size.
     - Cell count of the first synthesis against 30,000, in the run records
       and the README. Not yet run.
   * - R12
     - The sign-off takes the first port entry that matches. With the locked
       limits first, revision B's 4.6 ns entry for `pix_*` is never read, and
       revision B constraints left at 3.5 ns pass. Nothing holds the latest
       clock arrival to 3.0 ns.
     - medium
     - Revision B's sign-off configuration includes its own limits ahead of
       the locked ones. A project script reports the latest clock arrival at
       every register and macro clock pin, and fails above 3.0 ns.
     - A planted fault in which revision B's constraints keep revision A's
       budgets and its sign-off fails, and the arrival script seen to fail
       once on a bad input. Not yet run.
   * - S1
     - A host sends a tile's trapezoids before its mesh, and the tile has
       more than 512 records. The queue fills while painting waits for the
       mesh, `trap_tready` stays low, and the mesh is never sent.
     - high
     - The host's ordering rule: a tile's mesh must never wait for the
       acceptance of its trapezoids (interface description, section Tile
       order).
     - The 600-record tile of the queue case, with its mesh sent first. Not
       yet run.
   * - S2
     - The clock tree is frozen with revision A, where the pixel outputs
       have an external budget of 3.5 ns. Revision B's 4.6 ns leaves
       8.70 - 0.26 - 4.60 = 3.84 ns from the clock edge to the pin, and a late
       clock at the pixel output registers can use it up before the ECO.
     - high
     - Before revision A is frozen, the clock arrival at the pixel output
       registers is limited to 3.84 ns less their clock-to-output and the
       output path to the farther of the two pin positions. The figure is
       derived from the first clock tree.
     - Output timing of the pixel stream with the pins at both positions.
       Open until the clock tree run.
   * - S3
     - A `ring_update` during a core reset, or during the fetch of the
       configuration that follows it, is lost or arrives torn.
     - high
     - The ring drops and repeats its request when an update meets a
       transfer, and the core commits only after its 6-cycle check
       (specification, section Configuration transfer).
     - The testbench's update-during-core-reset run. Not yet run.
   * - S4
     - The plan kept one of the 9 cycles from span lane to bank write for a
       transport stage. The spill word of back-to-back straddling groups
       waits a cycle for the next group's first word and already uses it.
     - medium
     - The spill word is written in cycle 9 and no spare stage is kept, so a
       transport stage must replace one of the existing stages
       (specification, section Pipeline).
     - The spill case. Not yet run.
