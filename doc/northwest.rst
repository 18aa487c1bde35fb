The northwest derivative
========================

The northwest derivative is Bancroft-RAS for a second controller, whose top
gives the rasterizer a slot 3.00 mm wide and puts its DDR and fetch block at
the slot's northwest corner. Its function is release 1.5's with ECO 2's
short-mesh rule built from RTL: ECO 2's copy (the 125 MHz grade's copy, which
holds ECO 1, with ECO 2's patches in eco/) synthesized afresh, at 125 MHz, with
spare cells in its base. The level is `bancroft_ras`, the configuration
signoff/bancroft_ras_northwest.toml, and clock, mode, port and prefix names are
unchanged. It has one revision.

This document is the derivative's floorplan plan, written before its first
layout. Its figures come from the derivative's synthesis and from the
floorplan generator (flow/northwest_floorplan.py) on it, unless a run is named.
The review of the plan is in the design review (rows N1 to N8), and the runs
that laid it out are in runs/38_northwest.rst. The arrangement below is the
plan as the review and the first placements and global routes (run 38) left
it; where they changed it, the text says how.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Derivative
   * - Outline
     - Rectangle of 3,000 um wide or less, its northwest corner notched by
       about 40% of the width and 40% of the height, its height set by 50%
       utilization of the area left by macros and halos; bounding box
       4.90e6 um2 or less
   * - Trapezoid and mesh streams
     - On the notch's east edge (the inner vertical edge), input and output
       delay 4.3 ns
   * - Pixel stream
     - On the east edge below the arm, input and output delay 4.6 ns
   * - Ring, clocks, reset, scan
     - On the west edge below the notch; ring 20 ns
   * - Clocks and modes
     - `clk_core` 8.0 ns and `clk_ring` 50 ns in mode func, both 50 ns in
       mode shift; uncertainty 0.26 ns setup and 50 ps hold; 5% OCV; slow
       corner for setup, fast corner for hold too
   * - Other
     - Insertion delay 3.0 ns or less, static IR drop 3% per rail, signals on
       Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the
       top, power 55 mW or less on the sustained workload, fill 20 and drain 8
       pixels a cycle, latencies of 9 and 5 cycles, DRC and LVS clean with no
       waiver, full scan and clock gating

The stream and pixel budgets are revision B's, so the constraints take
revision B's branch (`REVISION = B` in the configuration's modes and in the
flow settings, flow/northwest.mk).

What is new and what is kept
----------------------------

New: the outline, the notch, the pin sides, the macro arrangement, the power
grid's extent and its feed points, the regions and keep-outs, the spare mix
(with antenna diodes), and a synthesis of ECO 2's copy under the derivative's
budgets. Kept: the RTL of ECO 2's copy, the synthesis script, the scan swap and
stitch, the clock tree settings, the repairs, the grid's pattern
(flow/pdn.tcl), the read-register regions, the record landing, the ring's fence
and the drain's output region (flow/regions.tcl, with the derivative's boxes),
the spare placement by unit (flow/spares.tcl) and every later stage.

The derivative is a variant (`VARIANT=northwest`): its settings
(flow/northwest.mk), its floorplan script, its power file
(signoff/bancroft_ras_northwest.power.toml), its build folder
(build/bancroft_ras_northwest) and its configuration are its own, so releases
1.2 to 1.5 build as before. No RTL change is made for the floorplan, and none
is planned; one that a report called for would be a further patch on ECO 2's
copy with its reason, keeping the latencies of 9 and 5 cycles.

Outline and notch
-----------------

