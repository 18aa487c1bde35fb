Clock gating of the datapath: runs 15 (revision A) and 16 (revision B)
======================================================================

Release 1.1 spent 66.76 mW on the sustained workload. Sign-off's power check
on a rebuild of commit c560e4a (release 1.1's layout with later records),
which gave run 13's 66.76 mW again, wrote the per-instance report that
`scripts/power_split.py` splits: 52% in the flops and 22% in the clock tree
buffers. The netlist had 11 clock gates, all in `config_ring` and
`mesh_ingress`, and 4,871 flops with an enable were clocked on every cycle and
held through a multiplexer. The goal of release 1.2 is at most 55.0 mW on
both revisions, with every other target unchanged.

Plan and review
---------------

The gating plan is the Clock gating section of the specification. Every
register group that holds on most cycles of the workload gets its own
`clock_gate`, on the group's load condition, with the lane stall and
`pix_tready` kept off every enable. The duty of each group is measured on
the RTL (`make enable-duty`, a counter bound to every gate on the workload
run). The groups range from 0.01 (a lane's record slot)
to 0.59 (the stage registers behind a valid group), and only the crossbar's
grant registers and the drain's pipeline, which loads on 79% of the cycles,
stay on the free clock.

The plan was reviewed against the requirements before the release run
(doc/design_review.rst, rows H1 to H7). Two findings changed the design:
the output FIFO's entries are now written on their gate's enable alone, so
that `pix_tready`, revision B's tightest port, reaches no gated flop (H2),
and the warp lane's four enables, which are 17 to 21 levels deep, are kept
only because the routed layout leaves them room, which `make gate-slack` now
reports for every gate (H1). The first layout of the gated RTL, before the
FIFO change, gave 44.05 mW, setup +0.150 ns and hold +0.057 ns in sign-off's
power, slack, electrical and clocks checks alone (run 15a).

Layout
------

Runs 15 and 16 are one `make signoff SIGNOFF_RECORD=--record` from a clean
clone of commit 86cf892, with build/ empty and the flow at 8 threads. The
outline, the notch, the macros, the power grid and its feed points, every pin
and the floorplan script's frozen cell-area figure are release 1.1's. The
flow's figures, from its own extraction of the routed database:

==============================  =================  =================  =================
Figure                          Run 13 (A, 1.1)    Run 15 (A, 1.2)    Run 16 (B, ECO)
==============================  =================  =================  =================
Cells after synthesis           45,845             43,484             43,484
Clock gates                     11                 130                130
Utilization at placement        50.1%              49.1%              (A's placement)
Clock buffers of the tree       1,715              1,979              1,979
Global route overflow           45                 273                (none of its own)
Router violations at the end    0                  0                  0
Setup, slow corner              +0.397 ns          +0.215 ns          +0.302 ns
Hold, fast corner               +0.083 ns          +0.074 ns          +0.087 ns
==============================  =================  =================  =================

The tree builder's report for `clk_core` gives 9,296 sinks (the flops, the
SRAM clock pins and the gates), 1,863 buffers, a path depth of 10 to 12 and a
latency of 1.994 to 2.390 ns. It reaches the first gate 1.13 ns before the
last register, which its report counts as skew. No setting of the tree was
changed. The clock reaches the core's gates at 1.39 to 1.89 ns (`make
gate-slack`), and each gate drives a subtree of its own to its flops. The
worst enable is the warp lane's word 0 request gate, with +0.815 ns.

The global route ends 273 tracks over, against 45 in run 13, on Metal3 along
the notch's south edge, where the trapezoid and mesh stream inputs enter the
queue's landing box. The router clears them and ends at 0 violations.

The capacitance ECO at the end of the route stage found no driver over 95%
of its limit and left the database unchanged. Revision B's ECO ran unchanged
on run 15's routed database and added 2 cells and moved 14 of 56,561
(0.028%).

Power
-----

The split of sign-off's power report, by group and by unit (flop power only,
since the logic cells carry no unit name), before and after:

==================  ========  =========  ========  =========
Group               1.1 (mW)  1.1 cells  1.2 (mW)  1.2 cells
==================  ========  =========  ========  =========
Flops               34.62     9,931      17.89     9,931
Clock gates         0.01      11         0.40      130
Clock tree buffers  14.51     1,715      8.56      1,979
SRAMs               9.96      12         9.96      12
Other logic         7.67                 7.45
Total               66.76                44.26
==================  ========  =========  ========  =========

=======================  ====================  =====  ====================  =====
Unit                     1.1 flops (mW)        Gates  1.2 flops (mW)        Gates
=======================  ====================  =====  ====================  =====
Span lanes (4)           5.11                  0      1.93                  20
Warp lanes (4)           6.44                  0      3.45                  24
Banks (8)                8.38                  0      4.21                  32
Crossbar                 5.32                  0      3.10                  16
Mesh ingress             3.10                  3      2.14                  10
Drain                    2.46                  0      1.63                  7
Trapezoid ingress        2.17                  0      0.33                  11
Dispatcher               0.86                  0      0.33                  2
Configuration ring       0.69                  8      0.69                  8
Tile control and top     0.09                  0      0.09                  0
=======================  ====================  =====  ====================  =====

The flops lost half their power and the tree 41%, because the buffers below
a closed gate are stopped too. The 119 new gates cost 0.39 mW. The SRAMs and
the logic are unchanged, so the goal was met in the first attempt and no
further attempt was run.

Sign-off
--------

Both revisions gave SIGNOFF PASS (runs/excerpts/15_signoff_verdicts.txt):

* Revision A: 29 checks passed; frozen, rebuilt, levels, faults and record
  had nothing to judge. The goals passed: power 44.262 mW (at most 55), die
  area 4.7397e6 um², fill 22.834 and drain 8 pixels a cycle.
* Revision B: 31 checks passed; rebuilt, levels and record had nothing to
  judge. The fault of signoff/bancroft_ras_revb.toml (revision A's 3.5 ns
  budgets kept) was caught, `frozen` found no change to the ports, logic,
  clock tree and outline, and `eco_instances_pct` was 0.028 with power at
  44.298 mW.

=========================  ==================  ==================  ==================
Sign-off figure            Run 13 (A, 1.1)     Run 15 (A, 1.2)     Run 16 (B, 1.2)
=========================  ==================  ==================  ==================
Setup slack                +0.368 ns           +0.170 ns           +0.259 ns
Hold slack                 +0.079 ns           +0.077 ns           +0.077 ns
Power, workload            66.76 mW            44.26 mW            44.30 mW
Clock power                14.52 mW            8.95 mW             8.96 mW
Sequential power           34.62 mW            17.89 mW            17.89 mW
IR drop, VDD               0.087%              0.152%              0.152%
IR drop, VSS               0.135%              0.109%              0.109%
Clock skew                                     0.482 ns            0.482 ns
Port skew                                      0.154 ns            0.155 ns
Wire length                4.331 m             4.461 m             4.478 m
Cell area                  1.0815e6 um²        1.0681e6 um²        1.0683e6 um²
=========================  ==================  ==================  ==================

This run wrote both revisions' figures to runs/signoff.csv. The worst setup
path of both revisions runs from the crossbar's grant register
`fill_valid[5]` to bank 5's port A enable (`A_MEN`), through the compare of
the read address with the port B write. No gate is on it, but its launch
clock arrives at 2.50 ns against the macro's 2.03 ns, and repair left slews
of over 1 ns on three of its buffers. In run 15a, before the FIFO change, the
worst path ran from a bank's read data register, behind its merge gate, to
the port B data (+0.150 ns). Revision B's next path is `pix_tready` to the
pixel register (+0.366 ns), since `pix_tready` no longer reaches the FIFO
entries (row H2). The VDD drop
rose although the power fell, and its worst point is a buffer near the root
of the `clk_core` tree, whose first levels now drive the gates across the
core band.

The project's checks all passed on both revisions
(runs/excerpts/15_project_checks.txt): the feed point check, the latency runs
(9 and 5 cycles without contention), the scan shift through all nine chains,
the four-state reset simulation, the clock arrival (latest 2.639 ns on both,
limit 3.0 ns) and the floorplan check (utilization 49.1% at placement, with
the frozen cell-area figure of release 1.1 in the floorplan script).

After the record was written, `signoff run --release` (the release bars,
nothing open) ran on the same build for each revision, at 6 threads with its
own output folder. Revision A gave SIGNOFF PASS with 30 checks passed, its
record check finding all 21 figures within their bounds of runs/signoff.csv,
and revision B SIGNOFF PASS with 32 passed and 22 of 22 recorded figures in
bounds (runs/excerpts/15_release_bars.txt). The release bars do not run the
kit's extra DRC rules on a block of over 10,000 cells; the recorded run did.

The mutant check passed with three survivors of its draw, which the design
review lists: `line_tags` and `address_column_q` without reset (rows M3 and
M2, equivalent) and a stuck stall in the load of lane 0's `line_empty` (row
M4), which no run of the locked bench can catch, because none gives a lane an
empty scanline.

Notes of the sign-off command that stand for both revisions: its DRC says
that density was not checked, and the SRAMs are black boxes to DRC and LVS;
the equivalence and RTL checks compare with `scan_en` at 0 and leave 72 of
33,557 compare points to 20,000 random cycles; power leaves glitch power
out.

Views
-----

`make views VIEW_COMMIT=86cf892d599a`, `make handoff` and `make
picture-route` ran on the same build after the sign-off. The pin orders and
the timing and IR summaries of both revisions are in doc/handoff/A and
doc/handoff/B, and doc/layout.png is the routed picture of run 15.

Release
-------

Commit 86cf892 is release 1.2, tagged release-1.2. Later commits add the
records, summaries and picture of this run, the design review's mutant rows,
the step table of the tools notes and changes of wording in the
specification.

Unchecked
---------

The gate duty figures are the RTL's on the workload run, and sign-off's
power comes from its own netlist run of the same workload. The skew between
gated and free branches has no bound of its own, and is judged only through
sign-off's setup and hold on every path (row H3).
