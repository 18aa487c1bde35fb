ECO 1: late-tile counter
========================

ECO 1 adds the status field `late_tiles` to the register ring of Bancroft-RAS
by a functional ECO on the routed databases of both revisions of release 1.2.
The base design stays frozen: its RTL, testbench, cases, model and flow
scripts are not edited, and `make` still rebuilds release 1.2. ECO 1 lives in
`eco/` as patches, which the build applies to a copy of the project under
`build/`. This document is the plan, written before the patch. The definition
of the field is the specification's (section Late tiles).

The change
----------

A pixel stream that idles between two tiles starves the modulator. Status
bits 207:201, reserved in releases 1.0 to 1.2, carry `late_tiles` from
release 1.3 on:

* A tile is late when its first beat is valid later than the cycle after the
  cycle in which the previous tile's `pix_tlast` beat was accepted. It counts
  once, in the cycle in which its first beat becomes valid.
* The first tile after a core reset has no previous tile and never counts. A
  tile that a core reset cuts off has no accepted `pix_tlast` beat.
* The counter is in the core domain, resets to 0 with the core, counts from a
  core reset, saturates at 127, and reaches the ring through the status
  snapshot like the other counters.

No port, no other ring bit and no cycle of the pixel, trapezoid or mesh
streams changes.

Where the event is detected
---------------------------

The drain already registers `tile_sent`, which is high in exactly the cycle
after the one in which a `pix_tlast` beat is accepted (`pix_tvalid`,
`pix_tready` and `pix_tlast` high). A tile is therefore late when
`pix_tvalid` is low in a cycle in which `tile_sent` is high, and the count
falls in the first later cycle in which `pix_tvalid` is high. `tile_drain`
gains one register beside the pixel register:

.. code-block:: text

   late_wait_q <= (late_wait_q | tile_sent) & ~pix_tvalid     (reset 0)
   tile_late    = late_wait_q & pix_tvalid                     (new output)

`late_wait_q` is high from the cycle after a missed first beat until the
first beat is valid. In release 1.2's layouts `tile_sent` stands 1.2 mm west
of the pixel register, so the ECO places `late_wait_q` between the two, and
`tile_late` makes the 2.4 mm trip to the counter in the ring's arm. Its inputs are the registers `tile_sent`, `pix_tvalid`
and itself, so `pix_tready`, which revision B budgets at 4.6 ns, reaches no
new flop (at most one is allowed). Its existing path into `tile_sent` and
the pixel register is unchanged. A core reset clears `tile_sent` and
`late_wait_q`, so the first tile after it never counts, whether the reset
came between tiles or cut a tile off.

Where the counter sits
----------------------

`config_ring` holds the status counters on the core side, and `late_tiles_q`
joins them, with `tile_late` as a new input from the drain:

.. code-block:: text

   late_tiles_q <= late_tiles_q + 1   when tile_late and late_tiles_q != 127
                                      (7 bits, reset 0 by rst_core_n)

The event is one wire from the drain to the counter, which `tile_sent`
already makes; the counter's seven bits stay in the ring's arm next to the
snapshot register that they feed.

The status word
---------------

The snapshot, capture and store registers grow from 105 to 112 bits. The new
bits are appended above the existing ones, as bits 111:105, so that every
existing register keeps its name and its function, and only the chain's
capture places them at ring bits 207:201:

.. code-block:: text

   status_word    = {late_tiles_q, fill_cycles_q, fill_groups_q, pending_valid_q, mesh_errors_q,
                     clamped_groups_q, malformed_records_q, tiles_drained_q}        (112 bits)
   chain capture  = {status_store_q[104:41], status_store_q[111:105], status_store_q[40:0], held_q}

Registers that the ECO adds or changes
--------------------------------------

==============================  =====  ===========  ======================================  ==================
Register                        Bits   Domain       Clock leaf joined                       Load condition
==============================  =====  ===========  ======================================  ==================
`u_tile_drain.late_wait_q`      1      `clk_core`   a free `clk_core` leaf with room        every cycle
`u_config_ring.late_tiles_q`    7      `clk_core`   free `clk_core` leaves with room        every cycle
`status_snapshot_q[111:105]`    7      `clk_core`   leaves of `u_snapshot_gate`             `snapshot_load`
`status_capture_q[111:105]`     7      `clk_ring`   leaves of `u_status_capture_gate`       `status_take`
`status_store_q[111:105]`       7      `clk_ring`   leaves of `u_status_store_gate`         `status_commit`
`chain_q[207:201]` (changed)    7      `clk_ring`   unchanged (`u_chain_gate`)              unchanged
==============================  =====  ===========  ======================================  ==================

The 29 new flops take no new gate and no new clock buffer. Each gated group's
new bits load on exactly the condition of the gate that the group already has
(`snapshot_load`, `status_take`, `status_commit`), so each joins a leaf net of
that gate's tree. In release 1.2's routed layouts each of the three gates
drives 105 flops over leaves of at most 8 sinks, which leaves exactly 7 free
places among its leaves, one for each new bit; the ECO takes the free place
nearest to the flop. The two free groups join the nearest `clk_core` leaf
with fewer than 8 sinks. The counter counts on every cycle and joins the free
clock like the other status counters, and `late_wait_q` like `tile_sent`.

