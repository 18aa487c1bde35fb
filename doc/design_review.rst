Bancroft-RAS design review
==========================

The plan of Bancroft-RAS was reviewed against the hand-off sheet before design
work. Rows R1 to R12 are the findings of that plan review, and rows S1 to S4
are the cases of the second review of the plan. Rows M1 to M4 are the
mutants that survive the sign-off's mutant check, each with the reason why no
test catches it: M1 and M2 in runs 05 and 07, M2 to M4 in run 15; M5 survived
on ECO 2's copy in runs 33, 34 and 39 and is now caught. Rows F1 to F11 are the findings of the review of the
floorplan that faces the two bank rows across one core band, made before its
first layout run. Rows G1 to G18 are the findings of the review of the third
floorplan attempt, which puts the configuration ring in the north arm's spare
room (run 12), made on its global route before it was routed. Rows H1 to H7
are the findings of the review of the clock gating plan (specification,
section Clock gating), made against the requirements and the plan's new
section. Rows E1 to E15 are the findings of the review of the ECO 1 plan
(the late-tile counter, document ECO 1: late-tile counter), made against the
requirements and the change before the patch, and row E16 is a fault of the
first ECO trial on revision A. Rows P1 to P13 are the findings of the review
of the 125 MHz grade's plan (document The 125 MHz speed grade), made against
the requirements, the grade's targets and its first full layout. Each row gives the failing case, its severity, the fix or
the reason for none, and the test or run that covers it, with its result.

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
     - The workload run gives a fill figure of 22.8 group pixels a cycle, and
       the straddle run (rectangles side by side at x = 0, 32, 64 and 96, and
       stacked at one x) passes against the model.
   * - R2
     - A lane is a few thousand cells, so taking the lane count nearest
       30,000 cells can pick 3 lanes. These peak at 24 pixels a cycle and gave
       17.5 and 14.1 in the cycle model.
     - medium
     - The lane count is chosen among the counts whose measured fill figure
       reaches 20, and then nearest 30,000 cells.
     - Three lanes gave 18.9 and 39,156 cells, four 22.8 and 46,269, five
       25.2 and 54,001 (run record Lane count trial). Four lanes are kept.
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
     - The overlap run passes against the model, and the bank's assertion
       that the two ports never address one word held in every run.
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
     - The seam run (`dy` of +2, then -2, and `dx` at the stripe edges)
       passes against the model, with the trace found continuous across the
       seam.
   * - R5
     - A ramp is programmed, then `rst_core_n` pulses while the ring stays
       up. The core returns to weights of 16 and nothing reloads it. A
       `ring_update` during the core reset is accepted by the ring and never
       applied.
     - high
     - When its reset ends, the core fetches the ring's held configuration
       again (specification, section Resets).
     - The reset run (each reset alone in mid-traffic with a programmed ramp,
       the next tile still weighted by it) and a `ring_update` in each of 18
       ring cycles of a core reset pass.
   * - R6
     - `rst_ring_n` falls while an update is in transfer. For some reset
       phases the core captures data that the reset is clearing, and applies
       it.
     - medium
     - Each receiver commits only when the request is still high a fixed
       number of cycles after its capture, 6 `clk_core` cycles for an update
       and 4 `clk_ring` cycles for a status snapshot (specification, section
       Register ring).
     - The handshake run sweeps each reset, alone and together, over 262
       offsets of a transfer, and no torn or false table became active. The
       sweep of the status snapshot is not aligned to its handshake at the
       ports, so it rests on the window being longer than one handshake.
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
     - The update run: the tile held mid-tile kept its table, the next used
       the new one, `update_pending` read 1 meanwhile, and of two updates 1
       to 14 ring cycles apart the last always won.
   * - R8
     - T0 and T1 hold all 64 record bits. With the last 100 records of tile N
       and 300 of tile N+1 queued, the dispatcher cannot see where tile N
       ends. An empty tile has no record to carry `trap_tlast`.
     - medium
     - A FIFO of four per-tile record counts sits beside the queue, with
       `trap_tready` low while it is full, and a null record carries the end
       of an empty tile.
     - The queue run passes: a tile's end and the next tile's start in the
       queue, an empty tile, and a full count FIFO with seven tile ends
       accepted behind a held pixel stream, as the interface description
       counts them.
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
     - The workload run gives a drain figure of 8.0, and the heavy run 7.26
       with correct pixels.
   * - R10
     - Four banks with 70 um gaps reach 2,951.96 um, past the southeast
       corridor at 2,950 um. The 100 um bank channel keeps 60 um of rows
       after its halos, and the banks' logic needs 75 to 87% of that area.
     - medium
     - The banks have 60 um gaps, the die is 3,150 um wide, and the channel
       is 150 um with 10 um halos on its side (specification, section
       Floorplan). Some macro inputs will need two hold delay cells, because
       one gives about 0.90 ns against a hold of 0.90 to 0.97 ns.
     - Run 03 (first sign-off): the bank channel held 38.9% cell density at
       placement, the channel's gaps needed register regions to bring global-
       route overflow from 2,102 to 9 tracks (run record Bank gaps), and the
       floorplan check in CI passes its corridor item.
   * - R11
     - The locked ceiling of 60,000 cells lets synthesis reach twice the
       estimate, and a 55,000-cell netlist would need 89% of the free area.
     - medium
     - No change. Synthesis settings alone move the count by half, so the
       locked figure stays a ceiling. The lane count rule of R2 and the
       outline, fixed at RTL freeze from the measured area at 50%
       utilization, hold the size.
     - 46,269 synthesized cells with four lanes, 54% above the 30,000
       estimate and below the 60,000 ceiling (run record Lane count trial).
   * - R12
     - The sign-off takes the first port entry that matches. With the locked
       limits first, revision B's 4.6 ns entry for `pix_*` is never read, and
       revision B constraints left at 3.5 ns pass. Nothing holds the latest
       clock arrival to 3.0 ns.
     - medium
     - Revision B's sign-off configuration includes its own limits ahead of
       the locked ones. A project script reports the latest clock arrival at
       every register and macro clock pin, and fails above 3.0 ns.
     - The planted fault fails revision B's early sign-off on sdc (3.5 ns
       where 4.3 and 4.6 ns are required), and the arrival script fails with
       a limit of 0.1 ns and on a layout without a tree. Revision B has no
       layout yet.
   * - S1
     - A host sends a tile's trapezoids before its mesh, and the tile has
       more than 512 records. The queue fills while painting waits for the
       mesh, `trap_tready` stays low, and the mesh is never sent.
     - high
     - The host's ordering rule: a tile's mesh must never wait for the
       acceptance of its trapezoids (interface description, section Tile
       order).
     - The queue run's 600-record tile, with its mesh sent first, passes
       without a deadlock.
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
     - The pixel study on the clock tree of run 03: with 4.6 ns outside, the
       pixel outputs keep 2.70 ns of slack at the east edge and 2.35 ns at
       the south edge, and `pix_tready` 0.49 and 0.32 ns. The output
       registers are clocked at 1.66 to 1.71 ns against a mean of 1.66 ns, so
       no limit on their arrival was needed.
   * - S3
     - A `ring_update` during a core reset, or during the fetch of the
       configuration that follows it, is lost or arrives torn.
     - high
     - The ring drops and repeats its request when an update meets a
       transfer, and the core commits only after its 6-cycle check
       (specification, section Configuration transfer).
     - The update run lands a `ring_update` in each of 18 ring cycles of a
       core reset and of the fetch after it, and the last update always
       arrives whole.
   * - S4
     - The plan kept one of the 9 cycles from span lane to bank write for a
       transport stage. The spill word of back-to-back straddling groups
       waits a cycle for the next group's first word and already uses it.
     - medium
     - The spill word is written in cycle 9 and no spare stage is kept, so a
       transport stage must replace one of the existing stages
       (specification, section Pipeline).
     - The spill run passes against the model. The latency runs (run 07)
       bind probes into the lanes, the crossbar and the banks and measure 9
       cycles for every group without contention, in the directed latency
       run and in the workload. Each run fails when such a group takes
       longer, and it did with the limit lowered to 8 cycles.
   * - M1
     - Mutant: `lane_record_top_select` in `lane_dispatch` (line 271) loses
       its reset, so it starts at any value and keeps its value through a
       core reset.
     - none, equivalent
     - No reachable state shows the unreset value. The register is read in
       two places, by the span lanes' record slot (`pending_tags`, loaded
       only while the lane's `lane_record_valid` bit is set) and by the mask
       of row registers in use (only while `lane_record_valid` is nonzero).
       `lane_record_valid` resets to zero, and the only edge that sets it is
       a dispatch, which loads `lane_record_top_select` on that same edge. No
       dispatch happens in reset, because the head register (`head_valid`) is
       reset too. So after every core reset, alone, in mid-traffic or
       repeated, the register is loaded before its first read.
     - The mutant check leaves it surviving in runs 05 and 07, because its
       proof of equivalence does not finish within the check's time. A copy
       of the RTL with this reset removed and the register starting unknown
       passed the latency run and all twelve bench runs in four states (run
       07).
   * - M2
     - Mutant: `address_column_q` in `tile_drain` (line 138, 139 in 1.2) loses its reset,
       so it starts at any value and keeps its value through a core reset.
     - none, equivalent
     - No reachable state shows the unreset value. The register has no
       enable and is loaded from `hold_word_q[3:0]` on the first `clk_core`
       edge after the synchronized core reset rises, and on every edge after
       that.
       Its value passes through `access_column_q` and `fetched_column_q` to
       the ramp weights, which reach `pix_tdata` only in a product with
       `product_valid_q` set, four edges after a drain read. No drain read
       can follow a reset before the 512-cycle clear ends and a painted tile
       is handed to the drain, so every read is taken with a column loaded
       after the reset. Before that, the gather register holds zero data and
       `pix_tdata` is not loaded.
     - The mutant check leaves it surviving in runs 05, 07 and 15, because its
       proof of equivalence does not finish within the check's time. A copy
       of the RTL with this reset removed and the register starting unknown
       passed the latency run and all twelve bench runs in four states (run
       07).
   * - M3
     - Mutant: `line_tags` in `span_lane` (line 268) loses its reset, so it
       starts at any value and keeps its value through a core reset.
     - none, equivalent
     - No reachable state shows the unreset value. The register is read by
       the mask of row registers in use only while `line_valid` is set, and
       into `span_tags` only on a useful line, which needs `line_valid` too.
       `line_valid` resets to zero, and the only edge that sets it is one on
       which the line gate is open and the lane advances, which loads
       `line_tags` on that same edge.
     - The mutant check leaves it surviving in run 15, because its proof of
       equivalence does not finish within the check's time.
   * - M4
     - Mutant: in lane 0, the lane stall is stuck at 1 in the load condition
       of `line_empty` (line 277), so `line_empty` keeps its reset value of
       0 and every scanline of that lane counts as painted.
     - miss, not equivalent
     - A scanline whose edges have crossed or that lies wholly outside the
       guard band would then be walked as a span and painted with coverage
       computed from its crossed or outlying edges. No run
       of the bench gives any lane such a scanline, so the mutant survives.
       The bench and its cases are locked for release 1.2, so no run can be
       added there, and the miss stands for releases 1.0 to 1.2. The ECO 1
       bench patch adds to the straddle run a tile of scanlines that emit
       no group (crossed edges, touching edges and spans wholly outside the
       guard band), with pixels and `fill_groups` checked.
     - A probe run once beside the bench for this row and not kept, bound
       into every span lane, counted 0 empty scanlines among the lines that
       each of the twelve sign-off runs loads (9,216 in the workload run).
       The mutant check leaves it surviving in run 15. With the patched
       bench on the ECO 1 copy the mutant check drew it again (mutant 99)
       and the straddle run caught it (1,012 wrong beats in a scratch copy
       of the mutant; run 19's mutant check).
   * - M5
     - Mutant on ECO 2's copy: the condition that sets `mesh_complete` in
       `mesh_ingress` (line 172, `mesh_end & ~mesh_short`) is inverted, so the
       flag is set in the first cycle after a core reset, and the short meshes
       sent before any complete mesh are taken as reuse of a mesh that never
       came, and their tiles read the other buffer's old contents.
     - miss, not equivalent
     - The bench's phase "short meshes first after a core reset" counted those
       two tiles and did not compare them, although their records read only
       the nodes that the short mesh brings. ECO 2's bench patch now compares
       them on the short mesh's own nodes. Survived release 1.5's ECO 2
       sign-off runs (33 and 34) and run 39.
     - A scratch copy of ECO 2's RTL with the inversion fails the errors run
       (`short job 27 (case tile 31): 76 wrong beats`); the unmutated copy
       passes it, and `make eco2-bench` passes (sign-off's bench, 16 of 16).
   * - F1
     - The queue and mesh macros' read data comes 6.56 to 6.86 ns after the
       clock (slow corner), which leaves 1.58 to 1.88 ns, but only the banks
       had read strips. The queue's and mesh buffer's consumers sit in the
       core band, 1,292 um away through a gap.
     - medium
     - Read strips along the pins of T0, T1, M0 and M1 hold `captured_data`,
       `buffer0_node` and `buffer1_node`, so that only registered data
       crosses a macro row (specification, Floorplan).
     - Run 08: every read strip holds its 32 registers (31 for T1), and no
       read path from a macro is among the worst paths.
   * - F2
     - The outline gives 50.19% with 2,080,121 um2 free against the script's
       own 2,088,000, and a box of at most 4.75e6 um2 leaves room for only
       1.052 mm2 of cells at 50%.
     - medium
     - Utilization is measured at placement, as the specification states, and
       the outline follows from the committed placed cell area, so it does
       not move with each netlist. No change.
     - Run 08's placement gives the figure of the utilization check.
   * - F3
     - The east half of the south edge is covered by B2 and B3 but for one 60
       um gap and the corridor's foot, so revision B's 35 pixel pins fit only
       there.
     - medium
     - The corridor's foot is revision B's pin window, and the integration
       notes give it to the top.
     - Revision B's ECO places its pins there (run 09).
   * - F4
     - The floorplan gives the block the whole 3% IR limit per rail, while
       the requirements share the limit between levels.
     - medium
     - No change in the floorplan. The block's own drop (0.274% in run 05) is
       what the integration notes give the top, which keeps the rest.
     - Sign-off's IR check of each run.
   * - F5
     - Revision B's pixel outputs keep 3.84 ns less clock latency and wire
       after the 4.6 ns budget, and their registers are the farthest sinks
       from the clock pin.
     - medium
     - The budgets count from the mean clock arrival, and the tree is built
       with a bounded skew, so the latency cancels but for the skew.
     - Revision B's sign-off on the new database (run 09).
   * - F6
     - The upper read strips started 0.34 um above a row, so they held two
       rows where the lower ones held three.
     - low
     - The strips are snapped to whole rows.
     - Run 08's floorplan: every strip is three rows.
   * - F7
     - The configuration ring exchanges 174 bits with the core band, and if
       the placer put it in the arm those bits would cross the upper bank
       row.
     - low
     - No region: the ring's pins are on the west edge across the band, and
       the placement keeps it in the band.
     - Run 08's placement holds all of the ring below the upper bank row.
   * - F8
     - The text said that Metal5 crosses the macros, but Metal5 is horizontal
       and runs only along a row.
     - low
     - The text is corrected: a gap's crossing capacity is its Metal2 and
       Metal4 tracks.
     - Not a layout change.
   * - F9
     - The outline changes after the RTL freeze.
     - low
     - The outline follows the locked die-area goal, which the limits now
       carry, and the committed cell area.
     - Sign-off's goals check.
   * - F10
     - The unit areas summed to 0.88 mm2, not the 0.86 stated, and the width
       derivation was 18 um off.
     - low
     - The figures are corrected.
     - Not a layout change.
   * - F11
     - The pin locations were off the routing tracks: two of every three
       stream pins and every Metal3 pin.
     - low
     - The floorplan script snaps every pin centre to its layer's track.
     - Run 08's router reports no pin access fault.
   * - G1
     - The ring's cut was given as 174 held bits through the gap between B5
       and B6, of about 500 tracks. The fence's vote had drawn the drain's
       column-weight select into the arm, so the 160 ramp bits did not cross,
       and the cut also used the gap between B6 and B7. With the router's
       layer adjustments the gap has about 300 tracks.
     - medium
     - The specification gives the cut as built (4 column bits up, 40 weights
       down, 14 pulses and levels up) through both gaps.
     - Run 12's global route has no overflow in any gap or in the arm.
   * - G2
     - The 174 port bits of `config_ring` are one-cycle clk_core paths,
       because the ring holds both clock domains. The text called them
       crossing paths under the 8.7 ns limit.
     - medium
     - The specification and the fence's comment are corrected. The crossings
       themselves stay inside the fence.
     - Run 13's sign-off slack passes in both modes and at both corners
       (setup +0.368 ns, hold +0.079 ns).
   * - G3
     - The ring's reset synchronizer went into the fence, about 2 mm from
       `rst_ring_n`, and that path under the 8.7 ns limit fell to +0.736 ns,
       the block's worst.
     - medium
     - The synchronizer is left out of the fence. The placer then sets it at
       the fence's foot, and the path reads +1.426 ns at global route.
     - Run 13's hand-off timing gives `rst_ring_n` +1.617 ns at the slow
       corner, and sign-off's slack passes.
   * - G4
     - The ring's ports on the west edge run about 2.7 mm to the arm.
     - low
     - None: `ring_shift` has +22.6 ns against its 20 ns budget.
     - Run 12's global-route timing.
   * - G5
     - Chain 8 and two clk_core chains now end in the arm, 2.2 to 3.1 mm from
       their scan ports.
     - low
     - None: run 10's longest scan-out wire was 3.7 mm and signed off.
     - Run 13: the scan shift passes on all nine chains, and the scan ports'
       worst setup is +2.416 ns (`scan_out[5]`).
   * - G6
     - `scan_en` reaches the ring's registers in the arm.
     - low
     - None: about +4.6 ns in the shift mode, +1.10 ns under the flow's
       stricter constraints.
     - Run 13's sign-off slack in the shift mode, +2.883 ns setup at the slow
       corner.
   * - G7
     - The clk_ring tree reaches from the west edge into the arm.
     - low
     - None: insertion 1.49 to 1.68 ns against the 3.0 ns limit, with less
       tree wire than run 10.
     - Run 13's clock arrival check: latest 2.051 ns, clk_ring 1.496 to 1.516
       ns.
   * - G8
     - The held configuration and status cross between the clocks.
     - low
     - None: both ends of every crossing path are inside the fence.
     - Run 13's crossings check passes.
   * - G9
     - The fence must hold the ring at the placer's density.
     - low
     - None: 53% at the start and 55.6% after placement.
     - Run 12's placement.
   * - G10
     - The return step moved the 40 weight registers into the band, and the
       incremental placement drew them back into the arm.
     - low
     - The weight registers join the fence by name, so the return step leaves
       them and the cut is deliberate.
     - Run 12's regions log: the fence holds the ring and the weight select.
   * - G11
     - The queue's words leave the arm's channel through the room's west
       column, where the first try overflowed.
     - low
     - The specification says so. The fence is dissolved after placement, so
       the ring's buffers no longer crowd that column.
     - Run 13's router ends with 0 violations, and the capacitance ECO's
       reroute too.
   * - G12
     - The overflow figure compared was the main route's, not the stage's
       end.
     - low
     - None: after the stage's last incremental reroute, run 12 reads 22
       (step b) and 13 (step c) against run 10's 26, so the comparison
       holds.
     - Run 12's global-route logs.
   * - G13
     - Revision B's pins and ECO rules on the new database.
     - low
     - None by geometry: the pins are unchanged and the drain's output
       registers sit nearer the corridor.
     - Run 14, revision B's sign-off by ECO on run 13, passes with 0.083% of
       instances added or moved.
   * - G14
     - The band's cell area quoted for run 12 did not match its placement.
     - low
     - The figure is taken out.
     - Not a layout change.
   * - G15
     - The specification described the ring in the arm while the flow's
       default built run 10's floorplan.
     - medium
     - The default is `FLOORPLAN_ARM = ring` in the same commit as the
       closure run.
     - Run 13 builds from the default and signs off.
   * - G16
     - The run record claimed a routed comparison that had not run.
     - medium
     - The record gives what ran at each step, and the routed comparison is
       run 13.
     - runs/12 and runs/13.
   * - G17
     - Row F7 is contradicted by the move.
     - low
     - F7 stands for run 08's floorplan. From run 12 on, the ring is fenced
       in the arm.
     - This table.
   * - G18
     - The floorplan check tests no keep-out or fence, so it would not see
       the ring leave the room.
     - low
     - The floorplan check has an item `arm` that holds every ring and
       weight-select cell to within 10 um of the fence and finds no core
       band cell inside it. Its self-test moves a lane register into the
       fence and a ring register into the band, and both are caught.
     - `make ci-floorplan`'s self-test passes on run 12's step c placement
       and on run 13's, and run 13's floorplan check passes its `arm` item.
   * - H1
     - The plan said that every gate enable is a register output or a few
       levels of logic. The warp lane's enables of the spill, deferred and
       request words (`second_keep`, `deferred_next`, `request_w0_next`,
       `request_w1_next`) are 17 to 21 levels of two-input logic, as deep as
       stage 4 itself, and each loses the gate's early clock and setup.
     - medium
     - The exact enables stay, because the routed layout leaves them room,
       and the plan now says how deep they are. `make gate-slack` times the
       enable of every gate at the slow corner on the routed layout, and
       sign-off's setup check times the same pins.
     - Run 15: the worst enable is `u_request_w0_gate` with +0.815 ns, the
       other three warp enables +1.336 ns or more. Sign-off setup +0.170 ns
       (revision A) and +0.259 ns (revision B), on other paths.
   * - H2
     - The output FIFO's entries kept `fifo_push`, which holds `pix_tready`,
       as their load select, so revision B's port path (its worst in runs 06
       and 14) would capture on gated branches that set the mean arrival
       from which the budget counts.
     - medium
     - Each entry is clocked and written on `product_valid_q` and the write
       pointer alone. A word written while the FIFO is empty and the beat
       bypasses it is never read, because the pointer stays. `pix_tready`
       now reaches only the pointers, the count, `outstanding_q` and the
       pixel register.
     - Every bench run and the latency runs pass unchanged, and equivalence
       of the netlist with the new RTL passes. Run 16 (revision B): setup
       +0.259 ns, against +0.145 ns in run 14.
   * - H3
     - The plan reports the skew between gated and free branches but sets no
       bound, and the worst setup path of run 13 and the worst hold path at
       the fast corner now run between gate branches.
     - medium
     - No separate skew budget. Sign-off times every path between branches
       in both modes at every corner with the propagated tree and 5% OCV, so
       a skew that breaks a path fails its slack. `make clock-arrival`
       reports the latest arrival and the port registers' spread, and `make
       gate-slack` the clock's arrival at each gate.
     - Run 15: setup +0.170 ns, hold +0.077 ns at the fast corner, clock skew
       0.482 ns and port skew 0.154 ns in sign-off's clocks check, latest
       arrival 2.639 ns against 3.0 ns.
   * - H4
     - The plan said every enable is low while a reset is asserted. The
       status snapshot gate is open during a core reset and in the cycle
       after it, and the ring's chain and held gates follow the ring's port
       inputs.
     - low
     - The plan says what holds: every gated flop resets asynchronously, so
       an open gate in reset changes no value, and the datapath's gates are
       closed in the first cycle after the core reset.
     - The four-state reset run (`make xsim`) passes 6 of 6 on run 15's
       netlist, and the reset bench run passes.
   * - H5
     - The crossbar's skid enable was named "word valid and entry written".
       Read as `incoming_valid` it holds the stall, and read as the pending
       write it holds the grants. Dropping the flops' own select as well
       would let a stalled request overwrite the head entry's ungranted word.
     - low
     - The plan names the enable (`req_valid`, the word's valid bit of the
       request register and `write_pointer_q`), and the entry words keep
       `incoming_any` as their load select.
     - The queue, heavy and backpressure bench runs, which stall the lanes,
       pass.
   * - H6
     - The bank's fetch enable was named "fill or drain read on port A". Read
       as `A_MEN`, a fill read dropped because it meets the port B write
       would not load the fetch stage, and the merge two cycles later would
       write stale data.
     - low
     - The plan names `read_request`, the request before the drop.
     - The overlap and seam bench runs, which merge into words in flight,
       pass, and equivalence with the RTL passes.
   * - H7
     - The table gave 1,366 flops for `config_ring`, every flop of the unit.
       The gated groups hold 1,227, and they and the row registers were
       already gated in release 1.1.
     - low
     - The table gives 1,227 and marks both rows (1.1).
     - This table and the specification.
   * - E1
     - The first tile after a core reset.
     - none
     - A core reset clears `tile_sent` and `late_wait_q`, and neither can
       rise before a `pix_tlast` beat is accepted, so that tile never counts.
     - The reset run of the patched bench checks that the first tile after a
       core reset does not count, and every run's port count restarts at
       each core reset. The reviewer's own drain harness (random tiles,
       `pix_tready` and resets, 1.5 million cycles a seed, three seeds)
       agreed with its reference in every cycle.
   * - E2
     - A core reset in mid-tile and the first tile after it.
     - none
     - The cut tile has no accepted `pix_tlast` beat, so `tile_sent` stays
       low and the next tile does not count.
     - The reset run's mid-tile phase, and the model's self-check "tile cut
       off by a reset".
   * - E3
     - `pix_tready` low on a tile's last beat.
     - none
     - `tile_sent` follows the acceptance, so the next tile is judged from
       the cycle after it.
     - The backpressure run's last-beat phase holds `pix_tready` low on last
       beats with the next tile ready before, during and after the hold
       (gaps of 0, 0 and 19 cycles).
   * - E4
     - A gap of exactly one cycle, and of none.
     - none
     - With the last beat taken in cycle t, a first beat valid in t+1 leaves
       `late_wait_q` low, and one valid first in t+2 counts in t+2.
     - The spill run's gap sweep (first beats 0 to 4 cycles late, failing
       unless gaps of exactly 0 and 1 both occur); an RTL copy that judged
       one cycle late failed only there.
   * - E5
     - The 128th late tile at saturation.
     - low
     - The RTL holds at 127, but no run of the frozen bench reaches 128
       late tiles, so a lost saturation would survive.
     - The overlap run sends 130 paused tiles and reads 126, 127 and 127.
   * - E6
     - A count that changes while the status handshake is in flight.
     - none
     - The new snapshot bits load only with the others on `snapshot_load`
       and are held while the request is high.
     - Every ring read of the patched bench accepts only a count that the
       bench held within the 2 us before the capture; the spill run reads
       59 ns and 2,027 ns after a late tile.
   * - E7
     - A ring reset alone with a nonzero count.
     - low
     - The plan said the next snapshot shows the core's count again. The
       core holds its snapshot through the ring reset, so the first one
       stored after the release dates from the reset's assertion, and the
       current count arrives about 1 us after the release. The plan, the
       specification and the interface description now say so.
     - The reset run's ring reset phase reads 0 right after the release and
       the count again after the snapshot age.
   * - E8
     - Scan shift through the chains that gain flops. The nearest chain flop
       would have put 14 new flops into chain 3, which holds the ring arm's
       `clk_core` flops, against the specification's balanced chains and
       the floorplan check's spread of at most one.
     - medium
     - The ECO spreads the 15 `clk_core` flops over the eight core chains,
       one or two each (1,160 and 1,161 flops), and the 14 `clk_ring` flops
       go into chain 8.
     - The floorplan check's chains, chain clocks and balance items and the
       scan shift of all nine chains with the ECO's chain report, on both
       revisions (runs 19 and 20).
   * - E9
     - Hold at a new flop on an existing leaf, fast corner, and at the
       existing sinks of a leaf that gains a sink.
     - low
     - The ECO repairs hold on the new nets and on every existing net that
       gains a load, and sign-off's hold at the fast corner judges the
       rest.
     - Sign-off's slack check on both revisions (runs 19 and 20) and the
       path report of `make eco-paths-eco1`, which times every group of new
       flops at both corners in both modes.
   * - E10
     - Revision B's `pix_tready` path to a new flop at 4.6 ns.
     - none
     - No new flop lies in the fanout of `pix_tready`: `late_wait_q` reads
       it only through `tile_sent`. The ECO taps `pix_tvalid` at its flop's
       output net, not at the port side of the output buffer.
     - The path report finds no timed path from `pix_tready` to a new flop
       on either revision, and sign-off's slack check passes on revision B.
   * - E11
     - Where `late_wait_q` and `tile_late` sit. `tile_sent` is 1.2 mm from
       the pixel register, and the pixel register's scan enable and reset
       nets already have 8 loads, the fanout limit.
     - low
     - `late_wait_q` is placed between `tile_sent` and the pixel register,
       and each new pin joins the copy of its signal with room for a load
       nearest to it.
     - Sign-off's electrical check (fanout, slew and capacitance) on both
       revisions.
   * - E12
     - The frozen bench fails "reserved status bits 207:201 read nonzero" in
       every run with a late tile, the heavy run included, and the plan had
       no bench patch.
     - medium
     - The ECO 1 bench patch replaces that check, in the patched copy only,
       with the count made at the pixel port.
     - `make eco1-bench` in CI and the bench check of runs 19 and 20; the
       patched bench fails 11 of 12 runs on the frozen RTL.
   * - E13
     - The plan named no equivalence, sign-off or project checks, and the
       four-state reset run never read the status bits.
     - medium
     - The plan's Verification section names them, and the four-state run
       now captures and shifts out the whole ring after reset.
     - Both ECO'd revisions' sign-off runs and project checks (runs 19 and
       20), and the four-state self-test, which sees the new ring readback
       item fail with either reset left out.
   * - E14
     - With every start cell locked, the fill cells leave no free site for
       the new cells.
     - low
     - The ECO removes the fill, legalizes the new cells and places the
       fill again.
     - Sign-off's placement check and `eco_instances_pct`, which counts no
       fill, on both revisions.
   * - E15
     - The specification's clock gating table gives 1,227 `config_ring`
       flops, which the ECO makes 1,248 under the same 8 gates.
     - low
     - The specification says so below the table.
     - This row and the specification.
   * - E16
     - In the first ECO trial the counter was placed mid-die, where its
       flops joined `clk_core` leaves that also clock gated groups. The long
       clock wires delayed a bank's gated group by about 1.1 ns and left a
       scan path there at -0.39 ns of hold.
     - high
     - New ring registers are kept inside the ring's fence before their leaf
       is chosen, no new flop joins a leaf that also clocks a gate or a
       macro, and each sits among its leaf's sinks.
     - The flow's hold after the ECO: +0.07 ns at the fast corner on revision
       A and +0.08 ns on B, and sign-off's slack check in runs 19 and 20.
   * - P1
     - Revision B's `pix_tready` meets 4.6 ns by 0.058 ns in run 22. The ECO
       moves the pin to the corridor's foot but leaves the port's input
       buffer and the cone's first gates where revision A had them, 367 um
       up the corridor, and the ECO's own repair stopped at +0.044 ns.
     - medium
     - Open: no further layout run was made for release 1.4. Letting the ECO
       move the input buffer and the cone's first gates to the south pin, and
       placing the latest pixel register bits at the region's foot, are the
       next steps.
     - Sign-off's setup/func/slow item of run 22 (+0.058 ns) and the run
       record's `pix_tready` rows.
   * - P2
     - The path from `drain_read_addr[1]` to bank 5's `A_MEN` (+0.364 ns at
       sign-off, +0.926 ns from `fill_valid[5]`) keeps two weak stages of
       release 1.3, slews of 1.84 and 1.22 ns into 142 and 162 fF. The
       setup repair stopped at its 0.35 ns margin on the flow's extraction,
       where the path reads +0.443 ns.
     - low
     - Open. The stage report (scripts/path_slews.tcl) times sign-off's
       own layout, extraction and constraints and lists every stage of each
       setup path under 0.3 ns at the slow corner, flagging slews over 1.0 ns
       (40% of the cells' 2.507 ns limit). This path is not among them. Both
       revisions share one weak stage there: on the span lanes' group column
       into the mesh rows (+0.260 ns), `_59016_` (a22oi_1) drives 112 fF and
       507 um of wire at 1.46 ns of slew and takes 1.29 ns. Revision B's 28
       `pix_tready` paths (+0.058 to +0.293 ns) stay under 0.64 ns of slew.
       Under 0.5 ns the report flags 17 drivers on 17 of 53 paths, this
       path's two among them. Sizing those drivers is the next step.
     - scripts/path_slews.tcl on the sign-off runs of runs 21 and 22 (modes
       func and shift), and sign-off setup/func/slow.
   * - P3
     - The plan's routed columns came from the flow's extraction, which
       differs from sign-off's by up to 0.18 ns either way (the span lanes'
       group column into the mesh rows: +0.411 ns in the flow, +0.260 ns at
       sign-off).
     - low
     - The plan names the extraction of each column, and the run record gives
       sign-off's figures of runs 21 and 22.
     - The run record and runs/excerpts/21_signoff_verdicts.txt.
   * - P4
     - The read path's budget and the read registers' strips (case 1).
     - low
     - No layout change: the slowest read, bank 0's `A_DOUT[2]` to
       `rdata_q[2]`, has +0.397 ns at sign-off with the macro clock 0.15 ns
       before the register's. The plan's text was corrected: the register
       sits about 190 um along the edge from its pin, and the enables'
       falling setup is about 0.46 ns.
     - Sign-off setup/func/slow of run 21.
   * - P5
     - The bank merge loop is not a class of its own in the report, and bank
       0's loop crosses 3 mm.
     - low
     - No layout change. The report's merge-loop class now runs from the
       bank's `rdata_q`, `last_write_data_q`, `older_write_data_q`,
       `merge_data_q` and three source selects to `last_write_data_q` and
       the macro's `B_DIN`, where it had shown the read path (+0.418 ns).
       On run 21's layout the loop has +0.676 ns with the flow's extraction
       and +0.642 ns with sign-off's, both from bank 0's `rdata_q[1]` to its
       `B_DIN[1]`, and +0.173 and +0.176 ns of hold at the fast corner.
     - scripts/path_classes.tcl (make path-classes-grade) on run 21's layout
       with the flow's and with sign-off's extraction, and sign-off
       setup/func/slow.
   * - P6
     - The arbiter's stall to every warp lane across the inner corner.
     - none
     - No change. The report's stall class (`stall_to_lanes`) now runs from
       the four `lane_stall` registers to the data and gate enable pins of
       the span lanes, the warp lanes and the mesh ingress's node registers,
       which the stall also holds. On run 21's layout its worst is lane 3's
       `node_top[114]`, +0.782 ns with the flow's extraction and +0.705 ns
       with sign-off's. The span lanes' worst is +0.867 and +0.947 ns (lane
       3's `group_column[2]`), the warp lanes' +0.947 and +1.014 ns, and hold
       at the fast corner +0.222 and +0.215 ns.
     - scripts/path_classes.tcl (make path-classes-grade) on run 21's layout
       with the flow's and with sign-off's extraction.
   * - P7
     - The crossing bound and the exceptions at 8.0 ns.
     - none
     - No change: the bound is a setting at 8.0 ns, the paths meet it by
       6.8 ns or more, and the false hold paths keep their reasons, which do
       not depend on the period.
     - Sign-off sdc, exceptions and constrained checks of runs 21 and 22.
   * - P8
     - Hold at the fast corner is +0.018 ns on both grade revisions, on
       `scan_in[0]` into bank 0's `rdata_q[22]` scan input, against +0.074 ns
       in release 1.3. The worst hold into an SRAM is +0.137 ns.
     - low
     - No violation, so no fix in release 1.4; a hold margin on the scan
       inputs' first flops would restore release 1.3's figure.
     - Sign-off hold/func/fast of runs 21 and 22.
   * - P9
     - Clock insertion against 3.0 ns.
     - none
     - No change: 2.489 ns by make clock-arrival-grade, 2.672 ns with sign-off's
       extraction and the late derate in the review's own timing.
     - make clock-arrival-grade and the sign-off clocks check.
   * - P10
     - Power at 125 MHz against 55 mW.
     - none
     - No change: 48.00 and 48.05 mW at sign-off (release 1.3's 44.33 mW
       scaled by 8.70/8.0 gives 48.21 mW).
     - Sign-off power check and goal of runs 21 and 22.
   * - P11
     - The bench passes at 8.0 ns, but its late-tile gap phase releases the
       next record a fixed count of core cycles after a ring read of fixed
       ring time, which leaves 51 core cycles at 8.0 ns against 208 at
       8.70 ns. The run fails below a period of about 7.8 ns.
     - low
     - Open: the bench is locked (ECO 1's bench patch), so the phase stays as
       it is; it passes at 8.0 ns.
     - The grade's bench check in runs 21 and 22 and in CI.
   * - P12
     - The plan named a run record and review rows that did not exist yet,
       and the specification's figures derived from 8.70 ns (the 512-cycle
       clear of 4.45 us, the read margin) stand unchanged.
     - low
     - The run record and these rows were written. The specification gives
       the figures derived from the period at 8.0 ns too: the 512-cycle clear
       (4.45 us, 4.10 us at 8.0 ns), the read data's room for wire and setup
       (less than 1.9 ns, less than 1.2 ns at 8.0 ns) and the warp lane's
       decision enables at their gates (0.8 ns or more, 1.2 ns or more on the
       grade's layout). The grade's plan gives its own read budget.
     - The specification, sections Refetch after a core reset, Clock gating
       and Floorplan, and scripts/gate_slack.tcl on run 21's layout.
   * - P13
     - The grade's first full sign-off runs failed only at record, because
       runs/signoff.csv had no rows for the grade.
     - low
     - The release run recorded them (runs 21 and 22).
     - runs/signoff.csv.

Review of the spare cells and ECO 2
-----------------------------------

Rows K1 to K15 are the findings of the review of the spare cell plan and of ECO
2 (document ECO 2: short meshes), made against the requirements, the release's
targets, the routed base with spares on both revisions, and the ECO 2 trials on
revision A: a first one that routed the touched nets in a session of their own,
a second one in an incremental global route (both on the first base with spares, and
both checked by sign-off's `rtl`, `equiv` and `frozen`), and the first run on the
final base that document ECO 2 reports. The mesh buffer control was run in a
bench of its own around the patched `mesh_ingress`, with a tile owner that
takes and releases meshes as `lane_dispatch` does and a check of every loaded
node against the rule of the specification's section Mesh and warp. Timing
figures are from the slow corner with 5% OCV unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - K1
     - The mesh buffer control, cycle by cycle, through every bench phase. A
       short mesh (100 beats) ends in cycle 1667 while tile 2 holds buffer 1.
       Both full bits are set from 1669 with the pointers apart, tile 2
       releases in 2769, buffer 0 is freed and takes the next mesh's first beat
       in 2770, and tile 3 takes buffer 1 in 2771. These are the cycles of
       release 1.4 behind a complete mesh. A release in the cycle of the last
       beat (1026) gives `mesh_ready` in 1027 and the take in 1028. A short
       mesh after the release (release 802, end 826) is taken in 828. Two short
       meshes in a row, a long mesh (420 beats) after a short one, a short
       first mesh after a core reset, a reset inside a short mesh and in the
       cycle after its end, and back-pressure during a short mesh (its first
       beats held 841 cycles behind a queued mesh) all behave as the document
       says.
     - none
     - No change. The equations of the document and the patch are the same and
       follow the rule. 40 random runs of 300,000 cycles (random lengths from 1
       to 420 beats, tile times, stream gaps and resets) compared 1.47 million
       nodes with no mismatch and no assertion failure. They reached the held
       case 7,046 times, the same-cycle case 13 times, the case after a release
       3,134 times and a short first mesh 386 times. Release 1.4's control
       fails the same bench at its first short mesh (tile 2 reads mesh 2 where
       mesh 1 is due).
     - ECO 2's bench patch with its directed phases against the patched model,
       and the three new assertions of `mesh_ingress` in every run.
   * - K2
     - Cases that the testbench's phases (document ECO 2, section Verification)
       leave open. The buffer's end comes 1 cycle after the port accepts
       `mesh_tlast` (2 with the skid entry full). The phase with a core reset
       and no `clk_core` edge between the last beat and the reset therefore
       resets before the end is taken in, which is the mid-mesh case again, not
       cycle t+1. A short mesh can end while the previous tile's mesh is ready
       but not yet taken, which takes the shared path with `buffer_taken` low
       (up to 4 times in each random run). The release in the cycle of the last
       beat is not forced, and `mesh_tready` is low only ahead of a short
       mesh's first beat. In the review bench a short mesh sent behind two
       queued meshes has its first two beats taken (head and skid entry) and
       then waits 841 cycles with `mesh_tready` low.
     - low
     - Done in ECO 2's bench patch: a core reset swept over the first four
       `clk_core` edges after the short mesh's last beat, a short mesh ending
       behind a mesh that is ready but not taken, a short mesh queued behind
       two held meshes (held 2,447 cycles after two beats), `mesh_tready` low
       inside a short mesh, and the last beat swept from 6 cycles before to 5
       after the previous tile's release. Each fails on release 1.4's control.
       The bench cannot see from the ports whether the end is taken 1 or 2
       cycles after the port.
     - ECO 2's bench patch, with a line per phase that names the path taken.
   * - K3
     - The reach from the buffer control to the mesh control cluster (72 spares
       and 16 tie cells at x 280 to 385 um, y 1183 to 1217 um) on the routed
       base with spares of 16:27 is 2 to 77 um from `node_index`, 11 to 70 um
       from `read_buffer`, 72 to 124 um from `write_buffer`, 212 to 278 um from
       `buffer_full` and 23 to 71 um from the SRAMs' `A_MEN` and `B_MEN` (the
       base of 15:29 gave the same within 10 um). `buffer_taken` sits by the
       dispatcher at (1432, 329) um, 1,905 to 1,981 um from the cluster and 140
       um from the queue and dispatch cluster. The cluster stands at the member
       nearest the median of 13 registers, 9 of them `node_index`, so it sits
       by `node_index` and away from `buffer_full`, which ECO 2 writes. The new
       data nets of `buffer_full` run 289 and 319 um in the second trial.
     - low
     - No timing change is needed at 8.0 ns. At 250 um the wire has 518 ohm and
       43 fF (the flow's signal RC), or 12 ps of Elmore delay (15 ps on Metal2
       alone, 4 ps on Metal4), and a nand2_1 drives it in 0.29 ns. The second
       trial, timed on its own extraction, has +0.505 ns (at `buffer_full[0]`)
       to +2.844 ns at the changed registers. Weight the anchor by the
       registers that hold the buffer state, and let the reach report list the
       buffer control registers as a group of their own (the whole mesh ingress
       has 2,312 registers at a median of 268 to 288 um).
     - scripts/spare_reach.py on both revisions, and ECO 2's timing at the
       changed registers.
   * - K4
     - The mesh control cluster stands in the 82 um channel between `u_buffer1`
       (up to y 1161.0 um) and `u_buffer0` (from y 1243.1 um). Both macros' pin
       rows face this channel, with their control pins at x 327 to 359 um, and
       the macros' 504 tie cells stand in it. The placement script's comment
       says that no cluster stands in such a channel. Cells fill only 23.1% of
       the channel (27.2% from x 250 to 450 um, 20.5% without spares), so the
       limit is tracks, not sites, and the global route shows no overflow
       there. ECO 2's first trial left 4,135 violations after 3 rounds of
       detailed routing (1,612 shorts, 2,298 off-grid shapes and 130 spacing
       faults on Metal2, 45 shorts on Metal3 and 50 off-grid shapes on Metal4).
       296 of them lie at (345, 1191) to (364, 1209) um, marked as more nets
       than tracks. The second trial, which lets the other nets move, closed
       the route with no violation.
     - low
     - Keep the second trial's route, which stops on any violation left.
       Correct the placement script's comment, or stand the mesh control
       cluster at the channel's mouth east of the macros (x about 700 um),
       where up to 350 um more wire costs about 0.02 ns.
     - ECO 2's route log (no violation left), and sign-off's drc and routing
       checks on both ECO 2 layouts.
   * - K5
     - A hold repair on a new net with no new cell. ECO 2's new paths need
       none. At the fast corner the second trial's changed endpoints have
       +0.271 ns (`mesh_complete`'s own loop) to +0.522 ns on its own
       extraction, and +0.225 ns to +0.333 ns without wire (the loop runs Q to
       nor2 to inv to D in 0.175 ns). The ECO script reads only the slow
       library, though, so the hold figures at which it stops (+0.715 ns and
       up) are not the fast corner's, and it has no repair step: the flow's
       hold repair inserts new buffers. The only hold cell is the spare
       dlygate4sd3_1 (0.28 to 0.32 ns at the fast corner and 0.61 to 0.69 ns at
       the slow corner, into 5 to 20 fF), 6 in the mesh control cluster and 4
       in each other. At a sink 250 um from its cluster it also adds about 500
       um of wire (86 fF).
     - low
     - Time the rewired layout at the fast corner in the ECO script and stop on
       hold under the 50 ps uncertainty. For a failing pin, wire the nearest
       free spare delay cell or buffer in series and time again, with no base
       cell resized. Stop with an error where no free delay cell is in reach.
       Release 1.5's script (runs 33 and 34) still timed the slow corner alone
       and had no repair step. Done after the release (document ECO 2, section
       Repair with spares): the script times both corners, keeps the flow's
       hold margin of 0.03 ns of slack, which counts the 50 ps uncertainty,
       wires a spare delay cell or buffer within 300 um in series, and stops
       with an error where none is in reach; a slew repair by spare buffers
       came with it. The release layouts need no repair (+0.271 ns at the fast
       corner) and rebuild unchanged (run 35).
     - Sign-off hold/func/fast and hold/shift/fast on both ECO 2 layouts, the
       ECO log's fast-corner lines (run 35), and the hold trial (run 36: a
       spare delay cell ahead of `mesh_complete`, +0.271 to +0.523 ns, and
       sign-off's rtl, equiv, frozen, slack, electrical, routing and
       parasitics passing on that layout).
   * - K6
     - A used spare flop's clock and scan chain, and the frozen clock tree. On
       the base of 15:29 `mesh_complete` took `spare_mesh_control_sdfrbpq_3`,
       clocked by `clknet_leaf_263_clk_core` (a leaf that also clocks
       `node_index[0]` and `node_index[7]`), with the mesh ingress's reset, in
       scan chain 0 between spare flops 1 and 5. On the base of 16:27 it takes
       `spare_mesh_control_sdfrbpq_1` on `clknet_leaf_246_clk_core`. The 82
       spare flops join their leaves before the tree is built, so the tree
       already counts them (2,078 clock buffers against release 1.4's 2,098).
       Using one changes no cell, place or sink of the tree.
     - none
     - No change, and no `except` entry is needed: sign-off's frozen check of
       both trials reads 0 changes on `clock_tree`. The core chains grew from
       1,160 and 1,161 flops to 1,170 and 1,171, the last chain from 673 to
       679.
     - Sign-off frozen (clock_tree), and the scan shift simulation through
       every chain on both ECO 2 layouts.
   * - K7
     - Revision B's `pix_tready` with `REVB_INPUT_AT_PIN` and the drain's
       output cluster (44 spares and 10 tie cells at x 3062 to 3104 um, y 151
       to 189 um). Timed alike (routed netlist, slow-corner SPEF, its SDC, 5%
       OCV), the base's revision B gives +0.134 ns, as the flow's own report
       does, against +0.153 ns for release 1.4's revision B. The input stage
       gains 0.12 ns: the pin's load falls from 61 to 9 fF, and pin to buffer
       output from 0.239 to 0.120 ns. The wire up the corridor now follows the
       first gates, though. An inv_8 drives 217 um, a nand4_1 switches at 0.595
       ns of slew, and the path runs 725 um against 640 um to `pix_tdata[3]` at
       y 389 um. The cone's middle cells stand beside the cluster (x 3037 to
       3040 um, y 189 to 193 um).
     - low
     - Partly fixed. Sign-off of the base's revision B reads +0.187 ns on
       `pix_tready`, against +0.058 ns for release 1.4. The ECO moves the input
       buffer and its one load, a hold buffer, to the pin; the first logic
       gates and the buffer chain behind them stay where revision A put them.
       Walking past the buffers to the first logic gates is the next step.
     - Sign-off setup/func/slow of the base's revision B, and its `pix_tready`
       paths in the run record.
   * - K8
     - The spares against the floorplan's 50% utilization. At placement the
       floorplan check reads 1.041 mm2 of cells in the 2.085 mm2 left by macros
       and halos, 49.9%, against 1.029 mm2 and 49.4% for release 1.4 (49.1% and
       49.8% of the rows in the flow's report). The 600 spares and 136 tie
       cells take 10,923 um2, 5,207 um2 of it in the flops. The 600 spares are
       1.03% of release 1.4's 58,098 cells without fill, or 1.27% with the tie
       cells.
     - none
     - No change: the check's band is 45 to 55%. The grade's plan should say
       that the spares count as placed cells.
     - The floorplan check (utilization) on the base with spares.
   * - K9
     - The spares and global-route overflow at the notch's south edge. The
       final overflow is 89 tracks on 88 gcell edges in release 1.4's base and
       75 on 75 in the base with spares. Neither has an overflowing gcell
       within 240 um of the edge (y 941.2 um, x from 1944 um), where the
       trapezoid and mesh pins are. No cluster stands within 320 um of it (the
       upper bank row's is nearest, at 325 um).
     - none
     - No change.
     - The global route's congestion report of both bases.
   * - K10
     - The spares and power against 55 mW. The 82 spare flops sit on ungated
       leaves, so their clock pins switch every cycle (16.7 fJ inside and 3.2
       fJ at the pin per cycle in the slow library, about 2.5 uW each at 125
       MHz). The gates and tie cells do not switch. Sign-off's power step on
       the base with spares sums to 48.35 mW, 0.418 mW of it in the spare flops
       and 0.07 uW in the spare gates and tie cells, against release 1.4's
       48.00 mW.
     - none
     - No change: 6.65 mW below the limit.
     - Sign-off power on both base configurations.
   * - K11
     - Antennas on long new nets. Without a diode the kit allows a cumulative
       metal area of 200 times the gate area: 242 um of minimum Metal2 on one
       nand2_1 input (0.2418 um2), 226 um on a flop's D and 109 um on a delay
       cell's input. The spare mix has no diode, and the router's antenna
       repair adds diode cells (80 in the base with spares). In the first trial
       `u_lane_dispatch.mesh_release` broke the rule with a Metal2 ratio of
       463.78 at four inputs, three of them spare gates. The second trial's 70
       nets pass the antenna check, but the ECO's own steps check no antenna.
     - low
     - Put antenna diode cells (sg13g2_antennanp, 5.4 um2) in every cluster, so
       that a metal-only ECO can wire them. Let the ECO route prefer a hop to
       Metal4 near the gate, run the antenna check after it, and stop on any
       violation.
     - An antenna check in ECO 2's route step, and sign-off's antenna check on
       both ECO 2 layouts.
   * - K12
     - Rerouted nets with wires on a frozen layer. Of the second trial's 70
       nets to route, `_34634_` (the old data net of `read_buffer`, which only
       loses its pin) has 286.4 um of Metal5 in the base, and `_34789_` (which
       gains a spare input) has 770 um of Metal5 and comes back as 1,096 um of
       Metal3. The layer script then lists Metal5 (3 polygons, 211.38 um2) and
       Via4 as changed, and sign-off's frozen check fails `layer/Metal5` and
       `layer/Via4` with the two nets' Via4 gone. The ECO script only prints
       the two nets. Its penalty on such nets also made the spares take
       `mesh_release` from the dispatcher's own flop at (1378, 370) um rather
       than from its buffered copy `net3535`, whose wire (35 um of it on
       Metal5) ends beside `buffer_full`, 250 to 300 um from the cluster. That
       added 2,018 um of wire (1,121 um Metal3, 844 um Metal4) to the base's 53
       um.
     - high
     - Fixed in the fourth attempt. A net that loses a pin is cut back to the
       branch that leads nowhere and keeps its Metal5 wires and Via4s. A net
       that gains a pin keeps its wiring: the router routes a net with wire
       above its top layer anew, so its top layer is Metal5, and blockages on
       Metal5 over the change's region, one spacing off the shapes there,
       leave no room for a new wire (document ECO 2, section Routing and
       masks). Sign-off's frozen check passes Metal5 and Via4 on both
       revisions (runs 33 and 34), and the layer script lists neither.
     - Sign-off frozen (layers) and scripts/compare_layers.py on both ECO 2
       layouts.
   * - K13
     - Metal1 is frozen, but every rewired spare pin is a Metal1 pin reached by
       a Via1, and sign-off's frozen check counts a Via1 as a Metal1 change.
       Its check of the two trials fails `layer/Metal1` with 47 and 48 changes
       (52 in the run that document ECO 2 reports), each a Via1 gone from or
       new at a rewired pin (the first `_34634_`, Via1_YY gone at (582.72,
       1189.86) um). The masks do not change there: of the 212 Via1 that the
       first trial added in the edit window (x 0 to 760 um, y 1100 to 1300 um),
       none reaches beyond the cells' own Metal1 (Via1_YY's Metal1 is 0.21 by
       0.29 um). The layer script errs the other way round. It counts a layer
       as changed when a placed cell that holds it is added or moved, and the
       GDS holds each via as a cell (`VIA_Via1_YY` holds Metal1, Via1 and
       Metal2, 119,482 of them in the base). A copy of the base's GDS with one
       more `VIA_Via1_YY` laid turned by 180 degrees over an existing one, the
       same shapes, is reported as changed on Metal1, Via1 and Metal2.
     - high
     - Fixed. The layer script compares each layer's merged shapes over the
       whole hierarchy. The base now gives every spare gate's output a via and
       a Metal2 stub (flow/spare_stubs.tcl), the via on a pin that changes net
       passes in place to the net that takes it, nets with a via off the Metal2
       tracks are held, and the make step runs the change again, taking last
       the spares on which the router moved a via from Metal1. Sign-off's
       frozen check passes Metal1 and Via1, now frozen too, on both revisions
       (runs 33 and 34), with no `except`, and the layer script lists Metal2
       to Metal4 and Via2 and Via3 alone.
     - Sign-off frozen (layers) on both ECO 2 layouts, and
       scripts/compare_layers.py on that GDS copy (no layer listed, as seen)
       and on a copy with one Metal5 box more (Metal5 listed), and on ECO 2's
       GDS.
   * - K14
     - The mix of the mesh control cluster. ECO 2 maps to 35 gates, 17 of them
       NAND2 (document ECO 2 counts the 20 cells of the resynthesized cone),
       and one flop. On the base of 16:27 it takes 36 of the cluster's 72
       cells, among them all 12 nand2 and all 6 a21oi, 6 of them as NAND2 with
       `B1` low. No NAND2 or A21OI is left beside the mesh buffer control, as
       the document says, and the mesh rows cluster is about 1.1 mm away. The
       mapping with every spare type (14 nand2 and 5 a21oi) is already one
       NAND2 short in this cluster.
     - low
     - Derive the mix from ECO 2's mapped cones with a stated margin, so that
       the mesh control cluster keeps at least ECO 2's own count of each
       function free after it.
     - ECO 2's report of the spares left in each cluster.
   * - K15
     - Base nets moved by the ECO route. Document ECO 2 (section Checks)
       reports that the route moved two other nets to make way on revision A
       (three on B), and that revision A's setup slack fell from 0.352 to 0.201
       ns at the mesh row sums (`u_mesh_ingress.gen_row[*].sums[594]`), where
       the changed registers' own paths have +0.339 ns and more by the ECO's
       estimate. Sign-off counts 71 and 72 nets rerouted.
     - low
     - No violation, but the ECO's cost falls on base paths that it does not
       report. Let the ECO script list the base nets that the router moved with
       their slack before and after, and hold the nets of paths under 0.3 ns of
       setup slack as special wiring during the route.
     - The ECO log's list of moved nets, and sign-off setup/func/slow on both
       ECO 2 layouts.

Review of the northwest derivative's plan
-----------------------------------------

Rows D1 and D2 are the findings of the review of the derivative's draft plan
and limits, which put the block in a slot 2.60 mm wide; both were fixed before
the limits were locked. Rows N1 to N8 are the findings of the review of the
derivative's floorplan plan (document The northwest derivative), made before
its first layout against the requirements, the plan, its generator and the
generated floorplan. No layout of the derivative existed then, so the timing
and area figures of N1 to N8 were measured on release 1.5's routed base with
spares (flow extraction, slow corner, revision A's budgets, with the
derivative's budgets taken as 0.8 and 1.1 ns less slack) and read against the
derivative's geometry. The derivative also takes up rows K11 (antenna diodes
in every cluster) and K14 (the mix from ECO 2's cones with a margin); its
spare mix is in the document's section Spare cells.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - D1
     - Eight banks cannot face one core band in a 2.60 mm slot: four banks in
       a row take 2,741.96 um, so a third bank row would stand in the arm, and
       its grant and drain-address paths to `A_MEN` would cross a macro row.
       Rotating the macros breaks the grid.
     - high
     - The slot is 3.00 mm wide, both bank rows hold four banks and face one
       core band, and the macros stay unrotated.
     - The floorplan check's macros and orientation items, and the first
       placements' congestion (run 38).
   * - D2
     - The draft limits held neither the slot's width nor the utilization: a
       die of 2,800 x 1,740 um passed the area goal, and one of 2,600 x 1,903
       um at 48.3% passed the released floorplan check (45 to 55%).
     - medium
     - The limits hold `die_width_um` to 3,000 and the bounding box to
       4.90e6 um2, and the derivative's floorplan check holds utilization to
       50% within one point.
     - Sign-off's goals on the derivative, and the floorplan check's self-test,
       which fails it on an outline one point off (48.90%).
   * - N1
     - The mesh buffers' read side to the row sums had no class and grows by
       about 0.5 mm: +0.375 ns in release 1.5 and +0.222 ns with ECO 2, with
       the farthest read register 1.42 mm from the gap's foot in the
       derivative against 0.92 mm.
     - high
     - The class is added (`mesh_read_to_row_sums` in `make
       northwest-path-classes`), and the entry stage (`read_buffer`,
       `node_previous`, the adder and the sums' heads) is held in the pocket
       above the mesh gap (flow/northwest_regions.tcl). No RTL change.
     - The class on run 38h's routed layout (+1.410 ns, flow extraction) and
       sign-off's setup/func/slow and path slews on run 39.
   * - N2
     - The `pix_tready` budget left out setup and the clock's lead: about 2.5
       ns, not 3.1, and release 1.5's output stage would take 3.14 ns
       (-0.628 ns at 4.6 ns); revision B met it only through its ECO's input
       buffer at the pin.
     - medium
     - Budgets are given from the pin to the data pin after setup and clock
       lead. The derivative's flow times 4.6 ns from synthesis on, so its
       repair shortens the path; only the output stage is held at the pins,
       and the gather stays free.
     - The `pix_tready` class at placement, global route and routed (+0.451
       ns in run 38h), and sign-off's setup/func/slow.
   * - N3
     - The upper bank row stood 3.25 um under the notch edge, so the halos of
       B4 and B5 left the die, B5's entered the ingress strip, and the free
       area counted 7,965 um2 outside the die (50.2% reported, 50.0% true).
     - medium
     - The inner corner's height includes the halo, the generator clips halos
       to the L and stops where one crosses the notch's edge.
     - The floorplan check's strip, halos and utilization items.
   * - N4
     - The stall and group-column paths were described wrongly: the stall goes
       to the crossbar, the lanes and the node registers, not to the ingress,
       and its worst endpoint is a node register; the group column selects the
       row sums in the band and does not reach the mesh buffers' address; the
       node rows are 2 x 4 x 34 bits.
     - low
     - The document's paths and bus list are corrected.
     - The stall and lanes-to-mesh classes with their worst endpoints (run
       38h: +0.812 and +0.367 ns).
   * - N5
     - The cell area of 1.042 mm2 was called measured but was release 1.5's
       figure with the new spares, and the settings cited a run that did not
       exist; the floorplan-dependent repair (about 78,000 um2) dwarfs the
       21,000 um2 of one point.
     - low
     - The first placement measured 1.053 mm2 (run 38a, 50.75%), and the
       outline was derived again from it before the layout went on.
     - The floorplan check's utilization item on every placement and in CI.
   * - N6
     - The ring's fence figure was low: release 1.5's fence held 0.106 to
       0.114 mm2, so the derivative's fence runs at 63 to 68%, its densest
       region.
     - low
     - The figure is corrected. The fence keeps the strip's full height above
       the pocket.
     - The floorplan check's ring item, and the congestion at global route.
   * - N7
     - The farthest point from a feed is 156.5 um (VDD) and 150 um (VSS), not
       under 110 um; the drop that adds is under 0.4 mV.
     - low
     - The figure is corrected.
     - Sign-off's `ir` on the derivative.
   * - N8
     - The build's floorplan was older than the committed generator (stream
       pins at 2.1 um pitch, 13 beside the fence).
     - low
     - The floorplan stage hashes the generator, its hook and its region
       script (FLOORPLAN_SCRIPTS), so a change to any of them redoes it.
     - The floorplan check's pins and pin order items against the record.

Rows S1 to S7 are the findings of the review of the single-port derivative's
plan (architecture, section The single-port derivative), made by one reviewer
with no part in the plan before anything was built, against the requirements,
the plan, the northwest derivative's floorplan document, the mesh ingress RTL
with ECO 2's patch, the northwest generator and the kit's data for both 512x32
macros. The plan was fixed before the derivative's limits were locked.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - S1
     - A proof of the one-port rule on the mesh ingress alone is false: with
       `row_load_valid`, `mesh_take` and `mesh_release` free, a beat accepted
       in the cycle of a row load leaves `write_buffer` and `read_buffer` both
       0 with `node_write` and `load_active` high, and a release during a fetch
       turns the row's remaining reads onto the buffer being written.
     - high
     - The property is proved on the dispatcher and the mesh ingress together,
       with every other input free, the dispatcher's three guarantees asserted
       beside it, and the rule stated at each single-port macro's enables in
       its wrapper (`sram_1p_512x32`).
     - `make single-port-property` (13 of 13 assertions proved unbounded) and
       its self-test, in which a dispatcher that releases with a row load in
       flight fails the rule at both macros; both run in CI. The wrapper's
       assertion fires in every bench run of the derivative's RTL.
   * - S2
     - The arm's freed room (about 0.15 mm2 in two pieces) cannot take the mesh
       rows: their 1,836 sum bits and the lanes' selectors need more, and
       about 320 nets would then cross the mesh gap's 298 tracks, where the
       northwest derivative's runs 38c and 38g overflowed.
     - high
     - The mesh rows stay in the core band, planned at about 64% full (document
       The single-port derivative), and the first run was a trial floorplan,
       placement and global route judged before any later stage.
     - Runs 41a to 41f (runs/41_single_port.rst): the band at 62.7% after
       placement, 529 tracks over at global route at the mesh gap's foot,
       latest clock arrival 2.797 ns, setup +0.336 ns.
   * - S3
     - The released northwest generator gives all twelve macros the two-port
       size and makes the notch 40% of the height, so it rebuilds release
       1.6's outline or lowers the notch to about 622 um, 24 um short of the
       DDR and fetch block; its macro placement stops at "found 10 of 12
       macros".
     - high
     - A generator of the derivative's own (flow/single_port_floorplan.py)
       sizes each macro from its master's LEF, fixes the notch at 1,200 x
       646.38 um and derives the band from the free area; the macro placement
       finds both masters by query and refuses a macro on the wrong master.
     - The derivative's floorplan check (notch, masters and utilization items)
       and its self-test, which fails a swapped master either way, the notch 1
       um off and an outline one point off.
   * - S4
     - The requirements list every macro as two-port 512x32, and the
       derivative's two mesh buffers are single-port.
     - high
     - None to the requirement, which stands for the main block's layouts
       with twelve two-port macros. The derivative is a separate part, and the
       specification's section The single-port derivative states the departure
       and its reason.
     - The specification's section and the derivative's structure file, which
       names both masters; sign-off's structure and macros checks.
   * - S5
     - A fallback that lets the fetch go first when the rule breaks returns a
       mesh that is still loading or two meshes old, the undefined tile that
       ECO 2 removed.
     - low
     - No fallback. The wrapper selects the write address only while it
       writes, and the property check shows the case cannot be reached.
     - The property check of S1.
   * - S6
     - The plan called 4.75e6 um2 the main block's bounding box; the main block
       measures 4.7397e6 um2, and 4.75e6 um2 is its goal.
     - low
     - The plan and the limits call it the main block's goal; the expected box
       of 4.69e6 um2 (4.663e6 to 4.747e6 um2 at 51% to 49%) fits under it.
     - Sign-off's `goals` on the derivative's layout (4.6948e6 um2).
   * - S7
     - The single-port macro has an `A_DLY` input that is neither a BIST pin
       nor in the plan's pin list, so it would float.
     - low
     - The wrapper ties it to 1, as the two-port wrapper does.
     - Sign-off's structure and LVS checks on the derivative.