The width is set by the banks. Eight banks face one core band, as in the
released floorplan, because bank buses that crossed a macro row failed there
(design review, After the review: the floorplan's free area was misjudged).
Four banks in a row take 4 x 685.49 = 2,741.96 um, which leaves 258.04 um of a
3,000 um slot for gaps. The macros stay unrotated (R0 or MX), because their
supply pins are upright Metal4 stripes that the Metal5 straps cross.

The outline comes from the placed cell area. The plan started from release
1.5's base with spares (1.041 mm2 at placement, the floorplan check on release
1.5's placement) with the derivative's larger spare mix, 1.042 mm2 in all. The
derivative's synthesis gives 0.8096 mm2 of standard cells before scan, spares,
ties and repair (0.8106 mm2 for the base with spares). The derivative's first
placement (run 38a, on the outline of 1.042 mm2) measured 1.053 mm2, 50.75% of
its free area, and the outline was derived again from that figure before any
layout went further. The placements that followed measured 1.041 to 1.055 mm2,
so the outline is held at 1.053 mm2.

The generator (flow/northwest_floorplan.py) derives the outline. The notch is
40% of the width, 1,200 um. Under the notch the die holds the lower bank row,
the core band, the upper bank row and its halo; the notch takes 40% of the
die's height; the band grows a row at a time until the free area reaches the
need. Halos are clipped to the L, and the generator stops if one crosses the
notch's edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative
     - Released base with spares
   * - Die
     - 3,000 x 1,614.06 um
     - 3,240 x 1,462.86 um
   * - Bounding box
     - 4.8422e6 um2 (limit 4.90e6)
     - 4.740e6 um2
   * - Notch
     - 1,200 x 646.38 um at the northwest, 40.0% by 40.0%
     - 1,296 x 521.64 um at the northeast
   * - Inner corner
     - (1,200, 967.68) um
     - (1,944, 941.22) um
   * - Core band
     - y 229.77 to 727.10 um, 497.33 um high
     - y 229.77 to 647.72 um, 417.95 um high
   * - Free area
     - 2.093 mm2 for 2.106 mm2
     - 2.085 mm2

The bounding box leaves 0.058e6 um2, 1.2%, under the limit. A cell area up to
about 1.075 mm2 keeps a 40% by 40% notch under it. One point of utilization is
21,000 um2 of cells, and the placement repair that depends on the floorplan
(about 78,000 um2 in release 1.5) is several times that, so the floorplan check
on every placement holds the figure to 49% to 51%.

Macro arrangement
-----------------

The data flow sets it. Records and mesh words enter at the notch's east edge
and go into the four input macros; the queue's records go to the dispatcher
and the lanes, the mesh rows fan out to every lane, the lanes' groups go
through the crossbar to the eight banks, and the drain reads the banks and
sends pixels out on the east edge. So the input macros and the ingress are in
the east arm, with the ingress beside the notch edge, the lanes and crossbar
in the core band, and the drain at the band's east end.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - Lower bank row, y 0 to 219.77 um
     - B0 to B3 flipped (MX), pins facing north into the band, at x = 0,
       705.49, 1,510.00 and 2,314.51 um (B3 flush with the east edge)
   * - Core band, y 229.77 to 727.10 um
     - Lanes, crossbar and arbiter, the banks' read registers, merge and
       forwarding, the record landing, the mesh rows, the drain; read-register
       strips of three rows along every bank's pin edge
   * - Upper bank row, y 737.10 to 956.87 um
     - B4 to B7 unflipped (R0), pins facing south into the band, in the same
       columns as the lower row, so each crossbar output reaches two banks
       that stand one above the other; its halo ends 0.81 um below the notch
       edge
   * - Mesh gap, x 1,390.98 to 1,510.00 um
     - Below the ingress strip: the mesh rows' registered sums come down here
       (soft blockage, so only repair buffers go in)
   * - Record gap, x 2,195.49 to 2,314.51 um
     - Below the arm's column gap: the queue's registered records come down
       here to the record landing, a box of 400 x 200 um in the band below it
       (flow/regions.tcl)
   * - Ingress strip, x 1,200 to 1,559.02 um, y 967.68 um to the top
     - Beside the notch edge and the stream pins: the ingress pocket at the
       inner corner (181 um high), whose east part holds the mesh rows' entry
       stage, and above it the configuration ring's fence (359 x 465 um, 0.167
       mm2), which holds the ring and the drain's column-weight select: 0.106
       to 0.114 mm2 of cells in release 1.5's fence, 63 to 68% of this one
   * - Arm rows, x 1,569.02 to 3,000 um
     - M1 and T1 flipped (MX) at y 979.02 um, 22 um above the upper bank row
       (two halos, the rows between kept out), and M0 and T0 unflipped (R0)
       on the north edge, all four facing the arm's channel; the mesh buffers
       in the west column beside the strip, the queue flush east, 60 um apart
   * - Arm channel, y 1,198.79 to 1,394.29 um
     - The input macros' read registers (three-row strips on both sides) and
       the buffers' write and read side in six rows beside each strip; its
       middle (y 1,243.62 to 1,349.46 um) is kept out

