Bancroft-RAS integration guide
==============================

Bancroft-RAS is one flat, hardened block (`bancroft_ras`) in IHP SG13G2. It
takes trapezoids and the calibration mesh on two AXI4-Stream inputs and sends
the warped, ramp-weighted tile to the modulator serializer on a third, all on
`clk_core` at 115 MHz. A register ring on `clk_ring` holds its configuration.
Two revisions ship, because revision B of the top floorplan waits for the
substrate vendor's new bump map. Revision B is made by an ECO on revision A's
routed database. It moves the pixel stream to the south edge and tightens the
stream budgets, and it keeps the outline, every other pin, the clock tree and
the function of revision A.

The ports and what is seen at them are given in the Bancroft-RAS interface
description, and the design itself in the Bancroft-RAS specification.

Views
-----

You build the views of both revisions, each of release 1.2 and with ECO 1
(release 1.3), from the routed databases with::

    make signoff        # all four layouts to GDS and signed off; the reports give the IR figures
    make views          # build/bancroft_ras/views/A and B (release 1.2), A_eco1 and B_eco1 (release 1.3)
    make handoff        # pin orders and summaries into doc/handoff/A, B, A_eco1 and B_eco1

Each revision's folder holds the files below. The views are built and never
committed. The pin order and the two summaries are committed under
doc/handoff/, each stamped with the database, the layout's SHA-256 and the
commit that made it.

===========================  ======================================  ==============================================
File                         Contents                                Read by
===========================  ======================================  ==============================================
`bancroft_ras.gds`           Final layout, SRAM layout merged        KLayout, or the GDS merge of the top
`bancroft_ras.lef`           Abstract: pins, obstructions, outline   OpenROAD, or any LEF/DEF placer and router
                             on OVERLAP
`bancroft_ras_slow.lib`,     Timing models at 1.08 V, 125 °C and     OpenSTA, or any static timer, at the top
`bancroft_ras_fast.lib`      1.32 V, -40 °C
`bancroft_ras.v`             Routed netlist, scan inserted           OpenSTA (flat timing), the simulator and the
                                                                     equivalence checker
`bancroft_ras_slow.spef`,    Extracted parasitics, capacitance       OpenSTA with the netlist (`read_spef -path`)
`bancroft_ras_fast.spef`     x1.12 and x0.88
`bancroft_ras.func.sdc`,     Constraints of mode func and mode       OpenSTA with the netlist and SPEF
`bancroft_ras.shift.sdc`     shift, budgets and reference pins
                             resolved
`pin_order.txt`              Every signal pin with its edge, layer   You, your pin planner and the top's scripts
                             and centre, and the outline
`timing.rst`                 Slack, interface slack, clock periods,  You
                             scan chains, clock insertion
`ir.rst`                     Worst static drop per rail, from the    You
                             sign-off report
===========================  ======================================  ==============================================

Each timing model was written with one corner loaded and from constraints
without `set_driving_cell`, so that the fast model carries the fast
clock-to-output and no board driver is counted into its arcs. The SDC files
also leave out `set_driving_cell`, because at the top your own cells drive the
ports. The block itself was timed with an sg13g2_buf_4 on every input and
20 fF on every output.

Outline and notch
-----------------

The block is a rectangle with its northeast corner notched for the DDR and
fetch block, by 40% of the width and about 35% of the height. The `# die`,
`# notch` and `# outline` lines of the pin order
(doc/handoff/A/pin_order.txt) give the same figures from the routed layout.

=======================  ==============================
Figure                   Outline
=======================  ==============================
Die (bounding box)       3,240.00 x 1,462.86 um
Notch                    1,296.00 x 521.64 um
Inner corner             (1,944.00, 941.22) um
Area                     4.064 mm²
=======================  ==============================

The outline is the polygon (0, 0), (0, 1,462.86), (1,944.00, 1,462.86),
(1,944.00, 941.22), (3,240.00, 941.22), (3,240.00, 0) um, with the origin at
the southwest corner.

The abstract leaves the notch to the top. No obstruction of the block lies in
the notch on any layer, and the OVERLAP layer carries the block's own L-shaped
outline, so that your placer accepts the DDR and fetch block in the notch.
Over the block itself the abstract obstructs Metal1 to Metal5, where the block
routes its signals and grid, and TopMetal1, which holds the supply straps.
TopMetal2 is free over the whole block and belongs to the top.

