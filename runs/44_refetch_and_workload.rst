Release 1.8: refetch mend and the sustained workload, runs 44 and 45
====================================================================

Release 1.8 is release 1.7's single-port derivative with three faults
mended or listed. The core's configuration refetch after a core reset was
lost when `clk_ring` did not run during the reset. The drain figure fell
below 8 on some instances of the sustained workload as the specification
defines it. The main block's floorplan check accepted 45% to 55%
utilization. The RTL changed in `config_ring` alone, so the derivative was
laid out again from synthesis with release 1.7's settings.

Refetch after a core reset
--------------------------

The core's fetch request reset to 0 and rose on the first `clk_core` edge
after the release, and the ring started a transfer on a rising edge of its
synchronized copy. A ring whose clock was stopped through the core reset saw
the request high before and after it, so it never sent its configuration,
and every later tile was weighted with 16. The request is now set by the
core reset and cleared only by a committed transfer, and the ring serves it
whenever it sees it high with the handshake idle. Held data that no update
has written since the ring's reset is not sent, because it equals the core's
reset weights, so a power-up and a ring reset behave as before (one flop
more).

The derivative's bench patch (single_port/tb.patch) adds three phases to the
reset run. The old `config_ring` fails the first of them, and the bench
passes every run on the mended RTL (sign-off's bench on copies that differ in
`config_ring` alone):

    BENCH FAIL clk_ring stopped through a core reset, started 103.9 ns after the release: the next tile is weighted with weights of 16, expected the held table

=========================================================  ==============  ==============
Phase of the reset run                                      Old RTL         Mended RTL
=========================================================  ==============  ==============
`clk_ring` stopped, restarted 103.9, 725 and 1,475 ns       fails (16)      passes
after the release
Core reset between core edges 6 and 13 after an update's    passes          passes
request rises (commit on edge 9)
Update in ring cycles 0 to 9 after a stopped clock          passes          passes
restarts
Existing phases: resets alone and together, an update in    passes          passes
each ring cycle of a core reset
=========================================================  ==============  ==============

The second and third phases cover the cases that the mend could break and
pass on both. The reset run's simulated time grew by 12% (2.047 to 2.291 ms).
Sign-off's fault list now holds the old logic (ring_refetch_pulse), which
its bench must fail.

Sustained workload
------------------

`make workload-sweep` draws the specified workload (specification, section
Sustained workload) for seeds 1 to 1,600 with model/sustained_workload.py
and runs the bench's workload run on each, from one bench program, 8 at a
time (about 11 minutes). The bench's own case, run through the same program,
gives fill 22.834 and drain 8 as before.

=============================  ==========================================
Item                           Result
=============================  ==========================================
Instances run                  1,600 of 1,600
Fill figure                    20.556 (seed 96) to 23.431, mean 21.96
Drain figure below 8           6 instances, each with one late tile
Lowest drain figure            7.964 (seed 44, 74 idle cycles)
Runs failed otherwise          0 (pixels and counters right on all)
=============================  ==========================================

=====  ======  =======  ===========  =============================================
Seed   Fill    Drain    Idle cycles  Group pixels per tile
=====  ======  =======  ===========  =============================================
44     21.079  7.96403  74           36360 36536 36608 36904 36544 37496 36216 36464
482    21.363  7.99414  12           37392 36768 36560 36008 37792 36392 37512 36128
516    21.907  7.98295  35           37176 37560 36168 36952 37296 36840 36248 37592
887    21.219  7.99561  9            37072 36904 36472 37840 37824 36120 37168 37344
1245   21.418  7.99902  2            37616 37320 36016 36760 37104 37872 37064 36680
1348   21.133  7.98586  29           36120 36648 37624 36496 36904 37264 36512 37264
=====  ======  =======  ===========  =============================================

In each of the six, `late_tiles` counts one tile whose first beat came late,
so that tile's fill took longer than the drain's 2,048 cycles of the tile
before it. The times of the bench's per-tile checks place the late tile
among tiles 2 to 5, each of 37,296 or more group pixels. The fill was not
mended: the drain target is open under `sustained_workload:drain` in
signoff/pending, and `make workload-sweep-open` holds the sweep to that row
(it fails if the row is missing, if the sweep fails on anything but the
drain figure, or if the sweep passes with the row left). The bench's own
workload case is one instance drawn differently, and the specification now
says how.

Floorplan check of the main block
---------------------------------

scripts/check_floorplan.py now holds utilization to one point of 50%, and
its self-test raises the outline's north edge until utilization falls below
49%. On release 1.2 revision A's placement the raised outline measures
48.6%, which the check fails; with the old window of 45% to 55% the same
self-test fails with "utilization not caught" (5 passed, 1 failed).

Run 44: the derivative from synthesis, working build
----------------------------------------------------