The channel's middle is kept out because the notch's proportions, not the
ingress, size the arm. In runs 38c and 38g the placer filled the channel's
spare room with mesh row sums and lane logic, whose wires then crossed the
arm's lower row between its columns: 1,574 and 2,205 of their 4,160 and 3,267
tracks of global-route overflow stood there. This is the released floorplan's
finding in its north arm (run 12), met again.

The record and mesh flows cross the upper bank row in gaps of their own. In
run 38b both came down one gap of 178 um below the strip, and the dispatcher,
the mesh rows and the crossbar met at its foot, where global routing
overflowed by 5,328 tracks; with two gaps of 119 um, 805 um apart, the two
hubs stand apart as in the released floorplan. Placement density is 0.65
(flow/northwest.mk): with the channel kept out, 0.72 left 568 tracks of
overflow and a latest clock arrival of 3.106 ns (run 38i), where 0.65 left 151
tracks and 2.714 ns (run 38h), because at 0.72 the hubs packed to 72% while the
band as a whole is 58% full.

Three paths decide the arrangement:

The arbiter's stall to every warp lane in one cycle
   The stall registers (`lane_stall`) go to the crossbar, the span and warp
   lanes and the mesh node registers (`node_top`, `node_bottom`), all in the
   core band; no stall goes up to the ingress. The farthest endpoint in
   release 1.5 was a node register 2.79 mm from the stall register (+0.835
   ns, the review's measurement on release 1.5's layout); in the derivative
   the crossbar, lanes and node registers share a 3.0 mm band, so the farthest
   endpoint is about 1.5 to 2 mm away. A buffered wire costs 0.5 to 0.6 ns a
   mm at the slow corner.

The mesh rows to every lane
   The node registers are 2 x 4 x 34 bits, selected per lane from the three
   row sums (18 x 34 bits each) by the lane's group column, and reach lanes up
   to about 1.5 mm away. The path that grows in the derivative is the one
   before them: the mesh buffers' read registers stand at their macros' pins
   in the arm's channel, up to 1.4 mm from the mesh gap's foot (0.92 mm in
   release 1.5), and their data goes through the buffer select and the pair
   adder into the head of all three row sums in one cycle (+0.375 ns in
   release 1.5, +0.222 ns with ECO 2, run 33). The derivative holds that entry
   stage (`read_buffer`, `node_previous`, the adder and the sums' heads, bits
   578 to 611) in the pocket above the mesh gap (flow/northwest_regions.tcl),
   0.7 to 1.0 mm from the farthest read register, so only registered sums
   cross the gap. No RTL change is made for it; registering `node_value` in
   the pocket was the fallback had the class stayed under +0.3 ns.

