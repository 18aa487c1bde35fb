Bank rows facing one core band, at 50%
======================================

This is the second attempt at the specification's 50% utilization; run 04 was
the first. Run 04 shrank the old floorplan, in which every bank bus crossed
the upper bank row to reach the crossbar in the middle band, and overflowed
that band. The argument from the data flow, written before the layout work:
the widest buses (eight banks' fill requests, read data and forwarding, and
the drain's reads) run between the crossbar and the banks, while only one
64-bit record and one 32-bit mesh word a cycle come from the north arm. So
the two bank rows now face each other across one core band that holds the
lanes, crossbar, banks' logic and drain, and only the narrow flows cross a
macro row. The floorplan script sizes the core band for 50% from the placed
cell area (1.044 mm², run 05). The floorplan was reviewed before this run
(doc/design_review.rst, rows F1 to F11), and its fixes went into the first
placement. The RTL is that of commit 27fcf41, with the trapezoid ingress's
dead skid entry removed.

Global route
------------

Each line is one run to global route after the clock tree, at the slow
corner with global-route parasitics. Overflow counts tracks over the global
router's adjusted capacity.

=====  ====================================================  ========  =========
Step   Change                                                Overflow  WNS (ns)
=====  ====================================================  ========  =========
a      First placement of the reviewed floorplan (RTL of     584       +0.717
       2c018cf, density 0.60)
b      Dispatcher held in the band below the queue's gap     8,714     +0.803
c      Target density 0.66 in place of 0.60                  7,717     +0.872
d      Keep-outs in the arm's spare room                     3,050     +0.668
e      Stranded core cells returned to the band, keep-outs   12,567    (failed)
       over the arm's channel too, 120 um mesh gap
f      Arm's channel open to the ingress again               1,039     +0.941
g      Queue's gap 120 um as well, corridor 180 um           264       +0.869
h      Lanes' record registers out of the landing box        94        +1.041
i      Landing box 500 x 260 um                              2,890     +0.957
j      Stranded cells moved by their neighbours, no          3,495     -0.079
       second placement
k      Three rounds of the return                            573       +0.982
=====  ====================================================  ========  =========

Step h was routed (below).

Causes and fixes
----------------

The first placement put the dispatcher and 40% of every lane in the north
arm's free room beside the queue, behind the upper bank row, so 288 nets
crossed the row and overflowed the gap between B5 and B6. Holding only the
dispatcher in the band (b) or raising the density (c) moved whole lanes into
the arm instead. The placer starts every cell at the die's centre, which lies
on the upper bank row, and what it spreads into the arm stays there: the
arm's spare room is sized by the notch's proportions, not by the ingress. The
fixes that held are these.

* Keep-outs over the arm's spare room and the top strip's ends, leaving the
  ingress its channel, a pocket at the inner corner and the top strip under
  the stream pins (d, f). Blocking the arm's channel as well pushed the
  queue's write side to the pocket and overflowed the channel by 12,567
  tracks (e).
* After global placement, every core cell left above the upper bank row is
  moved to a spread-out spot in the band and the placement runs again from
  there (`flow/rescue_place.tcl`). About a quarter of the moved cells go back
  in that second placement; the global router then sees 94 tracks over.
  Moving the cells next to their band neighbours without a second placement
  crowded them (j), and three rounds did not settle (k).
* The queue's output buffer and the dispatcher are held in one box in the
  middle of the band below the queue's gap, so only the queue's registered
  read data crosses the row (h).
* The placer's target density is 0.72 from step e on, because the band is
  given 0.88 mm² of cells in about 1.6 mm² of rows with the corridor, and at
  0.60 it spilled into the arm.
* Both gaps that carry words from the arm are 120 um wide: at 60 um the
  mesh words and the queue's read data overflowed them (e to g). The corridor
  went from 210 to 180 um to pay for it, which still holds revision B's 35
  pins at nine tracks apart.
* The floorplan's notch obstructions touched the stream pins, which the
  router counted as 102 shorts in runs 03, 05 and 06. They are replaced by
  obstructions 0.3 um off the notch's edges, and the router now ends with
  none.

Routed result
-------------

The router ended with 0 violations and 0 antenna violations, and the
flow's extracted timing gave +0.842 ns setup at the slow corner and
+0.052 ns hold at the fast corner.

=================================  ==============  ==================
Figure                             Run 05          Run 08
=================================  ==============  ==================
Die                                3,150.24 x      3,240.00 x
                                   1,621.62 um     1,462.86 um
Bounding box                       5.108 mm²       4.740 mm²
Utilization at placement           43.3%           50.2%
Router violations                  102             0
=================================  ==============  ==================

Sign-off
--------

`make signoff SIGNOFF_RECORD=--record` ran from a clean clone of commit
536d6a2, with the revision B ECO of commit b0c470c pulled in before its turn.
Revision A gave SIGNOFF FAIL with 27 checks passed and two failed:

* `ir`: the power sources of signoff/bancroft_ras.power.toml were generated
  by scripts/power_sources.py for the earlier outline, and two of them lie
  off the new grid ("power.sources: ['TopMetal1', 13.6, 1550.0] lies on no
  wire of VSS"). The file was not generated again.
* `electrical`: "1 ports meet logic with no buffer or pad between:
  scan_in[2]".

Every other check passed, among them slack (setup +0.802 ns slow, hold
+0.056 ns fast), routing, antenna, DRC, LVS, mutants, coverage and the
die-area goal (4.7397e6 um²). The project's checks passed: latency (9 and 5
cycles without contention), scan shift, four-state reset, clock arrival
(latest 2.104 ns) and the floorplan check (utilization 50.2%). Both misses
stood in signoff/pending until both were closed at their cause and run 10
signed off (runs/10_release.rst).

A third attempt of another kind was not made, because this one met the
target and routed clean.
