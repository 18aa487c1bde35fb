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
