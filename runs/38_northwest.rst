The northwest derivative: runs 38 to 40
=======================================

The derivative (document The northwest derivative) is ECO 2's copy synthesized
afresh under revision B's budgets and laid out in a slot 3.00 mm wide with its
northwest corner notched. Runs 38a to 38i judged the floorplan at placement
and global route in the working build, at 8 threads for the layout tool (38f,
38g and 38i at 7, in build folders of their own, side by side); run 39 is
sign-off on the working build's routed layout, and run 40 the release run.

Run 38: the floorplan at placement and global route
---------------------------------------------------

Run 38a was the plan as reviewed, on the outline of 1.042 mm2. Its placement
held 1.0531 mm2 of cells, 50.75% of the free area, so the outline was derived
again from 1.053 mm2 (3,000 x 1,614.06 um) and the review's fixes went in: the
upper bank row's halo inside the notch edge (row N3) and the mesh rows' entry
stage held above the crossing gap (row N1). Run 38b then met timing at global
route but overflowed by 5,328 tracks, almost all of it in the band below the
one crossing gap:

    x 1500-1750 um, y 200-700 um: 2,610 of the congestion report's 5,597 tracks
    nets most often there: the row-sum select's gates, gen_row[*].sums, merge_data_q, node_top and node_bottom

The records, the mesh rows and the crossbar all met at the gap's foot. Run 38c
split the upper bank row's free width into a mesh gap under the ingress strip
and a record gap under the arm's column gap, with the landing under the record
gap: 4,160 tracks, now shared between the mesh gap's foot and the arm's column
gap (1,574 of the report's 4,664 tracks at x 2,250 to 2,500 um above the band), where the sums of the mesh rows came down from the arm's channel. The
lanes were torn apart there, each span lane by the dispatcher at x 2,387 um and
its warp lane up to 2.3 mm west by the mesh rows and the crossbar:

    gen_lane[2].u_span_lane  x 2517 um median    gen_lane[2].u_warp_lane  x 207 um median

Two attempts to hold the lanes together failed and were dropped. Run 38d put
the landing between the two gaps (8,144 tracks), and run 38e a region for each
lane in the band's middle (16,605 tracks and -1.457 ns, because everything
else was squeezed between the lane boxes). Runs 38f and 38g lowered the
placement density to 0.60 and 0.65 with the arm's channel open (10,683 and
3,267 tracks); in 38g 2,205 of the tracks stood at the arm's column gap, where
the placer had filled the channel's spare room with core logic. Run 38h kept
the channel's middle out (six rows stay beside each read-register strip) at
density 0.65: 151 tracks, one on each of 149 gcell edges at the mesh gap's foot.
Run 38i, the same at the stock 0.72, left 568 tracks and a latest clock arrival
of 3.106 ns at global route, over the 3.0 ns limit.

====  =============================================  ========  ========  ========  ===========
Run   Floorplan                                      WNS (ns)  Hold      Overflow  Cell area
====  =============================================  ========  ========  ========  ===========
38a   As reviewed, outline from 1.042 mm2            placement only                1.053 mm2
38b   Outline from 1.053 mm2, one crossing gap       +0.366    +0.070    5,328     1.113 mm2
38c   Mesh gap and record gap                        +0.327    +0.081    4,160     1.105 mm2
38d   Landing between the gaps                       +0.285    +0.026    8,144     1.117 mm2
38e   A region for each lane                         -1.457    -0.333    16,605    1.137 mm2
38f   38c at density 0.60                            +0.276    +0.040    10,683    1.101 mm2
38g   38c at density 0.65                            +0.349    +0.073    3,267     1.103 mm2
38h   38g with the arm channel's middle kept out     +0.370    +0.082    151       1.086 mm2
38i   38h at density 0.72                            +0.291    +0.082    568       1.091 mm2
====  =============================================  ========  ========  ========  ===========

Slack is the flow's at global route (slow corner, setup; fast corner, hold),
overflow in tracks over the adjusted capacity, cell area from the global
route's report (repair and tree included). The 151 tracks of 38h were left:
they are one track each, and the router cleared them.

Run 38h routed with no violation left after the fifth pass (599, 48, 26, 13, 12,
then 0), no antenna violation after the global route's repair, and the routed
layout's own ECO stages: the capacitance repair found no driver over 95% of its
limit, and the setup repair resized 10 cells and routed 20 nets again, taking
the slow corner's worst setup from +0.089 to +0.367 ns on the flow's
extraction. The spare stubs took five rounds (28 faults in the first four)
and ended with 636 of 636 spare gate outputs stubbed. On the flow's extraction
the routed layout reads +0.367 ns of setup, +0.083 ns of hold at the fast
corner and a latest `clk_core` arrival of 2.535 ns; utilization at placement is
49.74% (1.0411 mm2 in 2.0931 mm2).

Path classes of run 38h, flow extraction, slow corner (`make
northwest-path-classes`; the full listing is
runs/excerpts/38_path_classes.txt):

    sram_read                 setup   0.411   gen_bank[6] A_DOUT[29] -> rdata_q[29]
    sram_inputs               setup   0.387   u_tile_drain.drain_read_addr[2] -> gen_bank[3] A_MEN
    stall_to_lanes            setup   0.812   lane_stall[0] -> u_mesh_ingress.node_top[16]
    mesh_read_to_row_sums     setup   1.410   u_mesh_ingress.read_buffer -> gen_row[0].sums[610]
    lanes_to_mesh             setup   0.367   gen_lane[0] group_column[4] -> node_bottom[9]
    pix_tready                setup   0.451   pix_tready -> u_tile_drain.pix_tdata[9]

