The configuration ring in the north arm, at 50%
===============================================

This is the third attempt at the specification's 50% utilization; run 04 was
the first and run 08 the second. It keeps run 08's bank rows and outline and
changes what the north arm's spare room holds. The argument below was written
before the run.

Argument from the data flow
---------------------------

Run 10's placement (read from its 3_place.def) leaves 0.092 mm² of cells above
the upper bank row. About a third is the ingress, which belongs there
(`u_trap_ingress` 19,354 um² and `u_mesh_ingress` 14,907 um² of named cells);
the rest are lane, bank and drain cells, unnamed gates and repair buffers
(13,463, 5,715, 4,636, 26,918 and 6,271 um²) that the return step of
`flow/rescue_place.tcl` did not bring back into the core band, and whose wires
cross the upper row twice. At the same time the arm's spare room above the
pocket (443 x 408 um, 0.181 mm²) is a keep-out that holds no cell but counts
as free area: 8.7% of the 2.085 mm² on which the utilization is measured.

The core band holds 0.88 mm² of cells. Of its units, the configuration ring
has the narrowest and least critical cut to the others:

* Its ports are serial: one data bit in and one out at the 50 ns ring clock,
  with 20 ns budgets.
* It gives the core 174 held configuration bits and takes the status, both
  stable while in use (the `qualified` crossing of the structure file), and
  five handshake levels into synchronizers. Every path between it and the
  core is held by the 8.7 ns crossing limit of the constraints, not by a
  clk_core cycle with an SRAM read in it.
* The lanes take 272 bits of node words a cycle from the node selectors, the
  crossbar takes and gives every bank's fill and read words, and the drain
  reads every bank: each of these cuts is wider and is timed at 8.7 ns with
  the SRAMs' 6.6 to 6.9 ns read in front.

So this attempt gives the arm's spare room above the pocket to the ring as a
fence in place of the keep-out (`FLOORPLAN_ARM = ring`, `flow/floorplan.py
--arm ring`, fence in `flow/regions.tcl`). The ring's registers, clock gates,
synchronizers and its reset synchronizer join the fence by name, and the
unnamed gates by their neighbours. The ring's 174 bits come down beside the
queue's 85 through the 120 um gap between B5 and B6 (about 500 vertical tracks
on Metal2 and Metal4). Pins, macros, outline and every other region and
keep-out stay as in run 10.

Expected: the core band loses about 0.10 mm² of its 0.88 mm² of cells (11%),
which should lower run 10's global-route overflow (99 at its first route,
gathered over B2 and B3 at x 2,160 to 2,585 um), and the spare room stops
counting as empty free area. Risks: the ring's wires to the band (about
2,000 um to the far lanes, within 8.7 ns), the clk_ring tree across the die,
and chain 8's scan ports on the west edge.

The attempt is judged at global route after the clock tree, against run 10:
overflow, WNS, the congestion map and the placement picture. It is routed in
detail only with no overflow and timing nearly met.

Global route
------------

Each line is one run to global route after the clock tree, at the slow
corner with global-route parasitics, in a build of its own at 8 threads.
Overflow counts tracks over the global router's adjusted capacity after its
last pass; "first" is the overflow of its first routes. Run 10 is the
release run of the second attempt's floorplan.

=====  ==========================================  ========  ========  =========  ==========
Step   Change                                      Overflow  First     WNS (ns)   Wire (m)
=====  ==========================================  ========  ========  =========  ==========
10     Run 10, arm's spare room a keep-out         99        37,177    +0.968     5.793
a      Ring fenced in the arm's spare room         1,155     31,562    +0.489
b      Fence dissolved after global placement      29        28,732    +0.736     5.594
c      Review fixes: weight select in the fence,   45        30,142    +0.835     5.619
       reset synchronizer out of it, repair to
       85% of each capacitance limit
=====  ==========================================  ========  ========  =========  ==========