`chain_q[207:201]` keep their flops, leaves and chain places. Only their
capture input changes, from 0 to `status_store_q[111:105]`.

Scan
----

Every new flop becomes a scan flop of the kind that the flow swaps in, with
`SCE` on the scan enable net of its neighbours, and joins an existing chain of
its own domain: the fourteen `clk_ring` flops join the one `clk_ring` chain,
and the fifteen `clk_core` flops are spread over the eight `clk_core` chains,
two to each but one, so that those chains stay within one flop of each other
(1,159 flops each before, 1,160 and 1,161 after). Each new flop goes to one
of the chains that have taken the fewest so far, just before that chain's flop
nearest to it, so no chain changes clock, no new flop is last in its chain,
and no chain ends on a synchronizer's first stage. The scan ports, the chain
count (nine) and the order of every existing flop stay; only the lengths
grow, and the ECO writes the new chain report that the scan shift check
follows. Most of the status flops lie in one chain's column, so the new
`clk_core` flops take long scan wires to the other chains; the shift clock of
50 ns leaves room for them, and hold on every new scan link is repaired at the
fast corner.

The crossing
------------

The new capture bits cross from `clk_core` to `clk_ring` in the existing
status handshake: the snapshot is loaded before the request rises and held
while it is high, and the ring captures it through the gate that the
synchronized request opens. The widened bus needs no new synchronizer. The
sign-off's crossing entry names the whole snapshot register, and the
constraints bound every path between the two clocks, so the new bits are
covered without a new constraint.

Timing
------

The new paths are short: `late_wait_q` and the event sit beside the pixel
register, and the event makes one trip to the counter (a flop, two gates and
a wire, against 8.70 ns). The capture's path into `chain_q[207:201]` is a
multiplexer on a 50 ns clock. Hold at a new flop on an existing leaf, at the
fast corner, is repaired by the ECO on the new nets and on the existing nets
that gain a load, and every buffer that it adds is counted in the record. A new
sink also adds a little load to its leaf, which delays the leaf's existing
sinks by a few picoseconds; sign-off's hold at the fast corner on both
revisions judges those paths. The
ECO reports every stage over 1 ns of slew on a path with less than 0.3 ns of
slack.

The ECO on the routed databases
-------------------------------

One script, in plain OpenROAD commands, runs on release 1.2's routed
database of revision A and, unchanged, on that of revision B:

1. Synthesize the patched RTL with the project's synthesis script.
2. Compare the two synthesized netlists register by register: the patched
   netlist's registers that release 1.2 lacks are new, and the registers
   whose next-state cone differs are changed. Take each new or changed
   register's cone back to register outputs and ports, and create its gates
   in the database under new names; register outputs are matched by register
   name (gate and net names do not match).
3. Connect the new flops to their clock leaves, their reset nets and their
   chains as above, and sweep the gates that the changed registers no longer
   use.
4. Place the new cells near their connections and legalize them with every
   unchanged cell locked. No clock buffer is added, removed or moved.
5. Repair slew, capacitance and hold on the new nets only, then incremental
   global route, detailed route, the capacitance ECO, fill and GDS.

The rules are those of revision B's ECO: at most 3% of instances added or
moved, and the outline, pins, pin order, macros, power grid and feed points
kept.

What reads differently
----------------------

Releases 1.0 to 1.2 read 0 in bits 207:201. From release 1.3 they read the
late-tile count. A core reset alone clears the count and the next snapshot
carries the zero to the ring within 2 us; until then the ring shows the
snapshot stored before the reset. A ring reset alone clears the stored
snapshot, so a read right after it shows 0. The core holds its snapshot while
the ring is in reset, so the first snapshot that the ring stores after the
release dates from the reset's assertion, and the current count arrives with
the next one, about 1 us after the release. Read at least 2 us after the
release of a ring reset.

Verification
------------

The frozen bench reads bits 207:201 as 0, which the patched design breaks in
every run with a late tile. The bench patch replaces that check, in the
patched copy only, with a count of late tiles made at the pixel port and
compared with every status read, and adds directed runs for the cases of the
review (design review, rows E1 to E15). The model patch adds the same count
to the reference model. Mutants and coverage run on the patched copy with
the patched bench.

Each ECO'd revision has its own sign-off configuration with the same locked
limits (and revision B's budgets for B), the resynthesized patched netlist as
its synthesis netlist and a `[frozen]` table against its release 1.2 routed
layout. The equivalence check proves the ECO'd netlist equal to that
netlist, and the RTL check compares it with the patched RTL. The project's
own checks (scan shift with the new chain report, the four-state reset
simulation, latency, clock arrival, the floorplan check and the feed points)
run on both.
