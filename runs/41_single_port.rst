The single-port derivative: runs 41 to 43
=========================================

The derivative (document The single-port derivative) is ECO 2's copy with the
single-port patches, synthesized under revision B's budgets and laid out in
the northwest derivative's slot with the notch fixed at 1,200 x 646.38 um.
Runs 41a to 41f judged the floorplan at placement and global route, at 8
threads for the layout tool (41c to 41f in build folders of their own); run 42
is sign-off on the working build's routed layout, and run 43 the release run.

Run 41: the trial floorplan at placement and global route
---------------------------------------------------------

Run 41a was the plan as written: the outline from the northwest derivative's
cell area of 1.053e6 um2 at 50%, 3,000 x 1,564.92 um with a core band of
448.19 um, placement density 0.70. Its placement held 1.0421 mm2 of cells,
49.70% of the free area, and the band's rows were 62.7% full. Timing was met
at global route with the latest `clk_core` arrival at 2.797 ns, but the
global route ended 529 tracks over the adjusted capacity on 484 gcell edges,
435 of the tracks in the band below the mesh gap and east of it:

    x 1250-1750 um, y 230-690 um (band): 435 of the report's 529 tracks, on 391 edges, 327 of them horizontal
    tightest gcell at (1483.2, 561.6) um: 107% of the detailed router's capacity, no part of the die over 100%
    cells in x 1300-1520 um of the band: 3,837, of which 1,826 mesh rows and their selectors and 1,316 unnamed gates between them