`make single-port` with the mended RTL and release 1.7's settings, at 8
threads for the layout tool (5 minutes). Placement held 1.0404 mm2 of cells,
49.62% of the free area (floorplan check 16 of 16), and the routed layout
kept 772 spare cells in 13 clusters. The flow's timing after the route was
+0.384 ns setup and +0.067 ns hold, and the detailed route ended with no
violation. Global route ended 1,645 tracks over the adjusted capacity (529
in run 41a), 1,233 of them in x 1,250 to 1,750 um and y 250 to 750 um, the
band at the mesh gap's foot as before, at most four over on one gcell edge,
with the tightest gcell at 101% of the detailed router's capacity (107% in
41a). The different netlist placed differently, and the overflow was
accepted as it was in release 1.7, since the router clears it. The router's
own lines are in tools/excerpts/44_global_route.txt.

`signoff run` at 4 threads on this layout, before the bench patch was in the
copy, beside other work: every check that ended passed (lock, design, size,
structure, placement, grid, crossings, antenna, parasitics, electrical,
corners, slack, lvs, equiv, rtl, routing, exceptions, clocks, constrained,
sdc, power, bench, drc, coverage, macros, ir). It was stopped after 2 hours
in mutants and gatesim, to leave the machine to the release run, so its
mutants, gatesim, goals, faults and record did not run.

Run 45: the release run
-----------------------

`make signoff SIGNOFF_RECORD=--record` in a clean clone of c583165, at the
project's default of 8 threads for the layout tool and 7 for each sign-off
run, beside CI runs and other work. The derivative's layout came out
byte-equal to run 44's (DEF, placement and netlists), so run 44's picture
and flow figures stand for it.

- `signoff run signoff/bancroft_ras_single_port.toml --record` (85
  minutes): SIGNOFF PASS, 30 checks passed, frozen, rebuilt, levels and
  record not applicable. Setup +0.373 ns, hold +0.061 ns, 49.42 mW, fill
  22.83 and drain 8.00 pixels a cycle on the bench's case, IR drop 0.084%
  (VDD) and 0.099% (VSS), DRC and LVS clean, bounding box 4.6948e6 um2, 772
  spare cells of 59,394 placed cells (1.30%). All three faults failed as they
  should: the old refetch (`bench`, the reset run's stopped-clock phase), the
  swapped address select (`bench`) and revision A's pixel budget (`sdc`).
  The mutant check caught 28 of 30 (survivors 16 and 31, rows M3 and M2 as
  in release 1.7) and 20 of 20 in control logic. The RTL check left 103 of
  33,335 compare points to random cycles (72 in release 1.7).
- `signoff run --release` on the same layout (70 minutes): SIGNOFF PASS, 31
  checks, `record` among them (21 of 21 items), against the 19 rows that the
  first run wrote to runs/signoff.csv (runs/excerpts/45_signoff_verdicts.txt).
- Every project check passed but the sweep, which is open as listed
  (runs/excerpts/45_project_checks.txt): ECO 2's model self-test, latency at
  8.0 ns (9 and 5 cycles), the property check (13 of 13) and its self-test,
  feed points (264 and 256), scan shift through every chain, the four-state
  reset run, clock arrival (latest 2.539 ns), the floorplan check (16 of 16,
  49.62%) and its self-test (14 cases), the spare reach report (772 spares in
  13 clusters), and `make workload-sweep-open`, which gave the same 6 of
  1,600 instances below 8 as the working build, figure for figure.
- `make single-port-path-slews` found no setup path under 0.3 ns
  (runs/excerpts/45_path_slews.txt):

      path_slews: func, worst setup slack 0.373 ns, as sign-off's
      path_slews: func, 0 endpoints under 0.3 ns
      path_slews: done, 0 weak stages

The whole `make signoff` took 164 minutes and ended with exit 0, listing the
open row of signoff/pending.

The hand-off views were made in the release clone after the first sign-off
run, from the release commit, and their summaries are in
doc/handoff/single_port.

What failed or went unchecked
-----------------------------

- The drain target on the sustained workload is missed and open.
- Global route overflow grew to 1,645 tracks (529 in release 1.7), and was
  not worked on; the router clears it.
- CI on a clean clone of 334a8bc failed its bench CPU step: the grade's bench
  measured 43.31 CPU seconds against its 40 s limit while this run loaded the
  machine. The grade's bench does not hold the new bench phases. Run again
  with less load it measured 40.64 s and 38.13 s, and release 1.7's RTL
  measured 38.18 s and 49.60 s in the same way, so the step is near its limit
  on this machine whatever the RTL. The steps after it were run on their own
  in the same clone and passed.
- A first release attempt at 9d77a01 stopped at once: sign-off refused the
  pending row, which then stood under the derivative's name without naming
  one of its checks. Its project checks ran and passed (the sweep open); it
  is not counted as a run.