A bank's read-to-merge loop and the read registers
   Every bank's read data goes into read registers in a strip of three rows
   along its pin edge (flow/regions.tcl), as released, and the merge and
   forwarding logic faces the same edge across the band. Both rows use the
   same columns, so a bank's merge logic is within its own column. The read
   path leaves 0.4 to 0.5 ns for the wire after 7.5 to 7.6 ns of the 8.0 ns in
   the macro and the register (document The 125 MHz speed grade, Budgets from
   the kit's Liberty); the strip keeps the register within about 190 um along
   the edge of its pin. The drain's read registers are the banks' own
   `rdata_q` in those strips; its gather stage is left free, so that it
   settles between the banks, and only its output stage is held at the pins.

Channels and their tracks
-------------------------

Track pitches are 0.48 um across (Metal2 and Metal4, upright) and 0.42 um up
(Metal3 and Metal5, flat). The global router's adjustments (Metal2 0.65,
Metal3 0.5, Metal4 and Metal5 0.15, the flow's global route hook) leave 35%,
50% and 85% of them.

.. list-table::
   :header-rows: 1
   :widths: 24 24 26 26

   * - Channel
     - Size
     - Tracks across it, after the adjustments
     - Buses through it
   * - Mesh gap
     - 119.02 um wide, 219.77 um deep
     - 248 a layer upright: 87 on Metal2 and 211 on Metal4, 298 in all
     - the three row sums' heads into the band (3 x 34) and the buffer
       control's few levels: about 110 nets, 37%
   * - Record gap and the arm's column gap
     - 119.02 um and 60 um wide
     - 248 and 125 a layer: 298 and 150 in all
     - records from the queue's read registers to the landing (64 data, about
       10 control and the counts) and the queue's levels: about 90 nets, 60% of
       the column gap
   * - Arm channel
     - 195.50 um high, 1,431 um long
     - 465 a layer flat: 232 on Metal3 and 395 on Metal5 (less the straps),
       627 in all
     - each input macro's write data, address and enables (about 45 pins) and
       its read data (32), four macros: about 310 nets along parts of it
   * - Core band
     - 497.33 um high, 3,000 um long
     - 1,184 a layer flat: 592 on Metal3 and 1,006 on Metal5
     - the crossbar's 4 lanes x 8 banks, the drain's reads of 8 banks, the
       node registers to the lanes (2 x 4 x 34) and the stall; the released
       band was 417.95 um high for the same buses over 3,240 um

The ring's column bits and weights (4 and 40) and its configuration fields
cross the arm's lower row at the strip, above the mesh gap, beside the sums.
The released base never reached zero overflow at global route (84 tracks in
the base with spares). The derivative aims at zero; run 38h reached 151
tracks over the adjusted capacity, one track on each of 149 gcell edges at the
mesh gap's foot, and routed with no violation.

Pins and pin order
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 16 32

   * - Edge
     - Length
     - Pins
     - Span and pitch
     - Order
   * - West, below the notch (x = 0)
     - 967.68 um
     - 29
     - 341 um at 12.18 um, centred on the band
     - from the top: clk_core, rst_core_n, clk_ring, rst_ring_n, ring_data_in,
       ring_shift, ring_update, ring_capture, ring_data_out, scan_en,
       test_mode, scan_in[0..8], scan_out[0..8]
   * - Notch east edge (x = 1,200 um)
     - 646.38 um
     - 102
     - 170 um at 1.68 um (four tracks), from y 982.80 um
     - upwards: trap_tvalid, trap_tready, trap_tlast, trap_tdata[0..63],
       mesh_tvalid, mesh_tready, mesh_tlast, mesh_tdata[0..31]
   * - East, below the arm (x = 3,000 um)
     - 967.68 um
     - 35
     - 143 um at 4.2 um, centred on the band
     - upwards: pix_tvalid, pix_tready, pix_tlast, pix_tdata[0..31]

All pins are on Metal3, 1.0 x 0.2 um, on the kit's track grid. The stream pins
stand beside the ingress pocket; the top two reach 3.4 um past the ring's fence,
which starts at y 1,149.12 um. The order is the released one on each group;
the top receives it with the hand-off views (`pin_order.txt`).

Power grid and feed points
--------------------------

