ECO 2: short meshes
===================

Function
--------

From release 1.5 a short mesh, whose `mesh_tlast` comes before the 361st
beat, no longer leaves its tile undefined. It still counts in `mesh_errors`,
but it is not used: its tile is warped with the last complete mesh before it
on the mesh stream since the core reset, and the next mesh is written into the
buffer that the short mesh filled. Meshes and tiles stay paired one to one. A
short mesh with no complete mesh before it since the core reset is used as in
release 1.4, with its missing nodes undefined. A long mesh counts as complete.
The rule is the specification's (section Mesh and warp). Ports, the ring map,
the SRAMs, latency and throughput do not change.

The change is confined to the mesh buffer control of `mesh_ingress`. The
stream writes buffer `write_buffer`, the tile being painted reads buffer
`read_buffer`, and `buffer_full` marks a buffer that a tile still has to read
or is reading. The control keeps one invariant from release 1.4: while a
complete mesh has arrived since the reset, the buffer other than
`write_buffer` holds the last complete mesh, because the stream only writes
`write_buffer` and a short mesh leaves it where it is. A short mesh's tile
therefore reads `~write_buffer`.

The one case that needs more state is a short mesh that ends while the
previous tile still holds the complete mesh's buffer. Two tiles are then
queued on one buffer. Both `buffer_full` bits are set with `read_buffer` and
`write_buffer` apart, which complete meshes never reach (both bits are set
there only with the two pointers equal). The previous tile's release then
clears the short mesh's bit and keeps `read_buffer` and the complete mesh's
bit for the next tile. The short mesh's buffer counts as full until then, so
the stream stops at the same beat as it would behind a complete mesh.

=================  =====  =====  ==============================================================
Register           Width  Reset  Meaning
=================  =====  =====  ==============================================================
`mesh_complete`    1      0      New. A complete or long mesh has ended since the core reset.
`write_buffer`     1      0      Changed. Not toggled at the end of a short mesh while
                                 `mesh_complete` is set.
`read_buffer`      1      0      Changed. Set to `~write_buffer` at the end of such a short mesh,
                                 and not toggled at a release of a shared buffer.
`buffer_full`      2      0      Changed. Set as below, and cleared for the short mesh's buffer
                                 at a release of a shared buffer.
=================  =====  =====  ==============================================================

The equations, with `beat_pop` the write of one beat into the buffer and
`mesh_release` and `mesh_take` from the tile owner as before:

.. code-block:: text

   mesh_end       = beat_pop & head_last
   mesh_short     = (node_index != 360) & (node_index != 361)
   mesh_reuse     = mesh_end & mesh_short & mesh_complete
   buffers_shared = buffer_full[0] & buffer_full[1] & (read_buffer != write_buffer)
   reuse_held     = mesh_reuse & (read_buffer != write_buffer) & ~mesh_release

   mesh_complete  <= mesh_complete | (mesh_end & ~mesh_short)
   write_buffer   <= write_buffer ^ (mesh_end & ~mesh_reuse)
   buffer_full[b] <= 1   if ((mesh_end & ~mesh_reuse) | reuse_held) & (write_buffer == b)
                            or mesh_reuse & (write_buffer != b)
                     0   else if mesh_release & ((read_buffer ^ buffers_shared) == b)
   read_buffer    <= ~write_buffer   if mesh_reuse
                     ~read_buffer    else if mesh_release & ~buffers_shared
   mesh_ready      = buffer_full[read_buffer] & ~buffer_taken      (unchanged)

`beat_pop`, `buffer_taken`, `mesh_ready`, `node_index`, the skid entry and
`mesh_tready` are as in release 1.4. Synthesis of the patched RTL adds the
register `mesh_complete` and 20 logic cells in the cones of it and of the
four changed registers.

Cycle by cycle
~~~~~~~~~~~~~~