Where the overflow lies, by region (from each run's congestion report):

==============  ======  ======  ======
Region          Run 10  a       b
==============  ======  ======  ======
North arm       3       1,087   0
Core band west  0       1       0
Core band       71      10      16
centre
Core band east  24      41      13
Lower bank row  1       16      0
==============  ======  ======  ======

Step a: the fence held the ring (2,302 cells, 95,991 um²) in the arm, but it
also kept out the buffers that the clock tree and repair add later, and
these were legalized along its edge: 132 leaf buffers of the ring's clocks
and 350 repair buffers of its nets stood just outside it, most where the
arm's channel meets it (x 1,400 to 1,600 um, y 1,100 to 1,300 um), and the
horizontal tracks there overflowed by 1,087. The worst path was `scan_en`
(which the flow's constraints time at 3.5 ns) to the ring's clk_core status
registers, +0.489 ns.

Step b: the placement hook dissolves the fence once global placement and the
return step are done (commit d699f76). The ring stays where it was placed,
and its buffers now stand beside it: 186 leaf buffers and 473 repair
buffers inside the room, 7 outside. Overflow fell to 29, all of it one or
two tracks in the core band: at the top edge of the queue's landing box
(records and dispatcher, x 1,330 to 1,630 um) and among the crossbar's fill
words over B3 (x 2,580 to 2,660 um), the same two places that hold most of
run 10's 99. The worst path is now `rst_ring_n` to the ring's reset
synchronizer in the arm under the 8.7 ns limit on reset pins, +0.736 ns; no
clk_core path is worse.

Cells above the upper bank row after placement, other than the ring and the
ingress (um², from each 3_place.def):

==================  ======  ======
Unit                Run 10  b
==================  ======  ======
Lanes               13,463  2,604
Banks               5,715   0
Drain               4,636   2,923
==================  ======  ======

The return step moved 3,306 core cells into the band, against 4,628 in run
10. Pictures of step b's placement and its RUDY map, and of step a's
placement, are in runs/pictures (12_placement.png, 12_rudy.png,
12a_placement.png, made by `make picture` at half size).

Step b was routed and given to sign-off in a clean clone (commit d699f76,
`make signoff FLOORPLAN_ARM=ring`, record not written). The router ended with
0 violations, and the flow's extracted setup was +0.603 ns. Sign-off's
`electrical` check failed: "3 pins over; worst rebuffer3567/X 334 fF (at most
300), rebuffer3559/X 321.4 fF (at most 300)", two buffers of bank 4's read
data. Every other check that finished passed, `drc` had not finished, and the
run was stopped there for step c. The flow's repair works from estimates
that sign-off's slow-corner extraction exceeds by 12%, so step c repairs to
85% of each capacitance limit (`CAP_MARGIN = 15`).

Review
------

Step b's floorplan was given to a reviewer who had no part in it, with the
requirements and the new floorplan section (doc/design_review.rst, rows G1 to
G18). Two points of the argument above were wrong. The ring holds both clock
domains, so its 174 port bits are one-cycle clk_core paths and not crossing
paths under the 8.7 ns limit (G2). And the fence's vote had drawn the drain's
column-weight select into the arm with the ramp, so the cut actually built
was 4 column bits up, 40 weights down and 14 pulses up, through the gaps
between B5 and B6 and between B6 and B7 (G1, G10). Step c makes that cut
deliberate by putting the 40 weight registers in the fence by name, and
leaves the ring's reset synchronizer out of the fence (G3). The synchronizer
is then placed at the fence's foot rather than at its pin, and `rst_ring_n`
reads +1.426 ns at global route.

Step c's overflow (45, all of it one track over at the top of the queue's
landing box and beside it, x 1,400 to 1,800 um) is higher than step b's but
below run 10's 99. After the stage's last incremental reroute the overflow
reads 13 in step c, 22 in step b and 26 in run 10 (GRT-0752 in each
5_1_grt.log). Neither attempt reached zero overflow. Step c is taken as the floorplan of the closure run
(run 13), with `FLOORPLAN_ARM = ring` as the flow's default.

Step c was routed and signed off on both revisions as runs 13 and 14
(runs/13_closure_ring_in_the_arm.rst), after a capacitance ECO was added to
the route stage.