Pins
----

Every signal pin is 1.0 x 0.2 um, at right angles to its edge and with its
centre 0.5 um inside it.
The streams to and from the DDR and fetch block enter on the notch's south
edge, so that they face that block across the notch. `pin_order.txt` lists the
pins edge by edge, each edge from its west or south end, with one line a pin:
name, direction, edge, layer, and the centre in um.

=============  ==================  =====================================  ======  ===================
Edge           Layer               Ports                                  Pins    Revision
=============  ==================  =====================================  ======  ===================
`west`         Metal3              clocks, resets, ring, scan, test mode  29      A and B
`notch_south`  Metal2              `trap_*`, `mesh_*`                     102     A and B
`east`         Metal3              `pix_*`                                35      A
`south`        Metal2              `pix_*`, east half, at the foot of     35      B
                                   the southeast corridor
=============  ==================  =====================================  ======  ===================

The pin order of revision A is doc/handoff/A/pin_order.txt and that of
revision B is doc/handoff/B/pin_order.txt. Only the 35 pixel pins differ
between them. Revision B's pixel pins can stand only at the foot of the
southeast corridor (x 3,060 to 3,240 um on the south edge), because the bank
macros B2 and B3 cover the rest of the south edge's east half. Keep that
window free of bumps and wiring of the top that would block it.

Supply
------

The supply pins are the block's TopMetal1 straps: vertical, 2.2 um wide, VDD
and VSS in turn, each net every 75.6 um across the whole width (VSS centred at
x = 13.6 um + k x 75.6 um, VDD 37.8 um east of each VSS strap). Below them are
Metal5 horizontal straps and Metal1 rails, and Metal5 straps across every SRAM
that join its Metal4 supply pins.

You feed the block from your TopMetal2 straps, which cross the TopMetal1
straps. The block was analysed with a TopMetal2 strap of each net every
200 um (VDD at y = 50 um + k x 200 um, VSS at y = 150 um + k x 200 um) and a
feed point at every crossing, which is the list in
signoff/bancroft_ras.power.toml. Place your straps at least as densely.

The block's share of the static IR drop is 3% of 1.2 V (36 mV) per rail,
counted from ideal supplies at those feed points. The drop of your grid down
to the feed points adds to it and must fit in what the chip's budget leaves.
The measured drop of each revision is in doc/handoff/A/ir.rst and
doc/handoff/B/ir.rst.

Clocks
------

========  ===========================  ==========  ==================================================
Clock     Mode func                    Mode shift  Source
========  ===========================  ==========  ==================================================
clk_core  8.70 ns (115 MHz)            50 ns       Core clock of the top, west edge
clk_ring  50 ns (20 MHz)               50 ns       Configuration clock of the top, west edge,
                                                   asynchronous to clk_core
========  ===========================  ==========  ==================================================

Each clock enters on its own port and is buffered by the block's own tree to
every register and SRAM. The block creates no clock and divides none. The two
clocks may come from unrelated sources with any phase, because they meet only
in synchronized handshakes inside the block, where those paths are bounded to
one core period.

Inside the block, 130 clock gates (sg13g2_slgcp_1) stop the register groups
that hold, 126 on `clk_core` and 4 on `clk_ring` (specification, section
Clock gating). Each gate sits in the tree above its group, and the tree below
it is balanced against the free branches. The insertion delay figures of the
timing summaries are taken at the flops, behind the gates, so you need no
allowance of your own for them. The gates stop the clock only inside the
block: the load on your clock net is the block's clock pin alone.

The port budgets count from the mean clock arrival at the block's registers.
If your tree delivers `clk_core` to the registers that face the block at the
block's mean insertion delay, each budget below is exactly the time that your
side of a path may take. The insertion delay of each clock (minimum, mean and
maximum at the slow and fast corners) and its skew are in the Clock insertion
section of each timing summary. The block's target for the latest arrival is
3.0 ns at the slow corner.

Resets
------

Both resets are active low. They assert asynchronously and release through
two edges of their own clock. Hold each low for at least 200 ns, alone or
together, with its clock running. The resets may be asserted and released in
any order, and each one alone is a defined state (see the interface
description, section Resets).

From power-on you bring the block up as follows:

