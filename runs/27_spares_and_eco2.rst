Spare cells and ECO 2: runs 27a to 30
=====================================

Release 1.5 is the 125 MHz grade laid out again with spare cells (the
document The 125 MHz speed grade, section Spare cells), and ECO 2, the
short-mesh change (document ECO 2: short meshes), made on that layout by
rewiring spares in the metal layers alone, on both revisions. Runs 27a to 29b
decided the flow; runs 27 to 30 are one `make signoff SIGNOFF_RECORD=--record`
from a clean clone of commit 51d1d1e, with build/ empty, the flow at 8 threads
and the sign-off runs three at a time at 5 threads each. Run 27 is the base's
revision A, run 28 its revision B, run 29 revision A with ECO 2 and run 30
revision B with ECO 2. Releases 1.2 to 1.4 were rebuilt in the same run and
compared with the build of 2a49d05, in place of sign-off runs of their own.

Run 27a: the first base with spares
-----------------------------------

600 spare cells in 13 clusters and 136 tie cells, placed after global
placement by flow/spares.tcl. Sign-off's first run on revision A failed only
`crossings`: the ring's cluster on `clk_ring` had taken the core's reset,
because the ring unit also holds `clk_core` registers on that reset, and a
`clk_ring` flop on it is a crossing that no scheme lists. The spares now take
their reset and scan enable only from the unit's registers on the cluster's
own clock. That run was stopped once its layout was replaced.

Run 27b and run 28a: the final base
-----------------------------------

The flow's own extraction gave +0.352 ns of setup and +0.046 ns of hold on
revision A and +0.127 ns and +0.047 ns on revision B, with 0 router
violations and 49.9% utilization by the floorplan check (release 1.4: 49.4%).
Revision B's ECO now moves `pix_tready`'s input buffer and its one load, a
hold buffer, to the south pin (`REVB_INPUT_AT_PIN`). Sign-off's run on this
revision B (run 28a) passed every check but `record`, which had no row yet:

.. code-block:: text

   setup/func/slow_1p08V_125C   0.18737 ns, pix_tready to u_tile_drain.pix_tdata[19]/D
   hold_slack_ns                0.0427
   power_mw                     47.95
   eco_instances_pct            0.123 (11 added, 61 moved, 64 resized)
   clock_latency_ns             2.356

Runs 29a and 29b: ECO 2
-----------------------

The cone finder compares the patched copy's netlist with the base's and finds
one new register (`mesh_complete`) and four changed D inputs (`write_buffer`,
`read_buffer`, `buffer_full[0]` and `buffer_full[1]`). With the 512 random
values of ECO 1 it took nets that differ only at a node count of 360 or 361
for equal, and sign-off's `rtl` and `equiv` failed on exactly those four
registers; 65,536 values part them. The cones mapped onto the spare types
make 35 gates and one flop, all from the mesh control cluster, and the router
closes the 69 touched nets on Metal2 to Metal4 with 0 violations.

Sign-off's `rtl` and `equiv` pass on both revisions, and `frozen` passes its
base layers (0 cells added, removed, moved or resized), ports, pins, pin
order, outline and clock tree. It fails on layers:

.. list-table::
   :header-rows: 1

   * - Frozen layer
     - Run 29a (first attempt)
     - Run 29b (second attempt)
   * - Metal1
     - 52 changes
     - 51 changes
   * - Metal5
     - 2 changes
     - 1 change
   * - Via4
     - 2 changes
     - 1 change
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged
     - unchanged

Every Metal1 change is a Via1 placed or removed at a rewired pin: a spare's
output has no via in the base, and the router places the rewired inputs'
vias anew. The merged Metal1 mask is unchanged, because each via's Metal1
lies inside its cell pin's own shape (scripts/compare_layers.py), but the
check compares vias one by one. The Metal5 changes were two nets that the
ECO routed again below Metal4. The second attempt trims a net that only loses
a pin to the branch of that pin, so `_34634_`, `read_buffer`'s old D net,
keeps its Metal5 wire. `_34789_`, `mesh_error_pulse`'s D net, gains the input
of a spare inverter, and the incremental global route drops the wire of every
net whose pins change, so it comes back on Metal3. Routing it alone up to
Metal5 changed Metal5 too. Both items stay open in signoff/pending. The next
steps are cone inputs chosen off nets with wiring on held layers, and a via
with a Metal2 stub on every spare pin in the base.

Run 29c: the third attempt
--------------------------

The release run's first sign-off of ECO 2 failed `electrical`: the ECO read
`mesh_release` from the dispatcher's own flop and ran a 2 mm branch to the
cluster (401 fF against 300 at `u_lane_dispatch.mesh_release`'s output, and 6
spare inputs at 2.587 ns of slew against 2.507). The cause was the ECO's
charge on copies with wiring on held layers, which barred the buffered copy
`net3535` beside the cluster. The charge is now 500 um, and the ECO counts
slew and load violations on its own estimate and stops when the rewiring adds
one (seen to fail on the old choice, runs/excerpts/27_eco2_electrical_selftest.txt).
`electrical` then passes on both revisions, and `net3535` is the second net
that loses its Metal5 wire and a Via4.

Runs 27 to 30: the release run
------------------------------

The clean clone of 51d1d1e rebuilt releases 1.2 to 1.4 byte-equal to the
build of 2a49d05 (runs/excerpts/27_release_compare.txt), built the base with
spares and ECO 2, and ran every project check on the four layouts, all
passing. Its sign-off pool ran three at a time, and the kernel ended two runs
for memory (revision B of the base and revision A with ECO 2), and later a
simulator build inside revision A with ECO 2's run. Run 27 and its release
bars passed at 51d1d1e. After the fix of run 29c the clone was moved to
17a832a, ECO 2 was made again (the same DEFs as in the working tree), its
project checks were run again, all passing, and runs 28 to 30 were made there
with `--record`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27, base A
     - Run 28, base B
     - Run 29, A with ECO 2
     - Run 30, B with ECO 2
   * - Verdict
     - PASS (release bars PASS)
     - PASS
     - FAIL: coverage, power, ir, goals; frozen open
     - FAIL: coverage; frozen open
   * - Setup, slow corner
     - +0.292 ns
     - +0.187 ns (`pix_tready`)
     - +0.259 ns
     - +0.187 ns
   * - Hold, fast corner
     - +0.041 ns
     - +0.043 ns
     - +0.041 ns
     - +0.043 ns
   * - Power
     - 47.91 mW
     - 47.95 mW
     - 47.91 mW (power and ir run alone)
     - 47.95 mW
   * - Cells added or moved
     - 
     - 0.123%
     - 0, 71 nets rerouted
     - 0, 71 nets rerouted

Run 29's `power` and `ir` failed because the kernel ended their simulator
build; run alone afterwards (`--only power,ir`) they passed with 47.91 mW.
Runs 29 and 30 failed `coverage`, whose build of the patched bench did not
compile: the bench patch had put the short-mesh phases into one coroutine of
42,529 lambdas, and the assembler found a symbol defined twice. Commit a38d4a4
runs those phases in a process of their own, and `--only
design,bench,coverage` then passes (runs/excerpts/29_eco2_coverage.txt); no
full run was made with it. `signoff run --release` was run on run 27 only.
The stage slews of every setup path under 0.3 ns (`make path-slews-release`)
flag five stages over 1.0 ns on the four layouts.

Not run or not met: release bars on runs 28 to 30; a full sign-off of ECO 2
with the fixed bench; the frozen Metal1, Metal5 and Via4 items of ECO 2 (open
in signoff/pending).
