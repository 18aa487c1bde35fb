ECO 1, the late-tile counter: runs 17 to 20
===========================================

Release 1.3 is both revisions of release 1.2 with ECO 1, which fills status
bits 207:201 with `late_tiles` by a functional ECO on the routed databases.
The change, its plan and the plan's review are in the document ECO 1:
late-tile counter and in the design review, rows E1 to E16. The frozen RTL,
bench, cases, model and flow scripts of release 1.2 are untouched, so the
same build remakes release 1.2's two layouts first; ECO 1 is three patches in
`eco/`, applied to a copy under `build/eco1/`.

Runs 17 to 20 are one `make signoff SIGNOFF_RECORD=--record` from a clean
clone of commit 5e340f2, with build/ empty, the flow at 8 threads and the
four sign-off runs two at a time at 7 threads each (111 minutes in all): run
17 is revision A of release 1.2, run 18 revision B of release 1.2, run 19
revision A with ECO 1 and run 20 revision B with ECO 1.

The patch
---------

The drain's `tile_sent` is high in exactly the cycle after an accepted
`pix_tlast` beat, so one new register beside it, `late_wait_q`, records a
missed first beat and `tile_late` marks the first valid beat of a late tile.
The counter sits with the other status counters in `config_ring`. The seven
new status bits are appended above bits 104:0 of the snapshot, capture and
store words, so no existing register changes its name or function, and only
the chain's capture of bits 207:201 changes from 0 to the stored count.

The cone finder (`scripts/eco_cones.py`) compared release 1.2's synthesized
netlist with the patched one by 512 random signatures over the same leaves
(register outputs, ports and macro outputs), endpoint by endpoint:

.. code-block:: text

   eco_cones: 43496 cells and 9931 registers in build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/base/1_2_yosys.v
   eco_cones: 44094 cells and 9960 registers in build/bancroft_ras/eco1/synth/1_2_yosys.v
   eco_cones: 29 registers added
   eco_cones: 7 register inputs of existing registers change: u_config_ring.chain_q[201]$_DFF_PP0_/D, ...
   eco_cones: 34 logic cells in the cones: 1 sg13g2_a21o_1, 1 sg13g2_a21oi_1, 7 sg13g2_a22oi_1, 9 sg13g2_inv_1, ...

The full lines of both revisions are in runs/excerpts/19_eco_layout.txt, and
the router's messages of the ECO in tools/excerpts/19_eco_router.txt.

Every other register input, clock gate enable, macro input and output port
of the two netlists gave the same signature. Each cone ends on a net that the
routed layout already carries (the reset multiplexers, the buffered copies of
`ring_shift`, `pix_tvalid` and `tile_sent`), so only the 34 new gates are
copied. The sign-off's equivalence check then proved each ECO'd netlist equal
to the patched netlist, and its RTL check compared it with the patched RTL.

The ECO
-------

`flow/eco1.tcl` runs unchanged on both routed databases. It makes the 29
flops as scan flops and the 34 gates, joins each flop to the nearest leaf of
its own clock source with room for a sink (at most 8), connects every input
to the copy of its signal with room nearest to it, inserts each flop in a
chain of its own clock, among the chains that have taken the fewest, just
before that chain's nearest flop, sweeps the 7
gates of the old chain inputs, repairs slew, capacitance, fanout and hold on
the new and touched nets only, and legalizes the new cells with every start
cell locked. The incremental global route, the detailed route and the
capacitance ECO follow, then the fill and the GDS.

=======================================  ========================  ========================
ECO 1                                    Revision A, run 19        Revision B, run 20
=======================================  ========================  ========================
Flops added (scan flops)                 29                        29
Logic gates added (cones)                34                        34
Buffers added by repair (fanout, slew,   25                        25
capacitance)
Hold buffers added                       0                         0
Cells resized, moved                     0, 0                      0, 0
Cells removed (old chain inputs)         7                         7
Clock cells added, removed or moved      0                         0
Instances added or moved (goal 3%)       0.155% of 56,640          0.155% of 56,642
Legalization, largest move               60.8 um                   60.8 um
Nets rerouted (sign-off's count)         265                       267
Incremental global route                 13 over, then 2 edges     13 over, then 2 edges
                                         2 tracks over the         2 tracks over the
                                         adjusted capacity         adjusted capacity
Router's violations, first to last       70, then 0                73, then 0
=======================================  ========================  ========================

The leaves joined are those of the three gates in the ring's arm (7 new
sinks for each gate, filling every free place: `u_snapshot_gate` leaves 8 to 12,
`u_status_capture_gate` leaves 4, 5 and 7 to 9, `u_status_store_gate`
leaves 1 to 4 and 13), seven free `clk_core` leaves for the counter (116,
119 to 123 and 125, each with room and none clocking a gate or a macro),
and free leaf 54 for `late_wait_q`. The chains joined are
0 to 6 (two flops each), 7 (one) and 8 (fourteen): the `clk_core` chains now
hold 1,160 and 1,161 flops and the `clk_ring` chain 673.