1. Start both clocks, and hold `rst_core_n` and `rst_ring_n` low for at least
   200 ns.
2. Release `rst_ring_n` and write the configuration through the ring (see
   Configuration ring).
3. Release `rst_core_n`. The core clears both tile buffers for 512 cycles
   (4.45 us, or 4.10 us at 8.0 ns), with `trap_tready` and `mesh_tready` low, and fetches the ring's
   configuration meanwhile, so the first tile uses it.
4. Start both streams at a tile boundary once `tready` is high.

After a core reset alone, restart both streams at a tile boundary, and send
again every tile whose last pixel beat was not accepted. After a ring reset
alone, write the configuration again, because a later core reset would fetch
the weights of 16. In mode shift both resets must be held high.

Port timing
-----------

The external delay budgets of each revision are in the interface description,
section Ports. A budget is the time that your logic may take outside the
block. An input may change up to that long after the clock edge, and an
output is valid that long before the next edge, which is the time that your
path from it may take, setup included. The minimum external delay is 0 ns, so
an input may change right at the clock edge, and an output changes only after
it.

In mode func the budgets of the two revisions are:

=============================  ==================  ==================================
Ports                          Revision A          Revision B
=============================  ==================  ==================================
`trap_*`, `mesh_*`             3.5 ns              4.3 ns
`pix_*`                        3.5 ns, east edge   4.6 ns, east half of the south edge
`ring_*`                       20 ns               20 ns
`clk_*`, `rst_*`, `scan_*`,    3.5 ns              3.5 ns
`test_mode`
Every port in mode shift       20 ns               20 ns
=============================  ==================  ==================================

The worst slack of each interface (trapezoid stream, mesh stream, pixel
stream, ring, scan, resets) under its revision's budgets is in the Interfaces
section of doc/handoff/A/timing.rst and doc/handoff/B/timing.rst, at both
corners and in both modes. Those figures come from the router's timer on the
views' own extraction. The sign-off figures of the same layout stand beside
them in the Slack by mode and corner section. Where the two differ, by a few
tens of ps, the block is signed off on the sign-off figure.

The resets are bounded to one core period from their ports, and their removal
check is dropped, because each release passes a two-stage synchronizer.

Scan
----

The block has nine scan chains, stitched in layout by location: chains 0 to 7
on `clk_core` and chain 8 on `clk_ring`, from `scan_in[k]` to `scan_out[k]`.
No chain crosses between the clocks, so the tester may run them from separate
sources, and no chain needs a lockup latch. The length of every chain is in
the Clocks and scan chains section of each timing summary. Revision B has
revision A's chains, because its ECO adds and moves no flop. ECO 1 adds 29
flops to the chains, so release 1.3 has chains of 1,160 and 1,161 flops on
`clk_core` and 673 on `clk_ring`, and its timing summaries list them.

To shift, hold `test_mode` and `scan_en` at 1 and both resets high, and run
both clocks at 50 ns (20 MHz). With both at 1, every clock gate is open, every
flop takes its scan input, and each reset pin passes straight past its
synchronizer. In function, hold `test_mode`
and `scan_en` at 0. Only modes func and shift are timed, and no capture mode
is. `scan_out` toggles in mode func, so leave it out of functional checks at
the top.

Configuration ring
------------------

The ring is a 272-bit shift chain on `clk_ring`. The field map and the priority
of its controls are in the interface description, sections Register ring and
Configuration updates. You write the configuration as follows:

1. With `ring_shift` high, drive chain bit k-1 on `ring_data_in` at shift edge
   k, for k = 1 to 272, so that bit 0 goes in first. Status bits 271:160 are
   ignored.
2. Lower `ring_shift`, and raise `ring_update` for one edge, with
   `ring_capture` low.
3. The update reaches the core within 12 `clk_ring` cycles, and becomes active
   when the drain starts its next tile, or at once while it has no tile.

You read the ring with one edge of `ring_capture` (with `ring_shift` low),
followed by 272 shift edges. The value on `ring_data_out` before shift edge k
is captured bit k-1, and a single pass writes the new contents while it reads
the old ones. An update asserted together with a shift or a capture is lost,
and updates less than 12 `clk_ring` cycles apart may merge into the last one.
To read the final counters of a run, wait 2 us after its last pixel beat
before you capture.