Below, cycle `t` is the cycle in which the short mesh's last beat is written
(`mesh_end` high), tile n is the short mesh's tile, buffer C holds the last
complete mesh and buffer W is `write_buffer`, which the short mesh filled.
Every register takes its new value at the edge that ends the cycle.

Previous tile still holds C
   Before `t`, `read_buffer` is C, `buffer_full[C]` is 1 and W is free. At
   `t` the short mesh sets `buffer_full[W]`, which makes the buffers shared,
   and `write_buffer` stays W. The stream stops after `t`, as it would after
   a complete mesh with two tiles queued, and `mesh_tready` falls once the
   skid entry fills. In the cycle `r` in which `mesh_release` of tile n-1 is
   high, `buffer_full[W]` clears and `read_buffer` stays C. In `r+1`
   `mesh_ready` is high for tile n on C, and the next mesh's first beat can be
   written into W, both in the same cycle as behind a complete mesh.

Previous tile releases C in cycle `t`
   `mesh_release` is high in the same cycle as the last beat. The set of
   `buffer_full[C]` wins over the clear, `buffer_full[W]` stays 0 and
   `read_buffer` stays C. In `t+1` `mesh_ready` is high for tile n on C and
   W takes the next mesh.

Previous tile has released C
   Before `t`, `read_buffer` and `write_buffer` are both W and both buffers
   are free, and C still holds the complete mesh because the stream has not
   written it since. At `t` `buffer_full[C]` is set and `read_buffer` turns
   to C. In `t+1` `mesh_ready` is high for tile n, and W takes the next mesh.

Two or more short meshes in a row
   After the first, `write_buffer` is still W and `~write_buffer` is still C,
   so each further short mesh takes C by one of the three cases above. A
   short mesh that ends while tile n holds C shares it. One that ends after
   tile n released C sets it again, and C has not been written in between.

Long or complete mesh after a short one
   The mesh is written into W, and its end sets `buffer_full[W]` and turns
   `write_buffer` to C as in release 1.4. A long mesh's beats after the 361st
   are dropped and it ends the same way. Its tile reads W after tile n
   releases C, and the mesh after it waits for that release before it writes
   C.

Short mesh as the first mesh after a core reset
   `mesh_complete` is 0, so the end sets `buffer_full[W]` and toggles
   `write_buffer` as in release 1.4, and the tile reads the short mesh with
   its missing nodes undefined. Further short meshes are treated the same
   until the first complete or long mesh ends.

Core reset within a short mesh, or in the cycle after it ends
   A core reset clears `mesh_complete`, both pointers, `buffer_full`,
   `buffer_taken` and `node_index`, whether it comes during the short mesh or
   in `t+1`, after the end has already been taken in. The beats written
   before the reset are lost, and the next mesh is the first after the reset,
   written into buffer 0. A short mesh that follows is used as it is, because
   no complete mesh has arrived since the reset.

`mesh_tready` back-pressure
   The stream stops only while `buffer_full[write_buffer]` is set, and this
   is the case exactly when two tiles are queued, the same condition as in
   release 1.4. A short mesh holds W in the shared case until the previous
   tile's release, so the mesh after it waits exactly as long as behind a
   complete mesh, and gaps on `mesh_tvalid` or a full skid entry change
   nothing in the control.

The RTL keeps the check that the stream never writes the buffer that a row
load reads, and adds three: a row load reads only a full buffer, a short
mesh that ends while a tile holds its buffer finds that tile on
`~write_buffer`, and no mesh ends while the buffers are shared.

Verification
------------

The reference model chooses each tile's mesh by the rule above, from a core
reset on, and its self-test covers a short mesh mid-run, two in a row, a short
mesh as the first after a core reset, a long mesh after a short one and short
meshes before any complete mesh. A tile whose short mesh has no complete mesh
before it is marked undefined and is not compared. Run the self-test with
`python3 build/grade125_eco2/model/test_model.py`. It passes on the patched
model (86 checks in all), and 6 of its short-mesh checks fail on the release
1.4 model, which refuses to paint with the missing nodes.