The horizontal tracks at the mesh gap's foot carry the mesh rows' sums to the
eight selectors of the four lanes, and the lanes' traffic west to the warp
stages and the crossbar. The northwest derivative's band (497 um) showed the
same spot (64 horizontal gcell edges over there, run 40's layout) with 10%
more horizontal tracks across it. The router's own lines are in tools/excerpts/41_global_route.txt. Five trials
followed, each on one cause:

- Run 41b lowered the placement density to 0.66, to keep the placer from
  packing the gap's foot above the band's mean. The band's cells moved up
  through the crossing gaps into the arm instead: 2,616 tracks, 1,108 of them
  vertical in the mesh gap, and a clock arrival of 3.077 ns.
- Run 41c sized the outline for 49% (band 463.31 um, box 4.7401e6 um2): 51
  tracks, setup +0.423 ns. Its placement measured 48.7% of the free area,
  outside the floorplan check's point, so it cannot stand.
- Run 41d took the largest band that the check allows with 0.2 point to spare
  (49.2% of 1.042e6 um2, band 451.97 um, placed at 49.4%): 790 tracks at the
  same spot and setup +0.171 ns. One more site row moved the overflow the
  other way, so the band's height within the check's point is no lever.
- Run 41e had global placement judge congestion by the global router in
  place of its own estimate (`-routability_use_grt`, through
  GLOBAL_PLACEMENT_ARGS). The placement came out equal to 41a's.
- Run 41f held the cell density in the band below the mesh gap (x 1,250.98 to
  1,750 um) to 55% by a partial placement blockage, to spread the selectors.
  The displaced cells left the band through the gaps (band 59.1% full) and
  the global route stopped at 39,626 tracks.

===  =========================================  ========  =========  ========  =========  =============
Run  Floorplan                                  WNS (ns)  Hold (ns)  Overflow  Cell area  Clock arrival
===  =========================================  ========  =========  ========  =========  =============
41a  Plan: 1.053e6 um2 at 50%, density 0.70     +0.336    +0.064     529       1.103 mm2  2.797 ns
41b  41a at density 0.66                        +0.340    +0.060     2,616     1.091 mm2  3.077 ns
41c  41a sized for 49% (placed at 48.7%)        +0.423    +0.078     51        1.090 mm2  2.662 ns
41d  41a sized for 49.2% of 1.042e6 um2         +0.171    +0.069     790       1.092 mm2  2.885 ns
41e  41a, the router's congestion in placement  +0.336    +0.064     529       1.103 mm2  2.797 ns
41f  41a, 55% under the mesh gap                stopped              39,626
===  =========================================  ========  =========  ========  =========  =============

Slack is the flow's at global route (slow corner, setup; fast corner, hold),
overflow in tracks over
the adjusted capacity (the global route hook holds back 65% of Metal2, 50% of
Metal3 and 15% of Metal4 and Metal5 for the detailed router), cell area from
the global route's report (repair and tree included), and clock arrival the
latest `clk_core` pin at the slow corner.

Run 41a stands. Every change that spread the band's cells moved them up
through the crossing gaps, and the band's height is held by the floorplan
check's one point, inside which it moved the overflow both ways. Its 529
tracks are at most three over on one gcell edge, against a capacity with half
of Metal3 held back, and the router cleared them: the detailed route ended
with no violation, no antenna violation, and 16 shapes of the supplies and
fill that the router does not count (first: TopMetal1 spacing), which
sign-off's DRC passed. The routed layout's own stages changed nothing: no
driver over 95% of its capacitance limit, and the setup repair at its margin
of 0.45 ns found +0.374 ns on the flow's extraction and left the database as
it was. Zero overflow at global route was aimed at and not reached.

Run 42: sign-off on the working build
-------------------------------------

`signoff run signoff/bancroft_ras_single_port.toml -j 7` on run 41a's routed
layout (51 minutes): every check passed but `record`, which fails until the
configuration has a recorded row (the release run writes it); frozen, rebuilt
and levels were not applicable. Setup +0.354 ns, hold +0.059 ns, 48.70 mW on
the sustained workload, fill 22.83 and drain 8.00 pixels a cycle, IR drop
0.111% (VDD) and 0.077% (VSS), DRC and LVS clean with both masters as black
boxes, bounding box 4.6948e6 um2. Both faults failed as they should: the
swapped address select fails `bench`, and revision A's pixel budget fails
`sdc`. The mutant check left survivors 16 and 31, which are rows M3 and M2
(`line_tags` and `address_column_q` without reset, equivalent); they carry
release 1.6's numbers 15 and 30 plus one, because the new wrapper adds a
mutant ahead of them.

The project's checks on the same layout all passed: ECO 2's model self-test
on the copy, latency at 8.0 ns (9 and 5 cycles), feed points (264 and 256),
scan shift through every chain, the four-state reset run, clock arrival
(latest 2.644 ns against 3.0 ns), the floorplan check (16 of 16, utilization
49.70%) and its self-test (14 cases), the spare reach report (772 spares in
13 clusters), the property check and its self-test. `make
single-port-path-slews` found no setup path under 0.3 ns:

    path_slews: func, worst setup slack 0.354 ns, as sign-off's
    path_slews: func, 0 endpoints under 0.3 ns
    path_slews: done, 0 weak stages

Run 43: the release run
-----------------------

`make signoff SIGNOFF_RECORD=--record RELEASE_REFERENCE_BUILD=<build of
7650c54>` in a clean clone of d72cb71, at the project's default of 8 threads
for the layout tool and 7 for each sign-off run (111 minutes). The reference
build is `make earlier-layouts northwest` in a clean clone of 7650c54 (24
minutes), whose northwest derivative is byte-equal to release 1.6's own
release build. The derivative's layout came out byte-equal to run 42's (DEF
and netlists, GDS equal but for the dates of writing), so run 42's figures
and the picture stand for it.

- `signoff run signoff/bancroft_ras_single_port.toml --record`: SIGNOFF
  PASS, 30 checks passed, frozen, rebuilt, levels and record not applicable.
  Setup +0.354 ns, hold +0.059 ns, 48.70 mW, fill 22.83 and drain 8.00
  pixels a cycle, IR drop 0.111% (VDD) and 0.077% (VSS), DRC and LVS clean,
  bounding box 4.6948e6 um2, 772 spare cells of 59,118 placed cells (1.31%).
  Both faults failed as they should (`bench` and `sdc`), and the mutant
  check left survivors 16 and 31 (rows M3 and M2).
- `signoff run --release` on the same layout: SIGNOFF PASS, 31 checks,
  `record` among them (21 items), against the 19 rows that the first run
  wrote to runs/signoff.csv.
- Every project check passed (runs/excerpts/43_project_checks.txt): ECO 2's
  model self-test, latency at 8.0 ns (9 and 5 cycles), the property check (13
  of 13) and its self-test (5 of 13 assertions failing, the one-port rule at
  step 11), feed points, scan shift through every chain, the four-state reset
  run, clock arrival (latest 2.644 ns), the floorplan check (16 of 16, 49.70%)
  and its self-test (14 cases, the outline one point off failing at 48.91%),
  and the spare reach report (772 spares in 13 clusters).
- Release 1.5's two ECO 2 layouts, rebuilt in the same run, passed sign-off's
  bench (16 of 16) and gate-level simulation (24 of 24) on both revisions
  with ECO 2's current bench patch, which gained the short tiles after a core
  reset after release 1.5 (runs/excerpts/43_release15_eco2_bench.txt).
- Releases 1.2 to 1.6 came out byte-equal to the build of 7650c54: 37 files,
  every DEF and netlist byte-equal and every GDS equal but for the dates of
  writing (runs/excerpts/43_release_compare.txt), so their sign-off runs were
  left out.
- `make single-port-path-slews`: no setup path under 0.3 ns in either mode,
  no weak stage (runs/excerpts/43_path_slews.txt).

The hand-off views were made in the release clone after the run, stamped
d72cb7114223 (runs/signoff.csv, which `--record` writes, is left out of the
stamp), and `make handoff` copied the pin order and the timing and IR
summaries to doc/handoff/single_port.

Not checked or left open: zero overflow at global route (529 tracks); the
property check covers function, not scan shift, in which both enables of a
mesh buffer may be high (the kit's model then writes through); the path
classes report still selects the two-port master alone, so it was not run on
the derivative.