The picture shows revision A with ECO 1: the new flops in red, the copied
gates in green, the repair buffers in purple and the signal wires of every
net on them in orange, over the outline and the SRAMs (`make picture-eco1`,
from run 19's DEF). The counter and the status bits sit in the ring's arm,
`late_wait_q` between `tile_sent` and the pixel register. The long wires are
`tile_late`, the scan links to the other `clk_core` chains and the existing
nets that the new cells tap, drawn whole.

.. image:: ../doc/eco1_cells.png
   :width: 700

First trial
-----------

The first trial placed each new cell at the mean of the registers that it
read only where one copy of the signal existed, so that the counter, which
reads `pix_tvalid` through several copies, settled mid-die and its flops
joined the leaves there. One of them, `clknet_leaf_49_clk_core`, clocks bank
6's older-write gate. The flop was then moved into the ring's fence, 700 um
away, and its clock wire delayed that gate's group by about 1.1 ns: a scan
path into `gen_bank[6].u_tile_bank.older_write_data_q[23]` missed hold by
0.39 ns at the slow corner (design review, row E16). The ECO now anchors
each cell on every register that it reads, keeps the ring's new registers in
the fence before their leaf is chosen, joins no leaf that also clocks a gate
or a macro, and places each flop among its leaf's sinks. The hold of the
flow's extraction then came back to +0.071 ns on A and +0.081 ns on B at the
fast corner.

Timing of the new paths
-----------------------

`make eco-paths-eco1` and `make eco-paths-revb-eco1` time every group of new
flops, `pix_tready`, and every stage over 1 ns of slew on setup paths with
less than 0.3 ns of slack, with each layout's own extraction, one corner and
mode a session:

==============================  =================  =================  =================  =================
Worst slack (ns), mode func     A setup, slow      A hold, fast       B setup, slow      B hold, fast
==============================  =================  =================  =================  =================
`late_tiles_q`, into D          +2.678             +0.391             +2.644             +0.394
`late_tiles_q`, from Q          +2.678             +0.282             +2.739             +0.275
`status_snapshot_q[111:105]`    +6.884             +0.285             +6.858             +0.282
`status_capture_q[111:105]`     +6.699             (crossing)         +6.677             (crossing)
`status_store_q[111:105]`       +48.770            +0.154             +48.768            +0.154
`late_wait_q`, into D           +4.160             +0.777             +4.118             +0.804
New flops' scan inputs (SCD),   +47.424 or more    +0.105             +47.255 or more    +0.106
mode shift
`pix_tready`                    +1.211             +0.217             +0.364             +0.248
==============================  =================  =================  =================  =================

The capture bits' D input comes from `clk_core` and is bounded by the
crossing's 8.7 ns maximum delay in setup, with hold false on the crossing, as
for the 105 existing bits.

No new flop lies on a timed path from `pix_tready`, on either revision. The
only stages over 1 ns on a path with less than 0.3 ns of slack are two
release 1.2 cells on the path from the crossbar's grant register
`fill_valid[5]` to bank 5's `A_MEN`; the ECO's repair added or resized none.

Sign-off
--------

All four runs gave SIGNOFF PASS (runs/excerpts/19_signoff_verdicts.txt):
revision A of release 1.2 with 29 checks passed, revision B with 31, and
both revisions with ECO 1 with 31 each. Runs 17 and 18 repeat runs 15 and 16
to the digit (44.262 and 44.298 mW, setup +0.170 and +0.259 ns, hold +0.077
ns), so release 1.2 is rebuilt unchanged by the frozen flow.

==============================  =================  =================  =================  =================
Sign-off figure                 A 1.2, run 17      B 1.2, run 18      A ECO 1, run 19    B ECO 1, run 20
==============================  =================  =================  =================  =================
Setup, slow corner              +0.170 ns          +0.259 ns          +0.170 ns          +0.259 ns
Hold, fast corner               +0.077 ns          +0.077 ns          +0.074 ns          +0.075 ns
Power, workload                 44.262 mW          44.298 mW          44.333 mW          44.370 mW
Static IR drop, VDD             0.152%             0.152%             0.151%             0.151%
Cell area                       1.0681e6 um2       1.0683e6 um2       1.0703e6 um2       1.0705e6 um2
Wire length                     4.461 m            4.478 m            4.499 m            4.517 m
Clock pins in the tree          9,955              9,955              9,984              9,984
Mutants caught, all / control   28 of 30, 19/20    28 of 30, 19/20    29 of 30, 20/20    29 of 30, 20/20
Coverage, lines / branches      100% / 100%        100% / 100%        100% / 100%        100% / 100%
Instances added or moved        (start)            0.028%             0.155%             0.155%
Fault caught                    (none listed)      sdc                frozen             floorplan chains
==============================  =================  =================  =================  =================

Runs 17 and 18 run the locked bench on the frozen RTL, and runs 19 and 20 the
patched bench on the patched copy, whose mutant draw caught the empty
scanline mutant of row M4 (mutant 99, by the straddle run). The survivor of
runs 19 and 20 is row M3's `line_tags` without reset, argued equivalent
there. The power of the ECO'd revisions, on the unchanged workload run, is
0.07 mW above release 1.2's.

The project's checks passed on all four layouts
(runs/excerpts/19_project_checks.txt): the feed points of the grid, the
latency runs on the frozen and on the patched bench (9 and 5 cycles without
contention), the scan shift of all nine chains with each layout's chain
report, the four-state reset run with the ring read back (7 of 7), the clock
arrival (latest 2.639 ns on all four) and the floorplan check, whose chain
balance item reads 1,160 to 1,161 flops for the ECO'd revisions. The patched
model's self-test passed.

`signoff run --release` on the same build then passed on both revisions with
ECO 1: 32 checks each, the record check 22 of 22 against the rows that the
release run wrote, the goals (eco_instances_pct among them) and the fault
(runs/excerpts/19_release_bars.txt). The release bars leave out the kit's
extra DRC rules for a design of over 10,000 cells; the recorded runs 19 and
20 ran them.

What stays open
---------------

* The incremental global route of both ECOs first left 13 tracks over the
  adjusted capacity, and after its reroute 2 gcell edges stay 2 tracks over
  it, with free tracks left; the router cleared every violation. Release
  1.2's own global route ends 273 tracks over, as in run 15.
* The worst hold of revision A with ECO 1, +0.074 ns, is 3 ps below release
  1.2's, on paths that the ECO does not touch; the first ECO trial had given
  +0.052 ns on `u_mesh_ingress.issued_last` to `node_last`, whose data net and
  clock leaves the ECO left unchanged, and its cause was not found before the
  placement fix moved it back.
* The slowest new paths in hold are the new flops' scan inputs, +0.105 ns at
  the fast corner; the ECO's hold repair found nothing to repair.
* Two stages over 1 ns of slew stay on release 1.2's worst path, the grant
  register `fill_valid[5]` to bank 5's `A_MEN` (`_36545_/Y` 1.097 ns and
  `rebuffer4680/Y` 1.182 ns, slack +0.215 ns in the flow's extraction of
  revision A with ECO 1). Revision B with ECO 1 has no setup path under
  0.3 ns in that extraction. The ECO's repair left no stage over 1 ns.
* The patched bench's reads assume the snapshot age of 2 us; the read
  2,027 ns after a late tile leaves 27 ns of margin. Its empty-scanline and
  cross-band spill tiles rely on how records spread over the lanes, which
  the ports do not show; mutant 99 confirms the first.
* The cone finder's comparison of the two netlists rests on 512 random
  signatures; the sign-off's equivalence check of each ECO'd netlist with the
  patched netlist is the proof.
* The latency probes run once, on the patched RTL that both revisions
  share, and gate-level simulation of the patched bench is the sign-off's
  gatesim check alone.
* The first make signoff of commit 81a371f ran the four sign-off runs side
  by side; they reached 46 of 47 GB and the kernel ended one check for
  memory, so that run was stopped, and the Makefile now runs two at a time.
