The 125 MHz speed grade: runs 21a to 26
=======================================

Release 1.4 is the 125 MHz speed grade of release 1.3: the same function,
`late_tiles` included, closed again with `clk_core` at 8.0 ns on release 1.2's
outline, pins, pin order, grid and feed points, with revision B made by
revision B's ECO on the grade's routed revision A. The grade's plan is the
document The 125 MHz speed grade. Runs 21a and 21b decided the flow; runs 21
to 26 are one `make signoff SIGNOFF_RECORD=--record` from a clean clone of
commit 2a49d05, with build/ empty, the flow at 8 threads and the sign-off runs
two at a time at 7 threads each. Run 21 is the grade's revision A, run 22 its
revision B, runs 23 and 24 release 1.2's revisions A and B, and runs 25 and
26 release 1.3's (both revisions with ECO 1).

Run 21a: release 1.3's settings at 8.0 ns
-----------------------------------------

The grade's copy laid out with release 1.3's flow settings and the period at
8.0 ns met setup at global route with +0.248 ns and missed it by 0.299 ns on
the routed layout's extraction (the flow's own, slow corner). The worst paths
were weak drivers on long wires that global routing had estimated lighter:

.. code-block:: text

   u_bank_crossbar.fill_valid[4]  ->  gen_bank[4] A_MEN         -0.299 ns
     rebuffer4726 (inv_1)      slew 1.001   _36294_ (nor2b_2)   slew 1.244
     rebuffer16821 (inv_2)     slew 1.167   launch clock 2.486 ns, macro clock 2.286 ns
   gen_lane[1].u_span_lane.group_column[3]  ->  u_mesh_ingress.node_bottom[62]   -0.172 ns
     _54928_ (nand4_1) driving 107 fF, slew 1.916 ns
   pix_tready (3.5 ns)  ->  u_tile_drain.pix_tdata[7]          -0.114 ns
   revision B, pix_tready (4.6 ns)                             -0.369 ns (placement wires)

Run 21b: the grade's flow
-------------------------

Two changes, each at its cause, went into the next run:

* A setup repair on the routed layout's own extraction (flow/eco_setup.tcl,
  `ECO_SETUP_MARGIN = 0.35`), which sizes and buffers only, legalizes the
  changed cells among the locked others and routes only their nets again.
  In run 21b it found -0.754 ns, sized 33 cells, added none, routed 72 nets
  again and left +0.357 ns.
* The drain's output stage (317 registers and clock gates) held at the foot of
  the southeast corridor, x 3062 to 3238 and y 120 to 400 um, between revision
  A's pixel pins on the east edge and revision B's at the corridor's foot.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21a (flow)
     - Run 21b (flow)
     - Run 21 (sign-off)
     - Run 22 (sign-off)
   * - Setup, slow corner
     - -0.299 ns
     - +0.357 ns
     - +0.260 ns
     - +0.058 ns
   * - Hold, fast corner
     - +0.039 ns
     - +0.043 ns
     - +0.018 ns
     - +0.018 ns
   * - `pix_tready`, A at 3.5 ns
     - -0.114 ns
     - +0.402 ns
     - met
     - 
   * - `pix_tready`, B at 4.6 ns
     - -0.369 ns (placement)
     - +0.044 ns (placement)
     - 
     - +0.058 ns
   * - Crossbar grant to `A_MEN`
     - -0.297 ns
     - +0.373 ns
     - met
     - met
   * - Clock insertion, latest pin
     - 2.771 ns
     - 2.490 ns
     - 2.489 ns (make clock-arrival)
     - 2.489 ns
   * - Global route overflow (adjusted capacity)
     - 113
     - 89
     - 89
     - 

The path classes of the plan at both corners are in
runs/excerpts/21_path_classes.txt (make path-classes-grade on run 21's
build). With the setup repair, every setup path of the flow's extraction
has at least +0.357 ns, so no stage on a path under 0.3 ns of slack remains in
the flow's timing; in sign-off's extraction, whose worst path reads 0.1 ns
below the flow's, the worst paths (the span lanes' group column into the
mesh rows at +0.260 ns on A, `pix_tready` at +0.058 ns on B) were not read
stage by stage for slew in this run.