The grid is the base's pattern (flow/pdn.tcl) on the new outline: Metal1
rails, Metal5 straps 1.2 um wide every 30.24 um, TopMetal1 straps 2.2 um wide
every 75.6 um as the block's supply pins, and Metal5 straps every 20 um across
each macro's Metal4 `VDD!`, `VDDARRAY!` and `VSS!`. TopMetal2 is left to the
top. The feed points are where the top's TopMetal2 straps (each net every 200
um, VSS 100 um above VDD, the pitch that the released power file assumes)
cross the block's TopMetal1 straps: 264 for VDD on 39 straps and 272 for VSS
on 40 (scripts/power_sources.py on the derivative's floorplan, written to
signoff/bancroft_ras_northwest.power.toml, which `make
power-sources-northwest` compares with the routed grid). Under the notch the
straps end at the inner corner's height. The farthest point from a feed along
a TopMetal1 strap is 156.5 um (VDD, at the arm's top edge) and 150 um (VSS, at
the south edge), which the straps' 9.5 mohm/um turn into under 0.4 mV. The
derivative's IR figure is sign-off's `ir`.

Clock plan
----------

`clk_core` and `clk_ring` enter on the west edge near the band's middle. The
tree builder's settings are the grade's (leaves of 8 sinks, skew bound 0.2 ns).
The farthest `clk_core` sinks are the queue's read registers at the arm's east
end, about 3.0 mm across and 0.9 mm up from the pin, against about 3.2 mm and
0.5 mm in the released floorplan; the released latest arrival was 2.566 ns
against the 3.0 ns limit (runs 31 to 34), so the derivative's tree has about
0.4 ns to spend, and the clock arrival check holds it to 3.0 ns.

The macro clock window is the grade's (document The 125 MHz speed grade,
Budgets from the kit's Liberty, The window of the macro clock): with d the
macro's arrival minus that of the registers facing it, the read path keeps
0.4 to 0.5 ns minus the pin-to-register wire minus d, and the input paths
(enables at 7.2 to 7.4 ns from launch) grow with d. The derivative keeps the
tree that the builder makes, with each SRAM on a leaf of its own, and moves
no macro clock by hand; the path classes on the routed layout show d for every
bank (`make northwest-path-classes`).

`clk_ring` reaches the ring's fence in the ingress strip, about 1.3 mm across
and 0.8 mm up from its pin. Run 38h's tree reached 2.535 ns at the latest
`clk_core` pin and 1.568 ns on `clk_ring` (slow corner, flow extraction). Its 50 ns period leaves the ring's ports (20 ns)
and the crossings (8.0 ns bound) far from their limits.

Spare cells
-----------

