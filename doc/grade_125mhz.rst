The 125 MHz speed grade
=======================

The 125 MHz speed grade of Bancroft-RAS is release 1.3's function, `late_tiles`
included, closed again with `clk_core` at 8.0 ns on the outline, pins, pin
order, power grid and feed points that the top already holds. Revision B of
the grade is revision B's ECO run on the grade's routed revision A. This
document is the grade's plan: its budgets, derived from the kit's Liberty, the
path classes of its first placed and routed runs, and how each class is
closed. The review of the plan is in the design review (rows P1 onwards).
Figures name the run that made them (runs/21_speed_grade_125mhz.rst). The
routed columns of the table below are the flow's own extraction, which reads
up to 0.18 ns off sign-off's either way; sign-off's figures are in the run
record.

What changes and what stays
---------------------------

* The period of `clk_core` in mode func is 8.0 ns, and so is the longest
  crossing delay. Every other target of the specification stands: the
  uncertainty (0.26 ns setup, 50 ps hold) and the 5% derates, the port budgets
  (3.5 ns on revision A; 4.3 and 4.6 ns on revision B), the ring and scan shift
  at 20 MHz, clock insertion of 3.0 ns or less, 50% utilization of the free
  area, IR drop of 3% per rail, Metal1 to Metal5 for signals, the die bounding
  box of 4.75e6 um2, 55 mW on the sustained workload (now at 125 MHz), fill
  of 20 and drain of 8 pixels a cycle, and the latencies of 9 and 5 cycles.
* The function is release 1.3's: the grade is built from the copy that ECO 1's
  patches make (`eco/rtl.patch`, `eco/tb.patch`, `eco/model.patch`), with
  `grade/design.patch`, which gives the copy's design description `clk_core`
  at 8.0 ns, so that the bench runs with `+period_ns=8.0`. The copy is
  `build/grade125` and the layout's build folder `build/bancroft_ras_125mhz`.
  No RTL change was made for timing: none of the reports below asked for one.
* The constraints take the core period and the crossing bound as settings
  (`CORE_PERIOD_NS`, `CROSSING_BOUND_NS`), 8.70 ns by default. The grade's flow
  settings (`flow/grade_125mhz.mk`) and sign-off configurations give 8.0.
  Releases 1.2 and 1.3 are built with the defaults, and their routed DEFs and
  netlists rebuilt from the grade's first commit were byte-equal to those of
  5e340f2 (run 21, step 1).
* The outline, pins, pin order, grid and macro placement are release 1.2's:
  the floorplan script is unchanged, and the feed points of the IR check are
  the committed ones. Macros did not move, because no report gave a reason.

Budgets from the kit's Liberty
------------------------------

All figures are the slow corner (1.08 V, 125 C) of the SRAM
`RM_IHPSG13_2P_512x32_c2_bm_bist` and of the standard cells, read from their
Liberty tables over the whole table range, and the 5% late derate of the
specification on top where the text says so.