ECO 1 (release 1.3)
-------------------

Release 1.3 is each revision of release 1.2 with ECO 1, which adds the
`late_tiles` counter by a functional ECO on the routed layout. The outline,
every pin and its order, the macros, the power grid, the feed points, the
clock tree's buffers and the port budgets are those of release 1.2, so the
top needs no change but the new views. The views of revision A with ECO 1 are
in build/bancroft_ras/views/A_eco1 and those of revision B with ECO 1 in
views/B_eco1, with the same file names as above, and their summaries are
committed under doc/handoff/A_eco1 and doc/handoff/B_eco1.

===========================  ================================  ================================
Ring bits                    Releases 1.0 to 1.2               Release 1.3
===========================  ================================  ================================
159:0, 200:160, 271:208      as in the interface description   unchanged
207:201                      reserved, read as 0               `late_tiles`, saturates at 127
===========================  ================================  ================================

`late_tiles` counts the tiles whose first beat was valid later than the cycle
after the previous tile's `pix_tlast` beat was accepted. A stream that you
feed back to back reads 0. The count restarts at 0 with a core reset, and the
first tile after any core reset never counts. After a ring reset alone the
ring reads 0 until a snapshot with the current count arrives, about 1 us
after the release, so read the status at least 2 us after releasing
`rst_ring_n`. Nothing else reads differently: no port, no other ring bit and
no cycle of the three streams changes.


The 125 MHz speed grade (release 1.4)
-------------------------------------

Release 1.4 adds the 125 MHz speed grade: release 1.3's function, with
`late_tiles`, laid out again and closed with `clk_core` at 8.0 ns. Its
outline, every pin and its order, the macros, the power grid, the feed points
and the port budgets are those of release 1.3, so your floorplan and pin
plan stay. What changes for you is the period and the views that you time
the block with.

=========================  ============================  ============================
Item                       Release 1.3 (115 MHz)         125 MHz grade
=========================  ============================  ============================
`clk_core` period          8.70 ns                       8.0 ns
Crossing bound             8.70 ns                       8.0 ns
`clk_ring`, scan shift     50 ns                         50 ns
Port budgets, revision A   3.5 ns                        3.5 ns
Port budgets, revision B   4.3 ns (streams), 4.6 ns      4.3 ns (streams), 4.6 ns
                           (pixels)                      (pixels)
Views, revision A          build/bancroft_ras/views/     build/bancroft_ras_125mhz/
                           A_eco1                        views/A
Views, revision B          build/bancroft_ras/views/     build/bancroft_ras_125mhz/
                           B_eco1                        views/B
Summaries                  doc/handoff/A_eco1, B_eco1    doc/handoff/A_125mhz,
                                                         B_125mhz
=========================  ============================  ============================

You build the grade's views with::

    make signoff        # every layout of releases 1.2 to 1.4 to GDS and signed off
    make views-grade    # build/bancroft_ras_125mhz/views/A and B
    make handoff        # the summaries into doc/handoff/, the grade's as A_125mhz and B_125mhz

The grade's views have the same file names as above. Time the block at the
top with the grade's own Liberty (`bancroft_ras_slow.lib` and
`bancroft_ras_fast.lib` of its views folder) or, for flat timing, with its
routed netlist and its own SPEF (`bancroft_ras_slow.spef` at the slow corner
and `bancroft_ras_fast.spef` at the fast one). Release 1.3's views do not
describe the grade: its cells, repair buffers and clock tree are its own, so
its arcs and its clock insertion differ. The grade's constraints
(`bancroft_ras.func.sdc` and `bancroft_ras.shift.sdc` of its views) carry the
8.0 ns period and bound, resolved. In the block's own constraints the period
and the bound are the settings `CORE_PERIOD_NS` and `CROSSING_BOUND_NS`,
8.70 ns unless you give them.

The register ring, the scan chains and their ports behave as in release 1.3.
The handshakes at the crossings count their windows in cycles of the
receiving clock and hold their data until acknowledged (specification,
sections Configuration transfer and Status snapshot), so they work at either
period, and the top needs no change to the ring's software or to the
tester's shift program.

Spare cells and ECO 2 (release 1.5)
-----------------------------------