The testbench checks the RTL in the `errors` run, which goes on after its own
checks with a core reset and twelve phases. The testbench computes the
expected pixels itself. Every tile of these phases lies on a mesh that moves
each group by whole pixels, and each has records in bands -1, 0, 5, 9 to 11
and 15, so that it reads the first and the last mesh rows. A short tile is
expected as painted on the complete mesh before it. The short meshes have 1,
62 or 200 beats and move groups by (-6, +3) in the nodes that they bring.
Consecutive complete meshes differ from each other and from that. A tile painted with a short mesh's
nodes, with stale nodes or with a mesh one place off in the stream therefore
fails its pixels, so the pixel check also proves that the n-th mesh is paired
with the n-th tile. After each phase the testbench reads the status and
compares `tiles_drained`, `fill_groups`, `mesh_errors` (every short or long
mesh since the last core reset), `malformed_records` and `clamped_groups`
(both 0) and `late_tiles`, and it counts the tiles that left the pixel port
whole.

=====================================  ==========================================  ======================================
Phase                                  Meshes sent                                 Also checked
=====================================  ==========================================  ======================================
One short mesh, then two in a row      complete, short, complete, short, short,    Each short tile on the complete
                                       complete                                    mesh before it
Short mesh, previous mesh still held   complete, short, complete, with the         The short mesh ends before the
                                       records held until the short mesh is in     previous tile's last record
Short mesh, previous mesh released     complete, then short and complete once      The short mesh ends after the
                                       the first tile's first pixel beat is out    previous tile's first pixel beat
Short mesh behind an untaken mesh      complete, complete, short, complete, with   The short mesh ends after the first
                                       the second tile's records held until the    tile's records, before the second
                                       short mesh is in                            tile's first record
`mesh_tready` low on a short mesh      complete, complete, short, complete, with   `mesh_tready` holds the short mesh's
                                       the records held for 100 cycles             first beat for 50 cycles or more
Short mesh behind two held meshes      complete, complete, short (200 beats),      The short mesh takes beats before
                                       complete, with the records held for 2000    `mesh_tready` falls and is then held
                                       cycles                                      for 2000 cycles or more
Long mesh right after a short one      complete, short, long (373 beats), short,   The long tile on its first 361 nodes
                                       complete                                    and the short tile after it on them
Short meshes first after a core reset  core reset, short, short, complete, short   The first two tiles on the
                                                                                   short mesh's own nodes (their
                                                                                   records stay in bands -1 and 0,
                                                                                   which read node rows 0 to 2 of
                                                                                   its 62 beats), the next two on
                                                                                   the complete mesh
Core reset in a short mesh             complete, short cut at its 100th beat by    Counts restart from the reset
                                       a core reset, then complete, short,
                                       complete
Core reset after a short mesh          complete, short, a core reset in cycle 0,   That many `clk_core` edges between
                                       1, 2, 3 or 4 after the edge that takes the  the last beat and the reset
                                       last beat, then complete, short, complete,
                                       five trials
`mesh_tready` low within a short mesh  complete, short, short (both 200 beats),    The second short mesh stops after two
                                       complete, with the records held for         beats for 50 cycles or more, and both
                                       150 cycles                                  short tiles are on the complete mesh
Short mesh ends across the release     complete, short, complete, 13 times, with   The next mesh waits as behind a
                                       the short mesh's last beat held until a     complete mesh. The last beats are
                                       chosen cycle, and 12 times with a           written from 6 cycles before the
                                       complete mesh in its place                  release to 5 after it
=====================================  ==========================================  ======================================

You run the testbench with `make eco2-copy` and then
`signoff run signoff/bancroft_ras_125mhz_eco2.toml --only design,bench -j 4 --out build/ci/eco2_bench`.
The CPU time of the runs comes from
`python3 scripts/bench_cpu.py build/ci/eco2_bench/bench`. For the unpatched
control the same testbench and model were run on a copy without the RTL
patch.