The clusters are release 1.5's: one beside each unit's control logic, placed
by query at the unit's register nearest the median of its registers
(flow/spares.tcl): the dispatch and queue (near the landing), the mesh
control (in the arm's channel at the mesh buffers), the mesh rows, each lane,
the crossbar, each bank row, the drain and its output stage, and the ring
(on `clk_ring`, in the fence). The spare flops are on clock leaves and scan
chains as in the base.

The mix is derived from ECO 2's mapped cones (review row K14). ECO 2 used 12
nand2, 7 inv, 6 a21oi, 5 nor2, 3 mux2, 2 xor2 and one flop of the mesh control
cluster (its spare report). Every cluster holds at least ECO 2's count of each
function, so that any unit can take a change of ECO 2's size; the mesh control
cluster holds twice ECO 2's count, so that ECO 2's own count is still free
after a change like it; the other functions keep release 1.5's counts. Every
cluster gets antenna diode cells (review row K11): four, and six in the mesh
control cluster.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 11 11 11 11 11 11 11

   * - Cluster
     - sdfrbpq
     - nand2
     - nor2
     - inv
     - buf
     - mux2
     - xor2
     - a21oi
     - dlygate
     - diode
   * - each of 12
     - 6
     - 12
     - 8
     - 7
     - 4
     - 3
     - 2
     - 6
     - 4
     - 4
   * - mesh control
     - 10
     - 24
     - 12
     - 14
     - 6
     - 6
     - 4
     - 12
     - 6
     - 6

That is 772 spare cells, 11,242 um2 and their tie cells, about 1.1% of the
placed area, counted in the 50% like every placed cell.

Path classes and budgets
------------------------

Budgets at the slow corner from the grade's Liberty figures, with the
derivative's distances. A port's budget is what is left from the pin to the
register's data pin after the external delay, the 0.26 ns of uncertainty, the
register's setup (0.43 ns for a scan flop with a slow data edge) and the
capturing clock's lead over the mean arrival that the budgets count from
(about 0.2 ns). The last column is the flow's own extraction of the routed
layout of run 38h (`make northwest-path-classes`); sign-off's figures are in
the run record.

.. list-table::
   :header-rows: 1
   :widths: 26 30 26 18

   * - Class
     - Budget
     - Derivative's case
     - Run 38h, ns
   * - SRAM read data to the read registers
     - 0.4 to 0.5 ns for wire and clock lead after 7.5 to 7.6 ns
     - read-register strips at every macro, as released
     - +0.411
   * - SRAM inputs (enables, address, data)
     - 7.2 to 7.4 ns from launch, driver slew under 0.3 ns
     - crossbar outputs and drain addresses reach both banks of a column
     - +0.387
   * - Crossbar grant to a bank's `A_MEN`
     - as SRAM inputs; +0.373 ns in the grade
     - farthest bank about 1.5 mm from the crossbar
     - +0.479
   * - Bank merge loop
     - one cycle through the read register
     - within the bank's column
     - +0.846
   * - Arbiter stall to the lanes and node registers
     - 7.74 ns; about 0.55 ns of wire a mm
     - up to about 2 mm along the band
     - +0.812
   * - Mesh rows to the lanes
     - 7.74 ns; +0.713 ns in the grade
     - up to about 1.5 mm
     - +0.663
   * - Mesh buffers' read side to the row sums
     - 7.74 ns; +0.375 ns in release 1.5
     - entry stage above the mesh gap, 0.7 to 1.0 mm from the read registers
     - +1.410
   * - Lanes to the mesh ingress (group column to the row-sum select)
     - 7.74 ns; +0.352 ns in release 1.5
     - node registers in the band, up to about 1.5 mm
     - +0.367
   * - Stream inputs (4.3 ns)
     - about 2.8 ns from pin to register
     - capture registers in the pocket, within about 200 um
     - +1.079
   * - `pix_tready` (4.6 ns)
     - about 2.5 ns to the pixel and FIFO registers
     - output stage in a 180 x 280 um box at the pins
     - +0.451
   * - Pixel outputs (4.6 ns)
     - about 3.1 ns from the output register's clock to the pin
     - within 180 um
     - +2.162
   * - Crossings (8.0 ns bound)
     - 8.0 ns
     - ring fence to the drain, about 2 mm
     - +7.176

The review's estimate for `pix_tready` with release 1.5's output stage was
-0.628 ns at 4.6 ns, because release 1.5's revision A met its 3.5 ns with room
and was never repaired to 4.6; the derivative's flow times 4.6 ns from the
start, so its repair shortens the path (+0.451 ns). Revision B's input buffer
at the pin, an ECO step, is therefore not needed.

No stage over 1.0 ns of slew may stay on a setup path under 0.3 ns of slack at
sign-off (`make northwest-path-slews`).

Checks
------

The project's checks on the derivative's layout: the feed points against its
grid, latency at 8.0 ns on ECO 2's copy, the scan shift through every chain,
the four-state reset simulation, clock arrival against 3.0 ns, the floorplan
check (utilization at 50% within one point, the notch's corner, pin sides,
keep-outs, macro orientation, chains and routing layers; seen to fail on an
outline one point off), the spare reach report and the path slews. The
configuration's faults: a patch that keeps the 8.70 ns period, and one that
gives the pixel stream revision A's 3.5 ns, each fail `sdc`.
