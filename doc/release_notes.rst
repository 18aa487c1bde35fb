Release notes
=============

Release 1.8 (c583165)
---------------------

Release 1.8 is release 1.7's single-port derivative with the core's
configuration refetch mended, laid out again from synthesis with release
1.7's settings (runs/44_refetch_and_workload.rst). The core's fetch request
is now set by the core reset and cleared only when the core commits a
transfer, and the ring serves it whenever it sees it high with no transfer
under way. A system that stops `clk_ring` during a core reset now gets its
configuration back within 20 `clk_ring` cycles of the restart, where release
1.7 and earlier weighted every later tile with 16 (specification, section
Refetch after a core reset). Function is otherwise release 1.7's, and so are
the outline, notch, pins and feed points.

The sustained workload is now drawn as the specification defines it, and
`make workload-sweep` measures the figures on 1,600 instances. The fill
figure is 20.556 or more on all. The drain figure falls below 8 on 6, down
to 7.964, because one tile's fill outlasts the drain, so the drain target is
open in signoff/pending. The bench's own workload case still gives 22.834
and 8. The main block's floorplan check now holds utilization to one point,
as the derivatives' checks do. The interface description gained the figures
that a testbench needs: stream capacities, the first accepting edge after a
core reset, the drain's read-ahead, and what null records and long or short
meshes do.

One `make signoff SIGNOFF_RECORD=--record` from a clean clone of commit
c583165 (run 45) gave SIGNOFF PASS on signoff/bancroft_ras_single_port.toml
(30 checks, setup +0.373 ns, hold +0.061 ns, 49.42 mW, IR drop 0.099%), with
the old refetch among the faults that the bench must fail, and `signoff run
--release` PASS on it (31 checks). `make single-port-path-slews` listed no
setup path under 0.3 ns.
Every project check passed on the derivative but the workload sweep, which
is open as listed (runs/excerpts/45_project_checks.txt). The layouts of
releases 1.2 to 1.7, their ECO scripts and the comparison of two builds
left `make signoff`, because the RTL changed. They stay in the tree and run
at d72cb71. The hand-off views were made from the release commit, and their
summaries are in doc/handoff/single_port.

After release 1.8
~~~~~~~~~~~~~~~~~

CI's bench CPU step, which adds up the CPU time of the 125 MHz grade's
twelve bench runs against the sign-off's guidance of 40 s, failed in the CI
of ebb645b (45.98 s). A clean clone of that commit on the same kind of
machine gave 64.81 s, and the step run again on that clone's bench gave
43.85 s. The RTL and
bench are unchanged since the step gave 23.0 s on another machine, so the
total follows the machine. The step now passes as open while signoff/pending
lists `bench_cpu:grade`, still fails on any run that does not pass, and has
a self-test of its own (`make bench-cpu-selftest`, in CI). CI now runs the
benches of ECO 1, the grade and the single-port derivative side by side
(`make ci-benches`), and took 25.0 minutes on a clean clone of fc93f0f.
Nothing in the design, layouts or release 1.8's record changed.

Release 1.7 (d72cb71)
---------------------

Release 1.7 is the single-port derivative, a cost-down version of release 1.6
for the same top and slot. Its two mesh buffers are the kit's single-port
512x32 macro, about half the area of the two-port one, and the die is 49 um
lower below the notch: 3,000 x 1,564.92 um with the notch fixed at 1,200 x
646.38 um, a bounding box of 4.6948e6 um2 against release 1.6's 4.8422e6 um2
(document The single-port derivative, doc/single_port.rst, and
runs/41_single_port.rst). Function, clocks, modes, ports, budgets and the pin
order are release 1.6's. doc/single_port_layout.png is its routed layout.

The RTL is ECO 2's copy with two patches in single_port/: a wrapper of its
own for the single-port macro, and the mesh buffers on it with the read and
write addresses muxed in front of the one port. The mesh buffers now depend
on the one-port rule, that no buffer is read and written in one cycle, which
holds only through three guarantees of the dispatcher (specification, section
The single-port derivative). `make single-port-property` proves the rule at
both macros' enables on the dispatcher and the mesh ingress together, with
every other input free, and its self-test sees the rule fail when the
dispatcher releases a buffer with a row load in flight. The plan was reviewed
before anything was built (doc/design_review.rst, rows S1 to S7).

The core band is 448.19 um high and about 63% full, close to the main block's
band. The trial floorplan (run 41a) routed with 529 tracks over at global
route at the mesh gap's foot, and five trials on its causes made it no better
(runs 41b to 41f), so the plan's arrangement stands.

