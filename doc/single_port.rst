The single-port derivative
==========================

The single-port derivative is the northwest derivative (document The
northwest derivative) made cheaper for the same top and slot. Its two mesh
buffers move to the kit's single-port 512x32 macro
(`RM_IHPSG13_1P_512x32_c2_bm_bist`, 416.64 x 191.34 um), about half the area
of the two-port one (685.49 x 219.77 um), and the die is made lower below the
notch by what they give back. The queue's two macros and the eight tile banks
stay two-port, because each bank reads and writes in every cycle of its merge
and the queue is pushed and popped in one cycle. Function, clocks, modes,
ports, budgets and the pin order are the northwest derivative's. The RTL is
ECO 2's copy with the patches in single_port/, and the specification's section
The single-port derivative states the one-port rule that the mesh buffers now
depend on.

Targets
-------

=============================  ==========================================
Item                           Target
=============================  ==========================================
Width                          3,000 um or less
Notch                          1,200 x 646.38 um at the northwest, fixed
Bounding box (goal)            4.75e6 um2 or less, the main block's goal
Utilization of the free area   50% within one point (floorplan check)
Everything else                as the northwest derivative
=============================  ==========================================

Outline from the cell area
--------------------------

The notch is the top's DDR and fetch block, so its size is fixed rather than
a share of the die, and the arm beside it keeps the notch's height of
646.38 um. Only the lower part, which holds the two bank rows and the core
band, can lose height. Its height follows from the free area at 50%.

The northwest derivative's placement measured 1.053e6 um2 of cells with its
spares, diodes and placement repair (run 38a). The wrapper's address muxes add
about 20 cells, so the same figure serves, and 50% asks for 2.106 mm2 of free
area. The two single-port buffers give back 0.142 mm2 of macro and about
0.01 mm2 of halo, which at 3,000 um is about 50 um of height. The derivative's
generator (flow/single_port_floorplan.py) sizes each macro from its own
master's LEF and adds site rows to the band while the free area stays under
that figure:

===========================  ==========================  ========================
Figure                       Northwest derivative (1.6)  Single-port derivative
===========================  ==========================  ========================
Die                          3,000 x 1,614.06 um         3,000 x 1,564.92 um
Inner corner of the notch    (1,200, 967.68)             (1,200, 918.54)
Core band                    229.77 to 727.10 um         229.77 to 677.96 um
Band height                  497.33 um                   448.19 um
Bounding box                 4.8422e6 um2                4.6948e6 um2
Free area                    2.09 mm2                    2.0967 mm2
===========================  ==========================  ========================

At 1.053e6 um2 the outline is 50.2% full; the derivative's own placement will
measure its own figure, which the floorplan check holds to 49% to 51%.

Arm
---

The queue's column stays flush with the east edge at x = 2,314.51 um, and the
mesh buffers keep the northwest derivative's x of 1,569.02 um, on the east
side of the ingress strip (1,200 to 1,559.02 um), so that their read data
still comes down through the mesh gap of the upper bank row (1,390.98 to
1,510 um) beside them. Buffer 0 is unflipped against the north edge and
buffer 1 flipped above the sliver over the upper bank row, so both face the
arm's channel, which is 252.36 um high at the buffers and 195.50 um at the
queue.

The narrower buffers leave a column 328.85 um wide between them and the queue
(x = 1,985.66 to 2,314.51 um), where the column gap was 60 um, and the lower
buffers leave 28 um more of channel. This room takes only the buffers' own
control (stream and skid registers, node index, read address, capture
registers) beside their pins, and the records on their way from the queue to
the record gap. It is kept soft beside the macros (repair buffers may go in)
and hard in the channel's middle, where the keep-out now runs across all three
columns, each from its own macros' read-register strips. The mesh rows and
the lanes' selectors stay in the band, because their 1,836 sum bits and the
selectors need more than the freed room, and with the selectors in the arm
about 320 nets would cross the mesh gap's 298 tracks.

Core band and channels
----------------------

The band holds about the same cells as the northwest derivative's in 448 um
in place of 497 um. Its rows measure 1.345 mm2, and the northwest
derivative's band cells (0.856 mm2) fill them to about 64%, close to the main
block's band of 3,240 x 417.95 um, which closed. The crossing gaps keep
their widths, because the banks set the row: the mesh gap 119.02 um and the
record gap 119.02 um.

The global placement density goes from 0.65 to 0.70. At 0.65 the northwest
derivative's band (58% full) spread along its length; at 64% the target must
stand above the band's mean with room for the crossing gaps' feet, or the
placer moves band cells up through the gaps into the arm.

The regions come from this floorplan's plan file: the read-register strips of
all twelve macros, the record landing below the record gap, the ring's fence
above the ingress pocket, the mesh rows' entry stage in the pocket above the
mesh gap, and the drain's output stage at the band's east end. They keep the
northwest derivative's reasons, because the flows that they serve are where
they were.

Clock plan
----------

The tree is built as in the northwest derivative. The farthest sinks are the
queue's and the buffers' registers at the north edge, now 49 um nearer the
west-edge clock pin, and the band's sinks are 49 um nearer the arm, so the
latest insertion should stay near the northwest derivative's 2.538 ns, against
3.0 ns. The SRAM hold uncertainty of 0.15 ns is set at the
clock pins of both masters (22 pins: two on each two-port macro, one on each
single-port macro).

Power grid and feed points
--------------------------

The grid is the base's pattern on the new outline. The single-port macros get
a grid of their own with the two-port grid's Metal5 straps (2.0 um at a
20.0 um pitch from 4.0 um), which puts two VDD straps over their 38.8 um
periphery supply as over the array. The feed points are where the top's
TopMetal2 straps, every 200 um for each net, cross the TopMetal1 straps, in
signoff/bancroft_ras_single_port.power.toml (264 for VDD and 256 for VSS,
against 264 and 272 on the taller northwest derivative).

Pins
----

The pins keep the northwest derivative's order on each edge: clocks, resets,
ring and test on the west edge centred on the core band, the trapezoid and
mesh streams on the notch's east edge from 15 um above the inner corner, and
the pixel stream on the east edge centred on the band. The band's middle moves
down by 24.6 um and the inner corner by 49.1 um, and the pins move with them
(doc/handoff/single_port/pin_order.txt).

First run
---------

The first run is a trial floorplan, placement and global route at this
outline, judged on the band's congestion map, the global route's overflow, the
latest clock arrival and the worst paths before any later stage. If the band
does not route at 64%, the arrangement is decided again with those figures.

The trial (run 41a) placed the band at 62.7% and routed it, with 529 tracks
over the adjusted capacity at global route at the mesh gap's foot, which the
router cleared, and a latest clock arrival of 2.797 ns at global route. A
lower placement density, a band taller within the floorplan check's point,
the router's congestion in placement and a density limit under the mesh gap
each made it no better (runs 41b to 41f, runs/41_single_port.rst), so this
arrangement stands.