========================  ======================================================  ====================
RTL                       Result                                                  CPU time, 12 runs
========================  ======================================================  ====================
Release 1.4 mesh control  `errors` fails with 35 errors. The 20 that it prints    28.46 s
                          are 15 wrong short tiles, among them the short tile
                          after the reset in each of the five reset trials and
                          the short tiles behind an untaken mesh and behind two
                          held meshes, and 5 status reads in which
                          `clamped_groups` reads 241 where 0 is expected. The
                          other 11 runs pass.
ECO 2                     All 12 runs pass, with 136 tiles checked in `errors`.   31.46 s (`errors`
                                                                                  3.43 s), limit 40 s
========================  ======================================================  ====================

On the release 1.4 control, some short tiles pass by chance, because their
buffer still held the complete mesh before them from two meshes earlier. The
testbench prints only its first 20 errors, so the phase with `mesh_tready` low
within a short mesh and the sweep across the release were not seen one by one
on that control.

The specification does not give the cycles from the release of a mesh to the
first pixel beat of its tile, so the sweep takes the release from the mesh
port. The next mesh waits behind a complete mesh until the release, and the
first end of the short mesh at which it is not held is taken as the end
written in the release cycle. That end is taken at the port 10 cycles before
the first pixel beat. The testbench checks that this point lies inside the
sweep and that the cycles from the tile's last record to its first pixel beat
are the same in every trial. A probe of `mesh_release` and of the last beat's
write, run once with a wider sweep on a scratch copy of the patched RTL and
not kept in the testbench, showed the write in the release cycle at that
point, so the sweep's ends run from 6 cycles before the release to 5 after
it. The sweep uses one tile before the short mesh, on one mesh, with its
records sent at once.

Behind the untaken mesh, the short mesh ends about 490 cycles after the first
tile's last record, once that tile has released its buffer, and no other end
in that state is tried.

The core writes a mesh's last beat one or two cycles after the port takes
it, and the testbench does not see which, so the reset trials show only that
one of cycles 1 to 3 is the cycle after the short mesh ended inside the core.
In cycle 0 the reset is asserted before the core has written that beat.

`mesh_tready` falls within a short mesh only after its first two beats,
which the input register and the skid entry take, so no stall at a later
beat is tested. A stalled beat of a short mesh is not used, so its loss or
repetition shows only where it moves the end of the mesh. The complete mesh
in the same phase also stops after two beats, and a lost beat there would
make it short and fail its tile. The short mesh queued behind two held
meshes also stops after two beats. The runs were made in Verilator at 8.0 ns
only.

Spares used
-----------

ECO 2 is made in metal on the routed base of the 125 MHz grade with spares,
by the same script on revision A and on revision B. The cone finder compares
the patched netlist with the base's and finds the added register
`mesh_complete`, the four changed data inputs of `write_buffer`,
`read_buffer` and `buffer_full`, and the 20 cells of their cones. The cones
are then synthesized again with the spare gate types alone, once with every
type, once without A21OI and once without MUX2, and the script takes the
result that fits the mesh control cluster. That was the one without A21OI,
35 gates, of which 6 NAND2 are placed on A21OI spares whose B1 input stays
tied low.