SRAM read path
   `A_DOUT` and `B_DOUT` come 6.555 to 6.864 ns (rising) and 6.446 to 6.726 ns
   (falling) after the clock; at the clock slews (0.06 to 0.09 ns) and the
   loads (one buffer) of the layout, 6.56 to 6.70 ns, or 6.89 to 7.04 ns with
   the derate (run 21b: 6.957 ns from bank 5's clock pin to its `A_DOUT[0]`).
   The read register (`sg13g2_sdfrbpq_1`) takes 0.32 to 0.34 ns of setup, and
   the uncertainty 0.26 ns. A read thus takes 7.5 to 7.6 of the 8.0 ns, and
   leaves 0.4 to 0.5 ns for the wire from the pin to the register and for a
   register clock earlier than the macro's.

SRAM inputs
   `A_MEN`, `A_REN`, `A_WEN` and the `B_` twins have a setup of -0.21 to 0.85 ns
   (rising) and -0.08 to 0.97 ns (falling) over the table, growing with the
   input's slew and falling with the clock's: about 0.3 ns at the clock slews
   of the layout and input slews under 0.2 ns, 0.5 ns at 0.5 ns of input slew
   and 0.85 ns at the table's end. Address, data and mask pins need less
   (their setup is below 0). Their hold reaches 0.91 ns (enables) and 1.38 ns
   (address), which is why the flow holds the SRAM clock pins to 0.15 ns of
   hold uncertainty (`SRAM_HOLD_UNCERTAINTY`, release 1.2). An enable path
   therefore has 8.0 - 0.26 - 0.3 to 0.5 = 7.2 to 7.4 ns from its launch clock
   to the pin, plus the macro clock's lead over the launch register's, and a
   driver whose slew stays under 0.3 ns keeps 0.2 ns of it.

The window of the macro clock
   Let d be the macro's clock arrival minus that of the registers facing it.
   The read path's slack is 0.4 to 0.5 ns minus the pin-to-register wire minus
   d, and the input path's grows with d. The two budgets meet at d = 0 with
   about 0.4 ns on the read side, if the input paths leave 0.4 ns too. The
   tree builder gives each SRAM clock pin a leaf of its own, balanced to the
   registers within the skew bound of 0.2 ns that the flow gives it
   (`CTS_ARGS -max_skew 0.2`). In release 1.3's settings at 8.0 ns (run 21a)
   the SRAMs came 0.08 to 0.48 ns before their launch registers and 0.00 to
   0.33 ns before their read registers; the grade's tree (run 21b) put them
   0.26 to 0.46 ns before the launch registers and 0.15 to 0.28 ns before the
   read registers. A macro clock that early helps every read and costs every
   input path as much; the input paths had the room once their drivers were
   sized (below), and the read paths kept 0.36 ns or more, so the grade keeps
   the tree that the builder makes and moves no macro clock by hand. Moving
   them later would take from the read side, which has the least to give, and
   bring the inputs' 0.9 to 1.4 ns of hold closer at the fast corner.

Read registers
   The registers that take each SRAM's read data stay in a strip of three rows
   along the macro's pin edge (flow/regions.tcl, release 1.2). The strip runs
   the macro's width, so a register can sit up to about 190 um along the edge
   from its pin (bank 0's `rdata_q[2]`, the slowest read at +0.397 ns at
   sign-off).

Synthesis
   The synthesis script and options are release 1.2's; only the period in the
   constraints changes. At 8.0 ns, synthesis estimates the clock met with 0.03
   ns to spare on its own layout estimate (its FLOW-040 note), with the latest
   path in the warp lane's stage 2 to stage 3 (weight multiply and rounding);
   the ideal-clock slack it prints (-1.324 ns, -1.348 ns at 8.70) does not
   count the tree or the repairs. The logic that repair must shorten is the
   fan-out of long wires with weak drivers: the crossbar's grant into the
   banks' `A_MEN`, the mesh rows and the span lanes' group column into the
   mesh, and `pix_tready` into the pixel register.

Path classes at 8.0 ns
----------------------

Worst setup slack of each class at the slow corner, in ns (make
path-classes-grade, scripts/path_classes.tcl). Run 21a is the grade's copy
laid out with release 1.3's flow settings; its placement is timed with ideal
clocks and estimated wires, its routed layout with the flow's extraction and
the built tree. Run 21b is the grade as released, with the drain's output stage
in the southeast corridor and the setup repair on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Class
     - 21a placed
     - 21a routed
     - 21b routed
     - Worst path in 21b
   * - SRAM read data to the read registers
     - +0.084
     - +0.357
     - +0.418
     - bank 0 `A_DOUT[2]` to `rdata_q[2]`
   * - SRAM inputs (enables, address, data)
     - +1.447
     - -0.297
     - +0.373
     - `fill_valid[0]` to bank 0 `A_MEN`
   * - Crossbar grant to a bank's `A_MEN`
     - +1.447
     - -0.297
     - +0.373
     - `fill_valid[0]` to bank 0 `A_MEN`
   * - Bank merge loop (with same-address forwarding)
     - +0.084
     - +0.357
     - +0.418
     - its worst path is the read path above
   * - Arbiter stall to the warp lanes across the inner corner
     - +2.075
     - +0.317
     - +0.947
     - `lane_stall[0]` to `req_w0_data[28]`
   * - Mesh rows to the lanes
     - +0.418
     - +0.858
     - +0.713
     - `node_top[104]` to `stage3_rounded_x[8]`
   * - Inside the mesh ingress (span lanes' group column to the mesh rows)
     - +0.321
     - -0.172
     - +0.260
     - `group_column[0]` to `node_top[108]` (sign-off)
   * - Trapezoid and mesh stream ports (3.5 ns)
     - +2.400
     - +1.614
     - +1.390
     - `mesh_tvalid` to `mesh_tready`
   * - `pix_tready`, revision A (3.5 ns)
     - -0.259
     - -0.114
     - +0.402
     - `pix_tready` to `pix_tdata[1]`
   * - `pix_tready`, revision B (4.6 ns)
     - 
     - -0.369
     - +0.058
     - `pix_tready` to `pix_tdata[20]` (sign-off)
   * - Pixel outputs (3.5 ns)
     - +1.978
     - +1.700
     - +3.426
     - `pix_tlast`
   * - Crossings (8.0 ns bound)
     - +6.998
     - +7.108
     - +6.826
     - `held_q[111]` to `update_capture_q[111]`

The 21a placed column is before timing repair; the routed columns are after
all of the flow's repairs. The classes' hold at the fast corner, and each
class at both corners, are in the run record.

How each class is closed
------------------------

Weak drivers on long wires (SRAM inputs, mesh ingress)
   In run 21a the flow's repair met setup with +0.248 ns at global route, and
   the routed layout's extraction missed by 0.299 ns. The worst path, the
   grant `fill_valid[4]` to bank 4's `A_MEN`, had three stages over 1 ns of
   slew (1.00, 1.24 and 1.17 ns), each a 1x or 2x cell driving a long Metal2
   or Metal3 wire that global routing had estimated lighter. A new flow stage,
   run by the grade alone (`ECO_SETUP_MARGIN = 0.35`, flow/eco_setup.tcl),
   repairs setup on the routed layout's own extraction at the slow corner, by
   sizing and buffering only (no cell of the layout moves, no buffer is
   removed and no logic is rebuilt), legalizes the changed cells among the
   locked others and routes only their nets again. In run 21b it sized 33
   cells and took the flow's worst slack from -0.754 to +0.357 ns. It stops
   at its margin on the flow's extraction, so stages that the margin does not
   reach stay: bank 5's `A_MEN` path keeps two stages of 1.84 and 1.22 ns of
   slew at +0.364 ns of sign-off slack (design review, row P2).

`pix_tready` (both revisions)
   `pix_tready` steers the pixel register, the FIFO's read pointer and count
   and the bypass of the product register in the cycle it arrives. In run 21a
   those sat up to 0.7 mm from the pixel pins. The grade holds the drain's
   output stage (the pixel register, the FIFO's pointers, count, entries and
   their clock gates, the product register, `tile_sent` and `late_wait_q`; 317
   cells) in a region at the foot of the southeast corridor, x 3062 to 3238 and
   y 120 to 400 um (`DRAIN_OUTPUT_REGION`, flow/regions.tcl): 0 to 280 um from
   revision A's pins on the east edge (y 370 to 508 um) and 120 to 400 um from
   revision B's at the corridor's foot. Revision A's `pix_tready` went from
   -0.114 to +0.402 ns, and revision B's ECO, unchanged, meets 4.6 ns with
   +0.058 ns at sign-off (-0.369 ns in run 21a).

Crossings
   The handshakes' request and acknowledge levels pass `sync_cell`, and the
   data they qualify is held from the request until the acknowledge, so their
   correctness does not depend on the ratio of the periods (specification,
   sections Configuration transfer and Status snapshot). The core's 6-cycle
   watch window of a configuration request is 48 ns at 8.0 ns against 52 ns at
   8.70 ns, and still spans the 2 to 3 cycles in which the core's
   synchronizer passes a fall of the request. The bound is one core period, now 8.0 ns,
   which the paths meet by 6.8 ns or more.

Revision B
----------

Revision B of the grade is `flow/eco_revb.tcl`, unchanged, run on the grade's
routed revision A (make grade): the pixel pins move to the east half of the
south edge, clock buffers stay, and it adds or moves 0.052% of the instances
(12 added, 18 moved, in run 21b). Its sign-off configuration freezes ports,
logic, clock tree and outline against the grade's revision A DEF, and its
equivalence is proved by the sign-off's equiv check against the grade's RTL.

What is not planned
-------------------

* No RTL change: the latency paths of 9 and 5 cycles gain no stage.
* No macro move and no hand-set macro clock: see The window of the macro
  clock.

Spare cells
-----------

The grade's base with spare cells is the grade's layout with a cluster of
unused cells beside the control logic of every unit, so that a later change
of function can be made in the metal layers alone, by rewiring spares. It is
built from the grade's copy with the grade's settings and `SPARES=1`, in a
build folder of its own:

.. code-block:: text

   make FLOW_BUILD=build/bancroft_ras_125mhz_spares DESIGN_JSON=build/grade125/design.json \
     SPEED_GRADE=125mhz SPARES=1 SIM_BUILD=build/sim/spares CI_BUILD=build/ci/spares gds revb

`SPARES` is empty by default. Every line that the variant adds to the hooks
and to the flow's make include does nothing while it is empty, and the stage
hashes take the variant's settings (flow/spares.mk) only where it is set, so
releases 1.2 to 1.4 are built as before. Revision B is revision B's ECO run on
this base's routed revision A, as for the grade.

Count and mix
   Release 1.4's routed revision A holds 58,017 standard cells besides fill,
   and about 1% of that (580) is set aside. The variant places 13 clusters: 12
   of 44 cells and one of 72 at the mesh ingress's buffer selection, where the
   short-mesh change lands. That is 600 spare cells (1.03%), with 136 tie cells
   to hold their inputs. A standard cluster holds 6 scan flops for new state,
   8 NAND2, 8 NOR2 and 6 inverters for any small function, 4 AOI21 for enables
   merged into a register's next value, 2 MUX2 for a select or a hold, 2 XOR2
   for a compare or a toggle, 4 buffers to drive a long rewired net, and 4
   delay cells (`sg13g2_dlygate4sd3_1`) to mend hold on a rewired path. The
   mesh cluster holds 10 flops, 12 NAND2, 12 NOR2, 10 inverters, 6 MUX2, 4
   XOR2, 6 AOI21, 6 buffers and 6 delay cells. The mixes are the
   `SPARE_MIX` and `SPARE_MIX_MESH` settings.

Placement
   flow/spares.tcl runs in the global placement hook, before the scan stitch.
   It finds each unit's registers by their instance names, takes the median of
   their placed positions and anchors the cluster at the unit's register
   nearest that point, so that the cluster always lands in placeable area
   among the unit's own cells. The cells are laid out in a block 50 um wide
   around the anchor (`SPARE_CLUSTER_WIDTH`), and detailed placement
   legalizes them with the rest. A cluster whose anchor stands in a region
   (the record landing, the drain's output stage, the ring's fence) joins
   that region's group, so that legalization keeps it inside. The mesh
   ingress gets two clusters, because its buffer selection stands beside the
   mesh SRAMs in the north arm and its row registers 750 um away in the core
   band.

.. list-table:: Clusters, with the centre of their cells on the routed layout
   :header-rows: 1
   :widths: 18 44 16 22

   * - Cluster
     - Registers that place it
     - Centre (um)
     - Cells
   * - queue_dispatch
     - queue's output buffer and counts, the dispatcher
     - 1446, 482
     - standard
   * - mesh_control
     - `write_buffer`, `read_buffer`, `buffer_full`, `node_index`
     - 328, 1202
     - mesh
   * - mesh_rows
     - `node_top`, `node_bottom`, `node_previous`, the read control
     - 712, 461
     - standard
   * - lane0 to lane3
     - each lane's span and warp registers
     - 1191, 348; 2043, 495; 2880, 480; 3061, 578
     - standard
   * - crossbar
     - the arbiter's priority masks, pending bits, pointers and stalls
     - 2557, 416
     - standard
   * - banks_lower
     - merge, forwarding and fetch registers of banks 0 to 3
     - 2140, 276
     - standard
   * - banks_upper
     - merge, forwarding and fetch registers of banks 4 to 7
     - 2306, 605
     - standard
   * - drain
     - the drain's read control (access, address, fetch, hold, word)
     - 2639, 495
     - standard
   * - drain_output
     - the output FIFO's pointers and count, the pixel and product valids
     - 3074, 174
     - standard
   * - ring
     - the configuration ring, on `clk_ring`
     - 1709, 1263
     - standard

Spare flops
   Each spare flop is `sg13g2_sdfrbpq_1`, the flow's scan flop. Its `CLK` is
   joined to the root net of `clk_core` (`clk_ring` for the ring's cluster)
   before the clock tree is built, so the tree builder clocks it from a leaf
   like any other register and a later ECO flop needs no clock edit. It joins
   the scan chains, which are stitched by location after it is placed, with
   `SCE` on the unit's own scan enable net, so that the chains keep their
   balance of one flop and their shift test covers the spare. `RESET_B` is on
   the reset net that most of the unit's registers on the cluster's clock
   use, so that a spare flop resets with its own domain. The ring's unit
   also holds `clk_core` registers on the core's reset, and a `clk_ring`
   spare on that reset is an unlisted crossing, which sign-off's crossing
   check failed in the first trial. `D` is tied low. An ECO therefore rewires
   only `D` and `Q`. A flop that is dont_touch stops the tree builder
   (ODB-0370), so the flops stay free until the tree is built and the clock
   tree hook then sets dont_touch on them.

Spare gates
   Every input of a spare gate, and the `D` of every spare flop, is tied low
   by `sg13g2_tielo`, eight inputs to a tie cell at most (the library's
   default fanout limit). Outputs drive nothing, but each carries a stub
   (below). Gates and tie cells are set
   dont_touch when they are created, so that the repairs neither size,
   buffer nor remove them, and revision B's ECO, which releases its own holds
   after each repair, sets them again.

Stubs on spare outputs
   A spare gate's output has no via in a layout routed without it, and a
   change in metal that uses the gate would have to add a via from Metal1,
   a mask of the base. The route stage of the variant therefore ends with
   flow/spare_stubs.tcl, after the capacitance and setup repairs: each spare
   gate's output gets its own net, a via where a Metal2 track crosses a
   Metal1 track inside the pin, and a Metal2 wire of the layer's least area
   (0.144 um2) on it. The stubs are drawn as held wiring, the router is run
   again so that the other nets (mostly the ties across the clusters) make
   way, and a stub that the router's rule check still faults is taken off and
   drawn at its next place, up to eight times; the vias come in the order
   that the router uses most on cell pins (`Via1_YY` first). All 518 spare
   gate outputs got a stub, the last 28 at their fifth place, and the rule
   check finds no violation that the route had not. Spare flops need none:
   their `Q` is in a scan chain and has its via already. Revision B's ECO
   keeps the stubs (518 of 518 on its routed layout).

Utilization
   The spares and their ties add 10,923 um2. The floorplan check (make
   utilization, scripts/check_floorplan.py) measures 1.041 mm2 of cells in the
   2.085 mm2 left by macros and halos at placement, 49.9% against the grade's
   49.4%, inside the specification's 50%. The flow's final report gives 49.6%
   of the rows on revision A and 49.7% on revision B.

Revision B's `pix_tready`
   In release 1.4, revision B's ECO moved the pixel pins to the corridor's foot
   but left `pix_tready`'s input buffer and the gates it drives where revision
   A's pin had been, 367 um up the corridor, so that the board's driver took
   that wire alone and the path met 4.6 ns by 0.058 ns at sign-off (design
   review, row P1). Where `REVB_INPUT_AT_PIN` is set (flow/spares.mk), the ECO
   puts the input buffer at the new pin and its first gates in the row above
   it before its repair, and legalizes and routes them with the repaired
   cells. The setting is empty for releases 1.2 to 1.4.

Reach
   scripts/spare_reach.py reads a routed DEF and reports each cluster's
   contents and, for every unit, the Manhattan distance from its registers to
   the nearest spare of each function. It fails on a DEF without spares.
   Both revisions give the same figures, because revision B moves no spare. The
   mesh buffer selection, which the short-mesh change edits, has a spare of
   every function within 24 to 68 um of half its registers. Its worst
   figures come from `buffer_taken` and `load_active`, which stand in the core
   band. Elsewhere the clusters sit at the units' medians, and the units'
   registers spread over several hundred um of the band, so the worst
   registers are 250 to 850 um from a spare. Banks 0 and 4 are worst, because
   each bank row has one cluster and the row's control registers lean east.

.. list-table:: Reach on the routed revision A, Manhattan distance in um
   :header-rows: 1
   :widths: 26 12 20 20 22

   * - Unit
     - Registers
     - Scan flop, median / worst
     - NAND2, median / worst
     - Worst of any function
   * - `gen_bank[0]`
     - 196
     - 269 / 793
     - 256 / 845
     - 852
   * - `gen_bank[1]`
     - 196
     - 190 / 402
     - 190 / 408
     - 442
   * - `gen_bank[2]`
     - 196
     - 184 / 457
     - 192 / 468
     - 487
   * - `gen_bank[3]`
     - 196
     - 218 / 338
     - 206 / 350
     - 366
   * - `gen_bank[4]`
     - 196
     - 304 / 691
     - 316 / 721
     - 734
   * - `gen_bank[5]`
     - 196
     - 264 / 465
     - 268 / 457
     - 468
   * - `gen_bank[6]`
     - 196
     - 147 / 436
     - 135 / 448
     - 449
   * - `gen_bank[7]`
     - 196
     - 156 / 249
     - 157 / 256
     - 266
   * - `gen_lane[0]`
     - 592
     - 166 / 414
     - 181 / 383
     - 414
   * - `gen_lane[1]`
     - 592
     - 121 / 451
     - 130 / 424
     - 481
   * - `gen_lane[2]`
     - 592
     - 126 / 376
     - 127 / 403
     - 417
   * - `gen_lane[3]`
     - 592
     - 140 / 422
     - 133 / 422
     - 425
   * - `u_bank_crossbar`
     - 1133
     - 156 / 409
     - 170 / 438
     - 445
   * - `u_config_ring`
     - 1394
     - 199 / 422
     - 203 / 419
     - 434
   * - `u_lane_dispatch`
     - 202
     - 156 / 386
     - 161 / 365
     - 415
   * - `u_mesh_ingress`
     - 2312
     - 277 / 698
     - 285 / 749
     - 757
   * - mesh buffer selection (`write_buffer`, `read_buffer`, `buffer_full`, `buffer_taken`, `node_index`, `mesh_error_pulse`, `load_active`)
     - 16
     - 38 / 288
     - 26 / 327
     - 341
   * - `u_reset_sync_core`
     - 2
     - 676 / 685
     - 703 / 711
     - 713
   * - `u_reset_sync_ring`
     - 2
     - 387 / 391
     - 427 / 430
     - 444
   * - `u_tile_control`
     - 17
     - 393 / 422
     - 384 / 437
     - 447
   * - `u_tile_drain`
     - 456
     - 178 / 624
     - 164 / 651
     - 653
   * - `u_trap_ingress`
     - 506
     - 279 / 686
     - 272 / 710
     - 740

Closure
   Both revisions were built with the grade's settings and `SPARES=1`. The
   flow's figures are its own extraction, setup at the slow corner and hold
   at the fast one. Revision B adds or moves 72 of 58,763 placed cells
   (0.123%), against a limit of 3%. Sign-off ran on revision B of this base.
   Its first trial on revision A, before the ring's spare flops took the
   ring's reset, failed only the crossing check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A, flow
     - B, flow
     - B, sign-off
   * - Setup, slow corner
     - +0.352 ns
     - +0.127 ns
     - +0.187 ns
   * - Hold, fast corner
     - +0.046 ns
     - +0.047 ns
     - +0.043 ns
   * - `pix_tready` at 4.6 ns (release 1.4: +0.058 ns at sign-off)
     - 
     - +0.127 ns
     - +0.187 ns
   * - Clock insertion of `clk_core`, latest pin, slow corner
     - 2.566 ns
     - 2.566 ns
     - 2.524 ns
   * - Static IR drop of VDD
     - 
     - 
     - 0.08%
   * - Power on the sustained workload (sum of the power check's cells)
     - 
     - 
     - 47.95 mW
   * - Utilization (floorplan check, at placement)
     - 49.9%
     - 49.9%
     - 
   * - Router violations, DRC and LVS
     - 0
     - 0
     - DRC and LVS pass