One `make signoff SIGNOFF_RECORD=--record RELEASE_REFERENCE_BUILD=<build of
7650c54>` from a clean clone of commit d72cb71 (run 43, 111 minutes) gave
SIGNOFF PASS on signoff/bancroft_ras_single_port.toml (30 checks, setup
+0.354 ns, hold +0.059 ns, 48.70 mW, IR drop 0.111%) and `signoff run
--release` PASS on it (31 checks). Every project check passed on the
derivative, the property check among them (runs/excerpts/43_project_checks.txt),
and `make single-port-path-slews` listed no setup path under 0.3 ns. Release
1.5's two ECO 2 layouts passed sign-off's bench and gate-level simulation
again with ECO 2's current bench patch (runs/excerpts/43_release15_eco2_bench.txt).
Releases 1.2 to 1.6 came out byte-equal to the build of 7650c54 (37 files,
runs/excerpts/43_release_compare.txt), so their sign-off runs were left out of
this run. The hand-off views were made from the release commit itself, and
their summaries are in doc/handoff/single_port.

CI now places the single-port derivative in place of the northwest derivative
(`make ci-northwest` keeps the latter) and runs the property check with its
self-test.

Release 1.6 (38c6fd1)
---------------------

Release 1.6 is the northwest derivative, for a second controller whose top
gives the rasterizer a slot 3.00 mm wide with its DDR and fetch block at the
slot's northwest corner. It has release 1.5's function with ECO 2's
short-mesh rule built from RTL (ECO 2's copy, synthesized afresh), at 125 MHz
with spare cells. It is laid out anew on a 3,000 x 1,614.06 um L notched by
1,200 x 646.38 um (document The northwest derivative, doc/northwest.rst, and
runs/38_northwest.rst). doc/northwest_layout.png is its routed layout.

Its streams enter on the notch's inner vertical edge beside an ingress
pocket, and the four input macros stand in the east arm. The mesh and record
flows come down to the core band through gaps of their own in the upper bank
row, and the drain sits at the band's east end beside the pixel pins. The
plan was reviewed before its first layout (doc/design_review.rst, rows D1, D2
and N1 to N8). Its spare mix is derived from ECO 2's cones, with antenna
diodes in every cluster (rows K11 and K14).

The derivative's targets differ from the specification's in the stream
budgets (4.3 ns for the trapezoid and mesh streams and 4.6 ns for the pixel
stream, with no revision A) and in the outline (width 3,000 um or less,
bounding box 4.90e6 um2 or less). Its utilization is the floorplan check's at
placement, which must be 50% within one point.

One `make signoff SIGNOFF_RECORD=--record RELEASE_REFERENCE_BUILD=<build of
aababb9>` from a clean clone of commit 38c6fd1 (run 40) gave SIGNOFF PASS on
signoff/bancroft_ras_northwest.toml (30 checks, setup +0.411 ns, hold +0.058
ns, 48.08 mW). `signoff run --release` passed on it too (31 checks, its
record compared with the rows that the first run wrote). Every project check
passed on the derivative (runs/excerpts/40_project_checks.txt), and `make
northwest-path-slews` listed no setup path under 0.3 ns. Releases 1.2 to 1.5
came out byte-equal to the build of aababb9 (DEFs and netlists byte-equal,
GDS equal but for the dates of writing, runs/excerpts/40_release_compare.txt),
so their sign-off runs were left out of this run. The figures of run 40 are
in runs/signoff.csv, runs/excerpts/40_signoff_verdicts.txt and
runs/excerpts/40_project_checks.txt.

The mutant check's survivor on ECO 2's copy (row M5), which release 1.5's
runs had left, is caught by ECO 2's bench patch from this release.

The derivative's global route ends 151 tracks over the adjusted capacity
(run 38h, one track on each of 149 gcell edges at the mesh gap's foot), and
the router clears them. Its worst hold is +0.058 ns at the fast corner, and
its hand-off timing views come from the flow's own extraction, as for the
earlier releases. Its equivalence and RTL checks leave 72 of 33,647 compare
points to 20,000 random cycles.

CI in release 1.6
~~~~~~~~~~~~~~~~~

The test command, `make ci`, checks the reference model against the test
cases, and runs the testbench, the coverage and the mutants through `signoff
run --only lock,design,bench,coverage,mutants`, and the latency runs. It takes
the design (release 1.2's revision A) through synthesis, floorplan and
placement with the placement checks, proves the placed netlist equal to the
RTL, runs `signoff run --early` on the placed DEF, and holds the placement to
the floorplan and scan targets. It checks that the IR check's feed points in
signoff/bancroft_ras.power.toml match the floorplan's grid (`make
power-sources-check`, with its self-test).

It then makes the ECO 1 copy, checks its patched model and runs `signoff run
signoff/bancroft_ras_eco1.toml --only lock,design,bench` on it (`make
eco1-model-check eco1-bench`). For the 125 MHz grade it runs `signoff run
signoff/bancroft_ras_125mhz.toml --only lock,design,bench` and adds up the
bench runs' CPU time against 40 s (`make grade-bench bench-cpu-grade`).

It takes the northwest derivative through synthesis and placement, proves its
placed netlist equal to the RTL, and runs `signoff run
signoff/bancroft_ras_northwest.toml --early`. It runs the derivative's
floorplan check with the self-test, which fails the check on an outline one
point off, a flipped bank, moved pins and a cell in a keep-out. It runs the
spare reach report on that placement and sees it fail on release 1.2's
placement, which has no spares (`make northwest-early northwest-equiv
northwest-floorplan northwest-spare-reach-selftest`). Last, it makes ECO 2's
copy, checks its patched model and runs `signoff run
signoff/bancroft_ras_125mhz_eco2.toml --only lock,design,bench` (`make
eco2-model-check eco2-bench`).

CI places two flows, release 1.2's revision A and the northwest derivative,
and routes none. The derivative's placement took the place of the grade's
base with spares in CI, because CI already took 22.0 minutes with the base
with spares (at 37dc3a9) and would pass 20 with both. With the derivative it
took 18.0 minutes (at 522f9d3, a clean clone with an empty HOME). `make
ci-spares` runs the base with spares as CI did up to release 1.5. `make
power-sources` writes the feed point file again after an outline change.

Sign-off in release 1.6
~~~~~~~~~~~~~~~~~~~~~~~

To build release 1.6, clone the repository, check its commit out and run
`make signoff` in it::

    git clone REPOSITORY bancroft-ras && cd bancroft-ras
    git checkout 38c6fd1        # release 1.6
    make signoff

`make signoff` builds the northwest derivative to GDS (`make northwest`) and
runs `signoff run` and then `signoff run --release` on it
(signoff/bancroft_ras_northwest.toml). Beside them it runs the project's own
scripts on the derivative: ECO 2's model self-test and the latency runs at 8.0
ns on ECO 2's copy, which is the derivative's RTL, the feed point check, the
scan shift simulation, the four-state reset simulation, the clock arrival
check, the floorplan check and its self-test, and the spare reach report.

It then rebuilds every earlier layout to GDS (release 1.2's two revisions,
both with ECO 1, both revisions of the 125 MHz grade, both revisions of the
base with spares and ECO 2 on both). With RELEASE_REFERENCE_BUILD set to the
build folder of another commit, it compares the layouts of releases 1.2 to
1.5 with that build (`make release-compare-all`). Releases 1.2 to 1.5 get no
sign-off run of their own there, because their layouts must come out
byte-equal to the ones that runs 17 to 34 signed off. `make signoff-earlier`
runs the six configurations of releases 1.2 to 1.4, and `make
signoff-release15` the four of release 1.5 with their project checks and
path slews, as release 1.5's `make signoff` did. The run ends with `make
northwest-path-slews`, which lists the slew, load and wire of every stage of
sign-off's setup paths under 0.3 ns on the derivative.

After sign-off, `make views-northwest` writes the derivative's views to
build/bancroft_ras_northwest/views/northwest, and `make
northwest-path-classes` reports its path classes and SRAM clock windows. The
hand-off summary doc/handoff/northwest comes from run 40, through `make
views-northwest` and `make handoff`.

Release 1.5 (aababb9)
---------------------

Release 1.5 adds spare cells to the 125 MHz grade's base and ECO 2, a change
of function made on that base in the metal layers alone. From release 1.5 the
tile of a short mesh is warped with the last complete mesh since the core
reset, where it was undefined (specification, section Mesh and warp, and
document ECO 2: short meshes, doc/eco2.rst). The base carries 600 spare
cells in 13 clusters beside every unit's control logic, each spare gate's
output with a via and a Metal2 stub (document The 125 MHz speed grade,
section Spare cells). ECO 2 rewires 36 of them in place, with every base cell
and the fill where they were. ECO 2 changes Metal2, Via2, Metal3, Via3 and
Metal4 alone, in five metal masks, and Metal1, Via1, Via4, Metal5 and the top
layers are frozen in sign-off. The record is runs/31_eco2_metal_only.rst.
Release 1.5's first build (commit 17a832a, runs 27 to 30,
runs/27_spares_and_eco2.rst) left ECO 2 unsigned.

One `make signoff SIGNOFF_RECORD=--record RELEASE_REFERENCE_BUILD=...` from a
clean clone of commit aababb9 (runs 31 to 34), with the sign-off runs two at
a time, gave SIGNOFF PASS on all four layouts of release 1.5: the base's
revision A (run 31) and B (run 32), and ECO 2 on each (runs 33 and 34). It
rebuilt releases 1.2 to 1.4 byte-equal to the build of 2a49d05 (DEFs and
netlists byte-equal, GDS equal but for the dates of writing). Every project
check passed on all four layouts: feed points, latency at 8.0 ns, scan
shift, the four-state reset run, clock arrival against 3.0 ns, the floorplan
check, the spare reach report, ECO 2's model self-test, ECO 2's equivalence
proof (EQUIVALENT on both) and the changed-layer list. `signoff run
--release` passed on all four layouts in the same run, and `make
path-slews-release` listed the stages of every setup path under 0.3 ns on
each (runs/excerpts/31_path_slews.txt). The whole `make signoff` took 208
minutes.

Each figure in the table comes from runs 31 to 34 (runs/signoff.csv,
runs/excerpts/31_signoff_verdicts.txt and the project's checks in
runs/excerpts/31_project_checks.txt). The specification column holds the
125 MHz grade's targets.

=====================================  ============================  ==============  ==============  ==============  ==============
Target                                 Specification (125 MHz)       Base A, run 31  Base B, run 32  A, ECO 2, 33    B, ECO 2, 34
=====================================  ============================  ==============  ==============  ==============  ==============
Setup, slow corner                     8.0 ns, 0.26 ns uncertainty   +0.292 ns       +0.187 ns       +0.222 ns       +0.187 ns
Hold, fast corner                      0 ns, 0.05 ns uncertainty     +0.041 ns       +0.043 ns       +0.041 ns       +0.043 ns
Stream budgets, mode func              A 3.5 ns, B 4.3 ns (pixels    met             met             met             met
                                       4.6 ns)
Clock insertion, latest pin            3.0 ns or less                2.566 ns        2.566 ns        2.566 ns        2.566 ns
Utilization of the free area           50%                           49.9%           49.9%           49.9%           49.9%
Die bounding box (goal)                4.75e6 um2 or less            4.7397e6 um2    4.7397e6 um2    4.7397e6 um2    4.7397e6 um2
Power, sustained workload (goal)       55.0 mW or less at 125 MHz    47.91 mW        47.95 mW        47.91 mW        47.95 mW
Static IR drop, worst rail             3% per rail                   0.079%          0.079%          0.079%          0.079%
DRC and LVS                            clean, no waiver              clean           clean           clean           clean
Fill figure, sustained workload        20 group pixels a cycle       22.83           22.83           22.83           22.83
Drain figure, sustained workload       8 pixels a cycle              8.00            8.00            8.00            8.00
Span lane to bank write                9 cycles or less              9               same RTL        9               same RTL
Tile read to pixel output              5 cycles or less              5               same RTL        5               same RTL
Instances added or moved by the ECO    3% or less                    (none)          0.123%          0 (metal only)  0 (metal only)
Spare cells                            about 1% of instances         600 (1.03%)     600             564 free        564 free
=====================================  ============================  ==============  ==============  ==============  ==============

The base with spares ends its global route 84 tracks over the adjusted
capacity, and the router clears them. The hand-off summaries of the four
layouts (doc/handoff/A_125mhz_spares, B_125mhz_spares, A_125mhz_eco2 and
B_125mhz_eco2) come from runs 31 to 34. `make views-spares` writes the views
of the four layouts to build/bancroft_ras_125mhz_spares/views/A, B, A_eco2
and B_eco2. `make picture-spares` draws the spare clusters, and `make
picture-eco2` ECO 2's spares and routed nets.

After release 1.5
~~~~~~~~~~~~~~~~~

After release 1.5, ECO 2's script times both corners and repairs hold and
slew with spare cells alone, wired in series (document ECO 2: short meshes,
section Repair with spares, and runs/35_eco2_spare_repair.rst). The release
layouts need no repair, and both ECO 2 layouts rebuild with it equal to
release 1.5's (run 35), so runs 33 and 34 stand for them. Two trials on
revision A force a hold repair (one spare delay cell, run 36) and a slew
repair (two spare buffers, run 37), and pass sign-off's rtl, equiv, frozen,
slack, electrical, routing and parasitics checks. The slew trial leaves
+0.039 ns of setup, where the script's estimate read +0.303 ns.

`make eco2-trial-hold` and `make eco2-trial-slew` run ECO 2 on revision A
with a hold margin or a slew limit that makes its script repair with spare
cells, into layouts of their own, and judge each with `signoff run --only
rtl,equiv,frozen,slack,electrical,routing,parasitics` (runs 36 and 37). They
are trials, not release layouts.

Release 1.4 (2a49d05)
---------------------

Release 1.4 (runs 21 to 26, runs/21_speed_grade_125mhz.rst) is the 125 MHz
speed grade of release 1.3 on both revisions, with releases 1.2 and 1.3
rebuilt in the same run. The grade is a patch of the design description in
grade/ (document The 125 MHz speed grade, doc/grade_125mhz.rst). Release
1.4's grade (runs 21 and 22) read +0.260 and +0.058 ns of setup, +0.018 ns of
hold and 48.00 and 48.05 mW.

doc/layout.png is the grade's revision A (run 21). The hand-off summaries
doc/handoff/A_125mhz and B_125mhz come from runs 21 and 22. `make
views-grade` writes the grade's views to build/bancroft_ras_125mhz/views/A
and B, and `make path-classes-grade` reports the grade's path classes and
SRAM clock windows.

Release 1.3 (5e340f2)
---------------------

Release 1.3 is both revisions of release 1.2 with ECO 1, the `late_tiles`
counter, by a functional ECO on their routed databases (runs 17 to 20,
runs/19_eco1_late_tiles.rst, and document ECO 1: late-tile counter,
doc/eco1.rst). Release 1.3's figures are in runs/19_eco1_late_tiles.rst.
Its two layouts with ECO 1 (runs 19 and 20) read +0.170 and +0.259 ns of
setup, +0.074 and +0.075 ns of hold, 44.333 and 44.370 mW and 0.155% of the
instances added or moved.

Release 1.3's `make signoff` rebuilds release 1.2 first, because the frozen
RTL, bench, cases, model and flow scripts of 1.2 are unchanged in it. ECO 1
is the three patches in eco/ (to the RTL, bench and model), which the build
applies to a copy in build/eco1/. Release 1.2 therefore stays buildable from
5e340f2 as well as from 86cf892. `signoff run --release` passed on both
revisions with ECO 1 on that run's build. Later commits add only the
records, summaries and pictures of the release run.

One mutant survives that the locked bench cannot catch (doc/design_review.rst,
row M4), because no run of the locked bench gives a lane an empty scanline.
The ECO 1 bench patch adds such a tile, which catches it on the patched copy.

doc/eco1_cells.png marks ECO 1's cells and their wires on release 1.3's
revision A (`make picture-eco1`). `make views` writes the hand-off views of
both revisions and of both with ECO 1 (GDS, abstract LEF, timing models and
SPEF at the slow and fast corners, netlist, constraints of modes func and
shift, pin order and summaries) to build/bancroft_ras/views/A, B, A_eco1 and
B_eco1. `make handoff` copies the pin orders and the timing and IR summaries
into doc/handoff/ for commit, and the integration guide (doc/integration.rst)
describes them. The summaries A_eco1 and B_eco1 come from runs 19 and 20.
`make release-compare RELEASE_REFERENCE=...` compares the layouts of
releases 1.2 and 1.3 with another commit's build.

Release 1.2 (86cf892)
---------------------

Release 1.2 adds clock gating of the datapath's register groups on release
1.1's outline, pins, floorplan and power grid (runs 15 and 16,
runs/15_clock_gating.rst). Run 15 ends its global route 273 tracks over,
against 45 in run 13 (release 1.1), and the router clears them. The hand-off
summaries doc/handoff/A and B come from runs 17 and 18, its rebuild in
release 1.3.

`make enable-duty` counts how often each clock gate is open on the workload
run of the RTL, and `make gate-slack` reports the setup slack at every gate's
enable on the routed layout.

Release 1.1 (e086f16)
---------------------

Release 1.1 is the third floorplan, with the configuration ring in the north
arm's spare room (runs/12_ring_in_the_arm.rst and
runs/13_closure_ring_in_the_arm.rst).

Release 1.0 (26b894f)
---------------------

Release 1.0 is the second floorplan, with the bank rows facing one core band
(runs/10_release.rst). The layouts of releases 1.0 to 1.5 share its die,
3,240.00 x 1,462.86 um with its northeast corner notched by 1,296.00 x
521.64 um (runs/08_facing_bank_rows.rst).
