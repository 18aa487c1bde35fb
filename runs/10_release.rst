Release 1.0: both revisions signed off from one clean checkout
==============================================================

Runs 10 (revision A) and 11 (revision B) are one `make signoff
SIGNOFF_RECORD=--record` from a clean clone of commit 26b894f, with build/
empty and the flow at 8 threads. That commit is release 1.0.

What changed since run 08
-------------------------

Run 08 failed two sign-off checks on both revisions. Each was closed at its
cause before this run:

* `ir`: the feed points in signoff/bancroft_ras.power.toml had been generated
  by scripts/power_sources.py for the earlier 3,150.24 x 1,621.62 um outline,
  and some lay off the new grid. They were generated again from the new
  floorplan's grid (commit 65b83a2). The new target `make
  power-sources-check` writes them again from the build's own floorplan and
  fails on any difference; it failed on the earlier file in 62 lines, and its
  self-test (`make power-sources-selftest`) shows it failing on a copy with
  one point moved and on one with a point dropped. Sign-off's `ir` check
  alone on run 08's database then passed (0.096% on VDD, 0.130% on VSS)
  before this run.
* `electrical`: setup repair after the clock tree had removed the buffer of
  `scan_in[2]` that the scan stitch puts beside each scan port (it is present
  after placement and gone after the tree stage in run 08's databases). The
  stitch now marks its port buffers do-not-touch (commit d2093c5). In this
  run all nine `scan_in` ports keep their sg13g2_buf_4, and `electrical`
  passes.

With both rows closed, signoff/pending is empty at 26b894f.

Layout
------

The flow's figures, from its own extraction of the routed database:

==============================  =================  =================
Figure                          Run 10 (A)         Run 11 (B, ECO)
==============================  =================  =================
Setup, slow corner              +0.685 ns          +0.170 ns
Hold, fast corner               +0.095 ns          +0.095 ns
Global route overflow           99 at the first    (no global route
                                route, 26 after    of its own)
                                the last pass
Router violations at the end    0                  0
Cell area                       1.086 mm²          1.086 mm²
==============================  =================  =================

Revision B's ECO ran unchanged on revision A's routed database: 35 pixel pins
at the south edge from x 3,067.20 to 3,230.40 um, repair in the 909 gates
between `pix_tready` and its registers, and 2 cells added and 11 moved of
58,072 (0.022%). Its router ended at 0 violations.

Sign-off
--------

Both revisions gave SIGNOFF PASS (runs/excerpts/10_signoff_verdicts.txt):

* Revision A: 29 checks passed; frozen, rebuilt, levels, faults and record
  had nothing to judge. The die-area goal passed at 4.7397e6 um².
* Revision B: 31 checks passed; rebuilt, levels and record had nothing to
  judge. The fault of signoff/bancroft_ras_revb.toml (revision A's 3.5 ns
  budgets kept) was caught by `sdc`, and `frozen` found 0 changes to the
  clock tree and the frozen placement. `eco_instances_pct` was 0.022.

=========================  ==================  ==================
Sign-off figure            Revision A          Revision B
=========================  ==================  ==================
Setup slack                +0.668 ns           +0.162 ns
Hold slack                 +0.077 ns           +0.078 ns
IR drop, VDD               1.26 mV (0.105%)    1.26 mV (0.105%)
IR drop, VSS               1.77 mV (0.147%)    1.77 mV (0.147%)
Power, workload            67.70 mW            67.74 mW
Cell area                  1.0856e6 um²        1.0857e6 um²
Synthesized cells          45,845              45,845
=========================  ==================  ==================

This run wrote both revisions' figures to runs/signoff.csv. The IR drop of
revision B equals revision A's to the reported digit, at the same two clock
buffers, clkbuf_6_8_0_clk_core (1,602.48, 541.05) um on VDD and
clkbuf_7_13_0_clk_core (1,562.36, 544.62) um on VSS.

The project's checks all passed on both revisions
(runs/excerpts/10_project_checks.txt): the feed point check, the latency runs
(9 and 5 cycles without contention), the scan shift through all nine chains,
the four-state reset simulation, the clock arrival (latest 2.078 ns on A and
2.079 ns on B, limit 3.0 ns) and the floorplan check (utilization 50.2% at
placement, for revision B on A's placement).

After the record was written, `signoff run --release` (the release bars,
nothing open) ran on the same build for each revision, at 6 threads with its
own output folder: revision A gave SIGNOFF PASS with 30 checks passed, its
record check finding all 21 figures within their bounds of runs/signoff.csv,
and revision B SIGNOFF PASS with 32 passed (runs/excerpts/10_release_bars.txt).

Notes of the sign-off command that stand for both revisions: its DRC says
that density was not checked, and the SRAMs are black boxes to DRC and LVS;
the equivalence and RTL checks compare with `scan_en` at 0 and leave 72 of
33,557 compare points to 20,000 random cycles; power leaves glitch power out.

Views
-----

`make views VIEW_COMMIT=26b894f4df29` and `make handoff` ran on the same
build after the sign-off. The commit is named on the command line because the
clone's runs/signoff.csv had been rewritten by the record, which leaves the
views unchanged but marks the tree as modified. The pin orders and the timing
and IR summaries of both revisions are in doc/handoff/A and doc/handoff/B.
The routed layout picture doc/layout.png is `make picture-route` of run 10.
