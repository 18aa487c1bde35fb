ECO 2 in five metal masks: runs 31a to 34
==========================================

Release 1.5's first build (runs 27 to 30, runs/27_spares_and_eco2.rst) signed
off the grade's base with spare cells on both revisions, but not ECO 2:
sign-off's frozen check found 50 or 51 vias from Metal1 placed or removed at
rewired pins and, on two nets, a Metal5 wire and a Via4 gone. Runs 31a and 31b
decided the fix; runs 31 to 34 are one `make signoff SIGNOFF_RECORD=--record
RELEASE_REFERENCE_BUILD=<build of 2a49d05>` from a clean clone of commit
aababb9, with build/ empty, the flow at 8 threads and the sign-off runs two at
a time at 7 threads each. Run 31 is the base's revision A, run 32 its revision
B, run 33 revision A with ECO 2 and run 34 revision B with ECO 2.

Run 31a: the fourth attempt, on the first build's base
--------------------------------------------------------

The route of ECO 2 was rebuilt around what the router keeps (document ECO 2:
short meshes, section Routing and masks). A net that loses a pin is cut back
to the branch that leads nowhere, and the via on the lost pin passes in place
to the net that takes the pin; a net that gains a pin keeps its wires, with
Metal5 as the router's top layer and blockages on Metal5 leaving no room for
a new wire there; nets with a via off the Metal2 tracks are held. Each step
was judged on the spliced DEF against the base by a count of its vias from
Metal1, then by `signoff run --only frozen`:

==========================================  ==================  ==============
Step                                        Via1 gone / new     Metal5, Via4
==========================================  ==================  ==============
First build (run 29)                        19 / 48             2 nets changed
Nets that lose a pin trimmed, vias passed   2 / 37              99 statements
                                                                new
Router's top layer Metal5, blockages one    11 / 40             3 statements
spacing off the shapes there                                    gone (trim)
Held-layer shapes never trimmed, unloaded   1 to 2 / 36 to 37   unchanged
nets held with their driver's via and a
least-area piece
Nets with off-track vias held               0 / 35              unchanged
==========================================  ==================  ==============

Two things were tried and dropped. Putting moved vias back in the splice (a
jog or a patch on Metal2 from the router's via to the old place) left
notches, dead ends and a short with a via that another net had taken; the new
rule check of the finish step failed on each of them, which showed that check
failing on a bad layout. Giving the kept vias to the router as held wiring,
with their pins taken off for the route, left 151 Metal1 shorts and min-area
faults against the pins.

Sign-off's frozen check on that layout (commit 343c930, `--only frozen` on
both revisions): Metal5 and Via4 pass; Metal1 fails with 35 changes, all new
vias on the outputs of the spare gates that the change uses, which have no
via in the base.

Run 31b: stubs on the spare outputs
-----------------------------------

A first try put a pin of the routing session on Metal2 beside each spare
gate's output before the global route, so that the router would draw the
stub. The global route's pin access then failed on 146 pins, real ports
among them (DRT-0073), and with the pins added before the detailed route
instead, the incremental global route found no access to 12,545 pins. The
router stores no access points in the database. The stubs are therefore
drawn by flow/spare_stubs.tcl at the end of the route stage, as held wiring,
and the router is run again to clear the other nets from them. Drawn at the
pin's middle, 389 of 518 stubs passed the rule check at once; with the
router clearing the way, 490; with each faulted stub moved on to its next
place, all 518 (the last 28 at their fifth place). The base's setup slack
stayed +0.292 ns and its hold +0.041 ns (`--only slack,electrical,routing,antenna`,
all four pass).

With the stubs, the router still replaced the stub's via of several used
gates when the stub's via stood where a Metal2 track meets no Metal1 track,
and re-entered their pins with vias of its own choice. The stubs now stand
where a Metal2 track crosses a Metal1 track, with `Via1_YY` first, the via
that the router takes most on cell pins (119,943 of 211,149 in the base).
The router then still moved a via on one or two spares (`nand2_11`, and on
revision A also `inv_6`). The make step runs the change again with the spares taken last on which the router
moved a via, up to three attempts: revision A needed three, revision B two,
and neither moves a via from Metal1. `--only frozen` passed all 14 items on
both, Via1 frozen too, and the pending list went empty.

Runs 31 to 34: release 1.5
--------------------------

==========================================  ======  ======  ======  ======
Figure                                      31      32      33      34
==========================================  ======  ======  ======  ======
Verdict                                     PASS    PASS    PASS    PASS
Setup slack, slow corner (ns)               +0.292  +0.187  +0.222  +0.187
Hold slack, fast corner (ns)                +0.041  +0.043  +0.041  +0.043
Power on the workload (mW)                  47.91   47.95   47.91   47.95
IR drop (%)                                 0.079   0.079   0.079   0.079
Cell area (mm2)                             1.094   1.094   1.094   1.094
Instances added or moved by the ECO (%)             0.123   0       0
Nets rerouted (frozen check)                        152     68      68
==========================================  ======  ======  ======  ======

Run 33's worst setup path runs from `read_buffer` to
`u_mesh_ingress.gen_row[2].sums[594]` (+0.222 ns, against the base's
+0.292 ns); runs 32 and 34 keep `pix_tready` to the pixel output register
(+0.187 ns). The frozen check passes its 14 items on runs 33 and 34: the base
layers (0 cells added, removed, moved or resized, fill included), ports,
pins, pin order, outline, clock tree and the layers Metal1, Via1, Metal5,
Via4, TopMetal1, TopMetal2, TopVia1 and TopVia2. `scripts/compare_layers.py`
lists Metal2, Via2, Metal3, Via3 and Metal4 as changed on both revisions and
every other layer as the base's. Releases 1.2 to 1.4 came out byte-equal to
the build of 2a49d05 (`make release-compare-all`, 20 files).

`signoff run --release` passed on all four layouts after their runs (the
release bars; the kit's extra DRC rules are not run on a release of over
10,000 cells, as sign-off notes), and `make path-slews-release` found 3, 3, 7
and 6 stages over the 1.0 ns slew limit on the setup paths under 0.3 ns of
runs 31 to 34 (mode func; none in mode shift). Every project check passed on
the four layouts, and `make signoff` ended with "every check passed" after
208 minutes.

The excerpts are in runs/excerpts/31_*.txt (sign-off verdicts, the project's
checks, ECO 2's attempts, the changed layers, the spares used, the stubs and
the release comparison), written from the release clone's build with
scripts/verdict_excerpt.py, grep and diff. The picture
runs/pictures/31_eco2_cells.png shows ECO 2's spares and the nets that it
routed on revision A, made by `make picture-eco2` in the release clone; the
clusters stand where runs/pictures/27_spare_cells.png shows them, since the
placement did not change.

What was not done
-----------------

* ECO 2 still has no repair step of its own; the estimated slack at the
  rewired registers (+0.31 ns setup, +0.73 ns hold) needed none, and a repair
  on spare delay cells alone stays untested.
* The attempts depend on the router's choices: a later change may move a via
  on a base cell's pin, which no choice of spare avoids, and then the last
  attempt keeps the moved via for the frozen check to fail.
* The log line of flow/eco2.tcl that counts the nets that lose pins still
  calls them "routed anew", though they are cut back; the count is right.