Release 1.5 is the 125 MHz grade laid out again with spare cells, and ECO 2,
a change of function made on that layout in the metal layers alone. The
outline, every pin and its order, the macros, the power grid, the feed points,
the port budgets and the clocks are those of release 1.4, so your floorplan,
pin plan and constraints stay.

What the top sees of ECO 2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the tile of a short mesh changes. In release 1.4 a mesh whose
`mesh_tlast` comes before the 361st beat leaves its tile's pixels undefined.
With ECO 2 the short mesh still counts in `mesh_errors`, but its tile is
warped with the last complete mesh that the core received since its core
reset (specification, section Mesh and warp). Meshes and tiles stay paired one
to one, so your software can keep sending one mesh a tile and needs no
resend after a short one. A short mesh before any complete mesh since the
core reset is used as it is, as before. The ports, the ring map, `mesh_tready`,
latency and throughput are unchanged, and long meshes are handled as before.

Which masks ECO 2 changes
~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 rewires 36 spare cells of the mesh control cluster (one flop and 35
gates) and routes the nets that it touches on Metal2 to Metal4. No base cell is
added, removed, moved or resized, and the fill stays, which sign-off's frozen
check of base layers confirms. `make layers-eco2` (scripts/compare_layers.py)
compares each layer's merged shapes of the base's GDS and ECO 2's:

=====================================  ==========================================
Layers                                 ECO 2
=====================================  ==========================================
Activ, GatPoly, Cont, the wells and    unchanged
every other base layer
Metal1, Via1                           unchanged: every spare gate's output has
                                       a via and a Metal2 stub in the base, and
                                       the change keeps every via from Metal1
Metal2, Via2, Metal3, Via3, Metal4     changed
Via4, Metal5                           unchanged
TopVia1, TopMetal1, TopVia2,           unchanged
TopMetal2
=====================================  ==========================================

ECO 2 therefore costs five masks, Metal2 to Metal4 and the two vias between
them, on both revisions. Sign-off's frozen check holds Metal1, Via1, Via4,
Metal5 and the top layers. The base's stubs are part of its own layout and
cost nothing on their own; a later change in metal reaches any spare gate's
output on Metal2 in the same way.

Where the spares are
~~~~~~~~~~~~~~~~~~~~

Thirteen clusters of spare cells sit beside the control logic of every unit,
44 cells each and 72 at the mesh ingress's buffer control. Each holds scan
flops already clocked by a tree leaf, in a scan chain and on their unit's
reset, and two-input NAND and NOR gates, inverters, buffers, a 2:1 mux, XOR2,
AOI21 and hold delay cells with their inputs tied low. The document The 125
MHz speed grade (section Spare cells) gives the clusters and their mix, and
`make spare-reach-spares` reports the distance from each unit's registers to
the nearest spare of each kind. ECO 2 leaves 36 spares in the mesh control
cluster and every other cluster whole.

=================  ================  =================================
Cluster            Centre (um)       Unit
=================  ================  =================================
queue_dispatch     1447, 476         trapezoid queue, lane dispatch
mesh_control       337, 1190         mesh buffer control (ECO 2)
mesh_rows          715, 457          mesh row registers
lane0 to lane3     1194, 343;        span and warp lanes
                   2049, 488;
                   2877, 474;
                   3065, 572
crossbar           2560, 410         bank crossbar and arbiter
banks_lower        2143, 270         banks 0 to 3
banks_upper        2305, 600         banks 4 to 7
drain              2643, 491         drain read control
drain_output       3062, 168         drain output stage
ring               1711, 1259        configuration ring, `clk_ring`
=================  ================  =================================

Views of release 1.5
~~~~~~~~~~~~~~~~~~~~

=========================  ====================================================
Layout                     Views and summaries
=========================  ====================================================
Base with spares, A        build/bancroft_ras_125mhz_spares/views/A,
                           doc/handoff/A_125mhz_spares
Base with spares, B        build/bancroft_ras_125mhz_spares/views/B,
                           doc/handoff/B_125mhz_spares
A with ECO 2               build/bancroft_ras_125mhz_spares/views/A_eco2,
                           doc/handoff/A_125mhz_eco2
B with ECO 2               build/bancroft_ras_125mhz_spares/views/B_eco2,
                           doc/handoff/B_125mhz_eco2
=========================  ====================================================