Run 39: sign-off on the working build
-------------------------------------

`signoff run signoff/bancroft_ras_northwest.toml -j 7` on run 38h's routed
layout (46 minutes): every check passed but `record`, which fails until the
configuration has a recorded row (the release run writes it). Setup +0.2985
ns, hold +0.0575 ns, 48.08 mW on the sustained workload, fill 22.83 and drain
8.00 pixels a cycle, DRC and LVS clean, IR inside its 3%. The mutant check
passed with three survivors: 15 and 30 are rows M3 and M2 (equivalent), and 27,
which had survived release 1.5's ECO 2 runs too, is row M5, now caught by ECO
2's bench patch.

`make northwest-path-slews` found one stage over 1.0 ns on a setup path under
0.3 ns of slack:

    func path 1, slack 0.298 ns, u_tile_drain.drain_read_addr[2]$_DFF_PP0_/Q -> gen_bank[3].u_tile_bank.u_ram.u_macro/A_MEN
    _35745_/Y  sg13g2_inv_1  fanout 2  load 192.5 fF  in_slew 0.686  slew 1.028  delay 1.180  wire 783.97 um  WEAK

The inverter drives 784 um of wire to bank 3, at the band's east end. The
flow's setup repair on the routed database stops at its margin of 0.35 ns on
the flow's own extraction, which read this layout at +0.367 ns, 0.07 ns above
sign-off, so it never reached the path. Run 39a raised the derivative's margin
to 0.45 ns (flow/northwest.mk): the repair resized 22 cells and routed 42 nets
again, the flow's extraction read +0.407 ns, and `signoff run --only
slack,electrical,parasitics,routing,clocks` read setup +0.411 ns and hold
+0.0575 ns with every item passing; the path slews then list no setup path
under 0.3 ns and no weak stage.

=====================  ==========  ==========
Figure                 Run 39      Run 39a
=====================  ==========  ==========
Setup, sign-off        +0.2985 ns  +0.411 ns
Hold, sign-off         +0.0575 ns  +0.0575 ns
Paths under 0.3 ns     1           0
Stages over 1.0 ns     1           0
=====================  ==========  ==========

Run 40: the release run
-----------------------

`make signoff SIGNOFF_RECORD=--record RELEASE_REFERENCE_BUILD=<build of
aababb9>` in a clean clone of 38c6fd1, at the project's default of 8 threads
for the layout tool and 7 for each sign-off run. The derivative's layout came
out byte-equal to run 39a's (DEF and netlist), so run 39a's figures and the
picture stand for it.

- `signoff run signoff/bancroft_ras_northwest.toml --record`: SIGNOFF PASS,
  30 checks passed, frozen, rebuilt, levels and record not applicable. Setup
  +0.411 ns, hold +0.058 ns, 48.08 mW, fill 22.83 and drain 8.00 pixels a
  cycle, IR drop 0.098% (VDD) and 0.062% (VSS), DRC and LVS clean, 772 spare
  cells of 57,862 placed cells (1.33%); both faults
  failed `sdc` as they should. The mutant check left survivors 15 and 30 (rows
  M3 and M2) and no longer 27 (row M5).
- `signoff run --release` on the same configuration: SIGNOFF PASS, 31 checks
  passed, its record check 21 of 21 items against the rows that the first run
  wrote to runs/signoff.csv.
- The project's checks, all passing (runs/excerpts/40_project_checks.txt):
  ECO 2's model self-test, latency at 8.0 ns (9 and 5 cycles), the feed points
  against the routed grid, the scan shift through all nine chains, the
  four-state reset run (7 of 7), clock arrival (latest 2.538 ns against 3.0
  ns), the floorplan check (15 of 15, utilization 49.74%) and its self-test (6
  of 6, the outline one point off failing at 48.90%), and the spare reach
  report (772 spares in 13 clusters).
- Releases 1.2 to 1.5 rebuilt byte-equal to the build of aababb9: 33 files,
  DEFs and netlists byte-equal and GDS equal but for the dates of writing
  (runs/excerpts/40_release_compare.txt). Their sign-off runs were left out,
  because their layouts are the ones that runs 17 to 34 signed off.
- `make northwest-path-slews`: no setup path under 0.3 ns in either mode and
  no stage over 1.0 ns (runs/excerpts/40_path_slews.txt).

Sign-off's verdict lines are runs/excerpts/40_signoff_verdicts.txt. The
hand-off views and summaries (doc/handoff/northwest) were made after the run
with `make views-northwest` and `make handoff HANDOFF_LAYOUTS=northwest` in
the same clone, brought to commit 5d5a17c, which corrects the pin order's
notch line for a notch at the northwest and changes no layout input; they
are stamped with that clean commit and the layout's SHA-256 (5d637a78c5d88fb6).
The whole `make signoff` took 85 minutes.

Not checked: the density rules of DRC (sign-off notes that it did not check
them), the SRAMs' insides (black boxes to DRC and LVS), glitch power, and the
kit's extra DRC rules in the release bars, as for release 1.5.