Each gate goes on the free spare of its type nearest its loads, from the
registers back to the cones' inputs. `mesh_complete` is placed on
`spare_mesh_control_sdfrbpq_1`, which the base already clocks from the tree
leaf `clknet_leaf_246_clk_core`, resets from the mesh ingress's core reset and
stitches into a scan chain. The script checks these three and passes over a
spare flop that lacks one. An input of the cones is taken from the copy of its
signal whose driver is nearest the spare, and a copy with wiring on Metal5 is
charged 500 um. `mesh_release` is therefore read from the buffered copy
`net3535`, whose wire ends near the cluster, instead of from its own flop about
2 mm away, which put the flop's output over the load limit and two NAND2
inputs over the slew limit. A spare is charged 100 um when its tie via stands
off the Metal2 tracks, when its output has no stub, or when an earlier attempt
saw the router move one of its vias (section Routing and masks). No other
cluster was used. Both revisions use the same number of spares of each type;
the attempts on revision A took other spares of the same types for a few
gates (the release run's lists, `eco2_spares.txt`).

========================  ==============  ====  ====
Spare type                In the cluster  Used  Left
========================  ==============  ====  ====
`sg13g2_sdfrbpq_1`        10              1     9
`sg13g2_nand2_1`          12              12    0
`sg13g2_a21oi_1`          6               6     0
`sg13g2_nor2_1`           12              5     7
`sg13g2_inv_1`            10              7     3
`sg13g2_mux2_1`           6               3     3
`sg13g2_xor2_1`           4               2     2
`sg13g2_buf_1`            6               0     6
`sg13g2_dlygate4sd3_1`    6               0     6
All                       72              36    36
========================  ==============  ====  ====

The other twelve clusters keep all of their 44 spares. A later change in the
mesh buffer control has no NAND2 or A21OI left beside it, so it must build
NAND2 from NOR2 and inverters or take the mesh rows cluster, about 1.1 mm away.

Repair with spares
~~~~~~~~~~~~~~~~~~

After the rewiring the script times the layout at the slow and the fast
corner on estimated wires, and repairs hold and slew with the clusters'
spares alone. A repair cell is a free spare delay cell or buffer with a stub
on its output, wired in series: its input joins the net, and the pins that it
serves move to its stub net. No base cell is added, moved or resized, and no
via from Metal1 is new.

Hold
   Each changed register's data input keeps the flow's hold margin, 0.03 ns
   of slack over both corners, which already counts the constraints' 0.05 ns
   of hold uncertainty. A pin under it gets the nearest free spare
   `sg13g2_dlygate4sd3_1`, or a `sg13g2_buf_1` where no delay cell stands
   within 300 um, and is timed again, up to three cells a pin. The script
   stops with an error where no spare is in reach or the pin still misses.
Slew and load
   The script counts slew and capacitance violations against both corners'
   Liberty limits before and after the rewiring, since the base has some on
   estimated wires. A net that a used spare drives, with a violation, gets a
   spare buffer ahead of its loads beyond the median distance from the
   driver, nearest the middle between them. Another touched net with a
   violation, while the count is above the base's, hands a spare buffer
   beside them the pins that it gained, so that no base pin moves for a
   violation of the base. Up to three rounds, then an error.
Setup
   After the repairs the changed registers must keep setup on estimated
   wires; a miss stops the script, because it needs another mapping.

Each stop was seen on revision A with a setting that forces it (runs 36b to
36d and 37a): no spare delay cell within reach, a pin still under the margin
after three cells in series, delay cells that cost setup (the hold repair does
not weigh setup cell by cell, and the check after the repairs stops the
change), and a net of the base over a trial slew limit with no spare buffer
in reach.

The release run's script timed the slow corner alone, where the least hold
read +0.729 ns. With both corners the changed registers' least hold is +0.271
ns at the fast corner, at `mesh_complete`'s own loop (Q to a NOR2 and an
inverter to D), and no repair is needed on either revision; the layouts come
out equal to the release run's (run 35, runs/35_eco2_spare_repair.rst).
Timed by the layout tool on sign-off's fast-corner parasitics of run 33,
those inputs hold by +0.274 to +0.538 ns.

Two trials on revision A, each into a layout of its own, make the repairs
happen (`make eco2-trial-hold` and `make eco2-trial-slew`):

=====================================  ============================  ============================
                                       Hold trial (run 36)           Slew trial (run 37)
=====================================  ============================  ============================
Setting                                `ECO_HOLD_MARGIN=0.35`        `ECO_MAX_SLEW_NS=0.60` on the
                                                                     nets of used spares
Spares in series                       `dlygate4sd3_3` ahead of      `buf_0` and `buf_1` ahead of
                                       `mesh_complete`               `buffer_full[0]` and `[1]`