You build them with `make signoff`, then `make views-spares` and `make
handoff`. The base's views differ from release 1.4's in their cells and
clock tree, so time the block with the views of the layout that you tape out.
ECO 2's views share the base's clock tree and cells, and differ in the
rewired spares' arcs and the routed nets' parasitics.

The northwest derivative (release 1.6)
--------------------------------------

Release 1.6 is Bancroft-RAS for the second controller: release 1.5's
function with ECO 2's short-mesh rule, at 125 MHz, laid out anew in a slot
3.00 mm wide whose northwest corner holds your DDR and fetch block. It has one
revision. Its ports, clocks, modes and registers are release 1.5's, so the
interface description holds; its outline, pins, macros, grid, feed points and
views are its own (document The northwest derivative).

Outline and notch
~~~~~~~~~~~~~~~~~

The die is an L, in um, with the origin at the slot's southwest corner:

    (0, 0)  (3000, 0)  (3000, 1614.06)  (1200, 1614.06)  (1200, 967.68)  (0, 967.68)

The notch is 1,200 x 646.38 um (40% of the width and of the height) with its
inner corner at (1200, 967.68). The bounding box is 3,000 x 1,614.06 um,
4.8422e6 um2. The nearest macro halo ends 0.81 um below the notch's bottom
edge and the macros 10.81 um below it; no block shape enters the notch, and
the routing layers keep 0.3 um off its edges.

Pins and pin order
~~~~~~~~~~~~~~~~~~

Every signal pin is on Metal3, 1.0 x 0.2 um, on the kit's tracks.

==========================  ==========================  ===================================================
Edge                        Pins                        Span
==========================  ==========================  ===================================================
West (x = 0), below the     29: clocks, resets, ring,   y 307.86 to 648.90 um, 12.18 um apart, from the top
notch                       scan                        clk_core to scan_out[8]
Notch east edge             102: trapezoid and mesh     y 982.80 to 1,152.48 um, 1.68 um apart, upwards
(x = 1,200)                 streams                     trap_tvalid to mesh_tdata[31]
East (x = 3,000), below     35: pixel stream            y 404.88 to 547.68 um, 4.2 um apart, upwards
the arm                                                 pix_tvalid to pix_tdata[31]
==========================  ==========================  ===================================================

The exact order with every pin's place is `pin_order.txt` in
doc/handoff/northwest, written from the routed layout.

Supply and feed points
~~~~~~~~~~~~~~~~~~~~~~

The block's supply pins are its TopMetal1 straps, 2.2 um wide every 75.6 um,
VDD and VSS alternating; TopMetal2 is yours. The IR figure assumes your
TopMetal2 straps run east-west with a VDD strap every 200 um from y 50 um and
a VSS strap every 200 um from y 150 um, and a via where each crosses a
TopMetal1 strap of its net: 264 feed points for VDD and 272 for VSS, listed in
signoff/bancroft_ras_northwest.power.toml. Give the straps of the arm and of
the part under the notch their own feeds; they join only through the block's
grid.

Budgets and clocks
~~~~~~~~~~~~~~~~~~

=========================  ==================================================
Item                       Derivative
=========================  ==================================================
`clk_core`                 8.0 ns in func, 50 ns in shift
`clk_ring`                 50 ns
Crossing bound             8.0 ns
Trapezoid and mesh         4.3 ns input and output delay, on `clk_core`
streams
Pixel stream               4.6 ns input and output delay, on `clk_core`
Ring ports                 20 ns, on `clk_ring`
Clocks, resets, scan       3.5 ns in func, 20 ns in shift
=========================  ==================================================

The budgets are revision B's, so the block's own constraints take them with
`REVISION` set to B, as the views' resolved constraints do. The latest clock
arrival at a register or macro clock pin is in the hand-off timing summary.

Views of release 1.6
~~~~~~~~~~~~~~~~~~~~

You build them with `make signoff`, then `make views-northwest` and `make
handoff`: build/bancroft_ras_northwest/views/northwest holds the same files as
the other layouts' views, and doc/handoff/northwest the pin order and the
timing and IR summaries. Release 1.5's views do not describe the derivative.

The single-port derivative (releases 1.7 and 1.8)
-------------------------------------------------

