Closure on the third floorplan: runs 13 (revision A) and 14 (revision B)
========================================================================

Runs 13 and 14 are one `make signoff SIGNOFF_RECORD=--record` from a clean
clone of commit e086f16, with build/ empty and the flow at 8 threads. The
floorplan is run 12's step c, the configuration ring and the drain's weight
select in the north arm's spare room (runs/12_ring_in_the_arm.rst), which is
now the flow's default.

First try
---------

The first clean-clone run (commit f96788a) failed sign-off's `electrical`
check on revision A: "1 pins over; worst rebuffer7055/X 305.1 fF (at most
300)". The buffer is one that timing repair adds at global route, after the
last design repair, and it drove 1.19 mm of wire from x 1,441 to 251 um along
the lower read strips. The global route had estimated the net at 170 fF, and
the detailed router put it on Metal3 among dense neighbours. The run was
stopped during `drc`; every other sign-off check had passed.

The route stage now ends with a capacitance ECO (`flow/eco_capacitance.tcl`,
commits 3ed2672 and e086f16). It extracts the routed database at the slow
corner with sign-off's 1.12 capacitance scale, resizes every driver loaded
beyond 95% of its Liberty limit to the smallest stronger cell of its kind,
legalizes the resized cells among locked ones and routes their nets again.
Here it resized that one buffer to sg13g2_buf_2 and routed 2 nets again, and
the router ended at 0 violations. Sign-off's `electrical` and `slack` checks
alone on that database passed (setup +0.368 ns, hold +0.079 ns) before this
run.

Layout
------

The flow's figures, from its own extraction of the routed database. The
global route and the router are those of run 12's step c, which this run
repeated exactly at the same thread count.

==============================  =================  =================  =================
Figure                          Run 10 (A)         Run 13 (A)         Run 14 (B, ECO)
==============================  =================  =================  =================
Global route overflow           99                 45                 (none of its own)
Overflow after the last         26                 13
incremental reroute
Router violations at the end    0                  0                  0
Setup, slow corner              +0.685 ns          +0.397 ns          +0.266 ns
Hold, fast corner               +0.095 ns          +0.083 ns          +0.083 ns
Cell area                       1.086 mm²          1.081 mm²          1.082 mm²
==============================  =================  =================  =================

Revision B's ECO ran unchanged on run 13's routed database: 35 pixel pins at
the south edge from x 3,067.20 to 3,230.40 um, repair in the 927 gates
between `pix_tready` and its registers, and 9 cells added and 39 moved of
57,681 (0.083%). Its router ended at 0 violations.

Sign-off
--------

Both revisions gave SIGNOFF PASS (runs/excerpts/13_signoff_verdicts.txt):

* Revision A: 29 checks passed; frozen, rebuilt, levels, faults and record
  had nothing to judge. The die-area goal passed at 4.7397e6 um².
* Revision B: 31 checks passed; rebuilt, levels and record had nothing to
  judge. The fault of signoff/bancroft_ras_revb.toml (revision A's 3.5 ns
  budgets kept) was caught by `sdc`, `frozen` found 0 changes to the ports,
  logic, clock tree and outline, and `eco_instances_pct` was 0.083.

=========================  ==================  ==================  ==================
Sign-off figure            Run 10 (A)          Run 13 (A)          Run 14 (B)
=========================  ==================  ==================  ==================
Setup slack                +0.668 ns           +0.368 ns           +0.145 ns
Hold slack                 +0.077 ns           +0.079 ns           +0.079 ns
IR drop, VDD               0.105%              0.087%              0.087%
IR drop, VSS               0.147%              0.135%              0.135%
Power, workload            67.70 mW            66.76 mW            66.79 mW
Wire length                4.500 m             4.331 m             4.348 m
Cell area                  1.0856e6 um²        1.0815e6 um²        1.0820e6 um²
=========================  ==================  ==================  ==================

This run wrote both revisions' figures to runs/signoff.csv. The setup slack
of revision A is 0.30 ns lower than run 10's. Its worst path in the flow's
report runs from a span lane's column register through the node selector of
the mesh rows (`u_mesh_ingress.node_bottom`), in the core band, and not
through the ring or the arm. The third floorplan is kept for its lower
overflow, shorter wire and lower power, with every slack still met.

The project's checks all passed on both revisions
(runs/excerpts/13_project_checks.txt): the feed point check, the latency runs
(9 and 5 cycles without contention), the scan shift through all nine chains,
the four-state reset simulation, the clock arrival (latest 2.051 ns on A and
2.052 ns on B, limit 3.0 ns) and the floorplan check (utilization 50.1% at
placement, and its new `arm` item: all 1,415 ring and weight-select cells in
the fence and no core band cell in it).

After the record was written, `signoff run --release` (the release bars,
nothing open) ran on the same build for each revision, at 6 threads with its
own output folder: revision A gave SIGNOFF PASS with 30 checks passed, its
record check finding all 21 figures within their bounds of runs/signoff.csv,
and revision B SIGNOFF PASS with 32 passed and 22 of 22 recorded figures in
bounds (runs/excerpts/13_release_bars.txt). The release bars do not run the
kit's extra DRC rules on a block of over 10,000 cells; the recorded run did.

Notes of the sign-off command that stand for both revisions: its DRC says
that density was not checked, and the SRAMs are black boxes to DRC and LVS;
the equivalence and RTL checks compare with `scan_en` at 0 and leave 72 of
33,557 compare points to 20,000 random cycles; power leaves glitch power out.

Views
-----

`make views VIEW_COMMIT=e086f1679312`, `make handoff` and `make
picture-route` ran on the same build after the sign-off. The commit is named
on the command line because the clone's runs/signoff.csv had been rewritten
by the record. The pin orders and the timing and IR summaries of both
revisions are in doc/handoff/A and doc/handoff/B, and doc/layout.png is the
routed picture of run 13. The pin orders differ from release 1.0's only in
their commit line.

Release
-------

Commit e086f16 is release 1.1, tagged release-1.1. Later commits add the
records, summaries and picture of this run, the design review's cover
results, and a corrected comment in flow/regions.tcl.