Estimated effect                       hold +0.271 to +0.516 ns      slew 0.68 ns (run 33's layout)
                                                                     to 0.15 to 0.29 ns
Sign-off `rtl`, `equiv`, `frozen`,     pass, frozen 14 of 14         pass, frozen 14 of 14
`slack`, `electrical`, `routing`,
`parasitics`
Setup, hold at sign-off                +0.209 ns, +0.041 ns          +0.039 ns, +0.041 ns
Equivalence tool                       equivalent                    equivalent
=====================================  ============================  ============================

The slew trial shows the limit of the setup check. After its buffers the
script read +0.303 ns at `buffer_full[1]`, and sign-off +0.039 ns; in run 33's
layout the same register reads +0.310 ns estimated and +0.232 ns at sign-off.
The estimate is optimistic by 0.08 to 0.26 ns on these paths, so a repair
there leaves little margin, and sign-off's slack decides.

Routing and masks
-----------------

No cell of the base is added, removed, moved or resized, and the fill stays in
place. The aim of the route is that every mask below Metal2 and above Metal4
stays as in the base, Via1 included, and it is reached as follows.

Spare outputs
   Each spare gate's output carries a via and a Metal2 stub in the base
   (section Spare cells of the grade's plan). A used gate's output net, with
   its stub, becomes the new net that the gate drives, so the router reaches
   the output on Metal2.

Nets that lose a pin
   The tie nets of the used inputs and the old data nets of the changed
   registers are not routed anew. The via on each lost pin, with the vias
   stacked on it, passes in place to the net that takes the pin, and the net
   that lost it is cut back: shapes are taken off from the lost pin's via for
   as long as they lead nowhere (a wire joined to one shape or to none, a via
   with nothing left on one of its levels), never a via on a pin that the
   net keeps, a wire on such a via, a wire or via on Metal5 or above, or a
   wire just under a via to Metal5. A net with loads left is routed from
   what it keeps. A net with no load left is held as it is, and one with
   nothing on the held layers keeps only its driver's via and a piece of the
   wire on it of the layer's least area, so that no wire of it crosses the
   pins that other nets took. The splice cuts the same shapes out of the
   rewired DEF.

Nets that gain a pin
   They keep their wiring, Metal5 included. The router's top layer is Metal5,
   since it routes a net with wire above its top layer anew (that took
   `_34789_`'s and `net3535`'s Metal5 wires and Via4s in the third attempt),
   and blockages on Metal5 over the region of the routed nets, spaced one
   spacing off every shape already there, leave it no room for a new wire.
   The global route of the touched nets keeps to Metal2 to Metal4.

Held nets
   Every net that is not routed and has wire on Metal5 or above, every clock
   net, every net with no load (the stubs) and every net with a via from
   Metal1 off the Metal2 tracks is held as special wiring of its own. The
   router moves a via off the tracks onto a track when it moves its net, and
   that changed Metal1 on two nets that it had moved to make way. The other
   nets may move to make way, on Metal2 to Metal4.

Vias that the router moves
   After the route the script compares the vias from Metal1 of every routed
   net with those that it had before, and lists the cells whose vias moved
   (the router moved the kept via of a spare input, or a stub's via, on a few
   cells). The make step then runs the change again with those spares taken
   last, up to five attempts (three in the release run), and the last
   attempt keeps its result for the frozen check to judge. Spares whose tie
   via stands off the tracks are taken last from the start. Revision A took
   three attempts and revision B two in the release run (runs 33 and 34,
   section Checks). The slew trial (run 37) took four; with three at most, its
   third attempt kept a moved via on a used gate's output, and the frozen
   check failed on Metal1 and Via1.

Rule check
   The finish step runs the router's own rule check on the spliced layout
   and on the base, and fails on any violation that the base lacks. It was
   seen to fail on a splice that put moved vias back by hand (a notch and a
   dead end on Metal2), which was then dropped for the attempts above. The
   base has 102 violations of that check of its own, all at the ports in the
   die's notch and at its edge, which sign-off's DRC does not count.

The layers that changed are listed by `scripts/compare_layers.py`, which
compares the base's GDS with ECO 2's, layer by layer and on the merged masks.

==================================  ============================
Layers                              Revisions A and B
==================================  ============================
Metal1, Via1                        unchanged
Metal2, Via2, Metal3, Via3, Metal4  changed
Via4, Metal5                        unchanged
TopVia1, TopMetal1                  unchanged
TopVia2, TopMetal2                  empty in both
==================================  ============================

ECO 2 therefore costs five masks: Metal2, Via2, Metal3, Via3 and Metal4.
Sign-off's frozen check holds Metal1, Via1, Via4, Metal5 and the top layers.

Three earlier attempts (release 1.5's first build, runs 29 and 30) routed the
nets that lose a pin anew and had no stubs. They changed Metal1 by 50 or 51
vias and Metal5 and Via4 on two nets. A fourth attempt without the stubs
left the 35 new vias on the used spare gates' outputs as the only change on
Metal1 (sign-off's frozen check, run with `--only frozen`).

You make both layouts and their equivalence runs from the project's root, on
the grade's build with spares:

.. code-block:: text

   make eco2-copy
   make -f Makefile -f tools/eco2.mk FLOW_BUILD=build/bancroft_ras_125mhz_spares SPEED_GRADE=125mhz \
     SPARES=1 DESIGN_JSON=build/grade125/design.json eco2-synth eco2-layouts eco2-equiv

The spares used and left in every cluster are listed in `eco2_spares.txt`, and
the changed layers in `layers.txt`, in each layout's reports folder.

Checks
------

The release run (runs 31 to 34, one `make signoff SIGNOFF_RECORD=--record` from
a clean clone of commit aababb9) ran every sign-off check on both ECO 2
layouts, and both gave SIGNOFF PASS. The equivalence tool proved each
layout's netlist equal to the patched RTL in the same run (`make equiv-eco2`).
The tool pairs registers by name, so the copy of the netlist that it reads
names the spare flop after `mesh_complete`. With the spare's own name it found
no relation between the registers and gave no answer.

===================================  ====================  ====================
Check                                Revision A (run 33)   Revision B (run 34)
===================================  ====================  ====================
Verdict                              SIGNOFF PASS          SIGNOFF PASS
Sign-off `rtl` and `equiv`           pass                  pass
Sign-off `frozen`, 14 items          14 pass               14 pass
Cells added/removed/moved/resized    0                     0
Nets rerouted (sign-off's count)     68                    68
Setup slack, slow corner             +0.222 ns             +0.187 ns
Hold slack, fast corner              +0.041 ns             +0.043 ns
Power on the workload                47.91 mW              47.95 mW
IR drop                              0.079%                0.079%
DRC, LVS, antenna                    pass                  pass
===================================  ====================  ====================

The `frozen` items are the base layers, the ports, pins, pin order, outline
and clock tree, and the layers Metal1, Via1, Metal5, Via4, TopMetal1,
TopMetal2, TopVia1 and TopVia2. Revision A's worst setup path runs from
`read_buffer` to the mesh row sums (`u_mesh_ingress.gen_row[2].sums[594]`),
+0.222 ns against the base's +0.292 ns; revision B's stays the base's
`pix_tready` path (+0.187 ns). The release run's script counted slew and
capacitance violations against the slow corner's Liberty limits on estimated
wires and stopped where the count exceeded the base's; it now counts both
corners and repairs with spares (section Repair with spares). Sign-off's
`electrical` passes on both.

The checks were seen to fail on a wrong ECO. A first mapping read nets that
agree with the cones on the cone finder's 512 random values but differ where
`node_index` is 360 or 361. Sign-off's `rtl` and `equiv` failed on exactly the
four changed registers, and the equivalence tool found a difference. The cone
finder now takes 65,536 values for ECO 2.