SRAM clock windows
------------------

The tree builder's own tree was kept, with no hand-set macro clock
(document The 125 MHz speed grade, The window of the macro clock). The
latest launch and capture clocks of each SRAM, slow corner, from the worst
paths into `A_MEN` and out of `A_DOUT` (scripts/clock_windows.py):

.. code-block:: text

   run 21a: SRAM clocks 2.030 to 2.288 ns, launch 2.476 to 2.611 ns, capture 2.168 to 2.507 ns
   run 21b: SRAM clocks 1.758 to 1.985 ns, launch 2.202 to 2.261 ns, capture 1.956 to 2.137 ns

The tree's skew is 0.402 ns at sign-off (clock_skew_ns), its latest pin
2.489 ns against the limit of 3.0 ns, and the port registers' spread 0.160 ns.

The release run
---------------

All six configurations gave SIGNOFF PASS (runs/excerpts/21_signoff_verdicts.txt),
and every project check passed on all six: the feed points, latency at 8.0 ns
(9 and 5 cycles without contention) and at 8.70 ns, the scan shift of all nine
chains, the four-state reset run with the ring read back (7 of 7), clock
arrival and the floorplan check. Releases 1.2 and 1.3 rebuilt exactly: make
release-compare against the build of 5e340f2 (runs 17 to 20) found all four
layouts' routed DEFs, routed netlists and release 1.2's synthesized netlist
byte-equal, and their GDS equal but for the dates of writing
(runs/excerpts/21_release_compare.txt), and their sign-off setup and hold
equal those of runs 17 to 20 to the digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21, grade A
     - Run 22, grade B
   * - Setup, slow corner
     - +0.260 ns
     - +0.058 ns
   * - Hold, fast corner
     - +0.018 ns
     - +0.018 ns
   * - Power, workload at 125 MHz
     - 48.00 mW
     - 48.05 mW
   * - Static IR drop, worst rail
     - 0.091%
     - 0.091%
   * - Cell area
     - 1.0823e6 um2
     - 1.0825e6 um2
   * - Die bounding box
     - 4.7397e6 um2
     - 4.7397e6 um2
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Instances added or moved by the ECO
     - 
     - 0.052% (12 added, 18 moved, 22 resized)
   * - Mutants, control mutants
     - 96.7%, 100%
     - 96.7%, 100%

`signoff run --release` on the same build passed on both grade revisions,
with 31 checks on revision A and 32 on revision B, the record check 21 of 21
and 22 of 22 against the rows that the release run wrote, the goals and the
fault that times the grade at 8.70 ns (runs/excerpts/21_release_bars.txt).
The whole `make signoff` took 165 minutes, the release bars last.

The bench's twelve runs at 8.0 ns took 23.0 CPU seconds together alone
(scripts/bench_cpu.py, the grade's CI bench build), against the sign-off's
guidance of 40 s, with the same runs as release 1.3; the script failed as it
must with a 5 s limit (make bench-cpu-selftest).

What stays open
---------------

* Hold is +0.018 ns at the fast corner on both revisions, on `scan_in[0]` into
  a read register's scan input in mode func. It meets the target, with its
  50 ps of uncertainty, and is 56 ps below release 1.3's.
* Revision B's `pix_tready` meets its 4.6 ns with +0.058 ns.
* The grade's global route ends 89 tracks over the adjusted capacity on 88
  gcell edges, every one with free tracks (the tightest at 2477, 446 um, in
  the core band at bank 3's east end), down from 273 in release 1.2; the
  router cleared every violation. Global routing holds back 65% of Metal2 and
  50% of Metal3 for the detailed router, so these edges are over that share,
  not over their tracks, and no further run was spent on them.
* The slew of each stage on sign-off's worst paths was not read.
* The standing notes of release 1.3 hold: DRC density is not checked, SRAMs
  are black boxes in DRC and LVS, 72 compare points rest on random cycles,
  glitch power is left out, the release bars skip the extra DRC rules, and
  the latency probes run beside the bench.