Release 1.7 is the northwest derivative with its two mesh buffers on
single-port 512x32 macros, for the same top and slot, on a lower die. Its
ports, clocks, modes, budgets, registers and pin order are release 1.6's, so
the interface description and the northwest derivative's section above hold
but for the outline, the pin positions, the feed points and the macro list
given here (document The single-port derivative). Release 1.8 is the same
derivative with the core's configuration refetch mended and laid out again,
with release 1.7's outline, notch, pins, feed points and macro places.
Replace release 1.7's views with release 1.8's, because the cells inside
differ.

Outline and notch
~~~~~~~~~~~~~~~~~

The die is an L, in um, with the origin at the slot's southwest corner:

    (0, 0)  (3000, 0)  (3000, 1564.92)  (1200, 1564.92)  (1200, 918.54)  (0, 918.54)

The notch keeps release 1.6's size, 1,200 x 646.38 um, with its inner corner
at (1200, 918.54), 49.14 um lower than release 1.6's. The bounding box is
3,000 x 1,564.92 um, 4.6948e6 um2 (release 1.6: 3,000 x 1,614.06 um). The
nearest macro halo ends 0.81 um below the notch's bottom edge and the macros
10.81 um below it, and the routing layers keep 0.3 um off the notch's edges,
as in release 1.6.

Pins
~~~~

The pins keep release 1.6's edges, layer, size, order and spacing, and move
with the core band and the inner corner:

======================  ====  ======================================  =======================
Edge                    Pins  Release 1.7 span                        Release 1.6 span
======================  ====  ======================================  =======================
West (x = 0)            29    y 283.50 to 624.54 um, 12.18 um apart   y 307.86 to 648.90 um
Notch east (x = 1,200)  102   y 933.66 to 1,103.34 um, 1.68 um apart  y 982.80 to 1,152.48 um
East (x = 3,000)        35    y 380.52 to 523.32 um, 4.2 um apart     y 404.88 to 547.68 um
======================  ====  ======================================  =======================

Every pin's place is in `pin_order.txt` in doc/handoff/single_port, written
from the routed layout.

Supply and feed points
~~~~~~~~~~~~~~~~~~~~~~

The grid and your TopMetal2 straps are as in release 1.6 (a VDD strap every
200 um from y 50 um, a VSS strap every 200 um from y 150 um). On the lower die
they give 264 feed points for VDD and 256 for VSS (release 1.6: 264 and 272),
listed in signoff/bancroft_ras_single_port.power.toml.

Macros
~~~~~~

========  =====================================  ===============================  ===============================  ===========
Role      Instance                               Master                           Lower left (um)                  Orientation
========  =====================================  ===============================  ===============================  ===========
M0        u_mesh_ingress.u_buffer0.u_macro       RM_IHPSG13_1P_512x32_c2_bm_bist  1569.02, 1373.58                 R0
M1        u_mesh_ingress.u_buffer1.u_macro       RM_IHPSG13_1P_512x32_c2_bm_bist  1569.02, 929.88                  MX
T0        u_trap_ingress.u_queue_lo.u_macro      RM_IHPSG13_2P_512x32_c2_bm_bist  2314.51, 1345.15                 R0
T1        u_trap_ingress.u_queue_hi.u_macro      RM_IHPSG13_2P_512x32_c2_bm_bist  2314.51, 929.88                  MX
B0 to B3  gen_bank[k].u_tile_bank.u_ram.u_macro  RM_IHPSG13_2P_512x32_c2_bm_bist  x 0, 705.49, 1510, 2314.51; y 0  MX
B4 to B7  gen_bank[k].u_tile_bank.u_ram.u_macro  RM_IHPSG13_2P_512x32_c2_bm_bist  x as B0 to B3; y 687.96          R0
========  =====================================  ===============================  ===============================  ===========

The mesh buffers are the kit's single-port macro, 416.64 x 191.34 um, with
`A_DLY` tied to 1 and the BIST pins tied off as on the two-port macros. The
block's netlist, GDS and LVS need both masters' views from the kit's SRAM
library.

Views of release 1.8
~~~~~~~~~~~~~~~~~~~~

You build them with `make signoff`, then `make views-single-port` and `make
handoff`: build/bancroft_ras_single_port/views/single_port holds the same
files as release 1.6's views, and doc/handoff/single_port the pin order and
the timing and IR summaries, stamped with the release commit. Release 1.6's
views do not describe this derivative.
