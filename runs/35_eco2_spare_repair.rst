ECO 2's repair with spares: runs 35 to 37
=========================================

Release 1.5 (commit aababb9, runs 31 to 34) made ECO 2 with no repair step:
its script timed the changed registers at the slow corner alone and stopped
with an error where a repair would have been needed (design review row K5).
After that release, the script was changed to time both corners on estimated
wires and to repair hold and slew with the clusters' spares alone, wired in series
(document ECO 2: short meshes, section Repair with spares). These runs were
made in the working build of the project, at 4 threads for the layout tool
and 4 for sign-off, on the routed base of release 1.5, which that build holds
byte-equal to the release run's.

Run 35: ECO 2 rebuilt with the repair step
------------------------------------------

`make eco2` on both revisions. The repair step found nothing to do: at the
fast corner the changed registers' least hold on estimated wires was +0.271
ns, at `mesh_complete`'s data input (the spare flop
`spare_mesh_control_sdfrbpq_3`), against the margin of 0.03 ns, and the
rewiring added no slew or capacitance violation at either corner. The slow
corner alone, as the release's script timed it, had read +0.729 ns there.
Revision A took three attempts and revision B two, as in the release run.
Both layouts came out equal to release 1.5's (`scripts/compare_builds.py`
against the release run's build): DEF and netlist byte-equal, GDS equal but
for the dates of writing. Release 1.5's sign-off runs 33 and 34 therefore
stand for the layouts that this script makes.

Timed by the layout tool on sign-off's fast-corner parasitics of run 33, the
changed registers' data inputs hold by +0.274 ns (`mesh_complete`), +0.382
ns (`read_buffer`), +0.495 and +0.506 ns (`buffer_full`) and +0.538 ns
(`write_buffer`).

Run 36: hold repair trial on revision A
---------------------------------------

`make eco2-trial-hold`: ECO 2 on revision A with `ECO_HOLD_MARGIN=0.35`,
above `mesh_complete`'s hold and below that of every other changed register,
into a layout of its own. The script wired the nearest free spare delay cell,
`spare_mesh_control_dlygate4sd3_3`, in series ahead of
`spare_mesh_control_sdfrbpq_3/D`: the cell's input took the net
`spare_mesh_control_inv_5_out` and the pin moved to the cell's output stub.
On estimated wires the pin's hold went from +0.271 to +0.516 ns and its setup
from +2.848 to +2.217 ns. On sign-off's extraction of the trial, timed by the
layout tool at the fast corner, the pin holds by +0.523 ns (+0.274 ns in run
33's layout). 37 spares were used.

`signoff run signoff/bancroft_ras_125mhz_eco2.toml -D results=<trial> --only
rtl,equiv,frozen,slack,electrical,routing,parasitics`: all seven checks
passed, frozen with 14 of 14 items (no base cell added, moved, resized or
removed; 70 nets rerouted), setup +0.209 ns and hold +0.041 ns. The
equivalence tool proved the trial's netlist equal to the patched RTL.

Run 36a, the trial's first run, stopped with ODB-0370: the spare flop that
takes `mesh_complete` is held against edits, and the script moved its pin
without releasing it. The script now releases a used spare among the loads
for the move and holds it again after.

Two more runs of the layout step alone saw the hold repair stop as it
should, each in its first attempt. Run 36b, with the same margin and
`ECO_REPAIR_REACH_UM=1`, stopped with FLW-0085: no free spare delay cell or
buffer stands within 1 um of `mesh_complete`'s flop. Run 36c, with
`ECO_HOLD_MARGIN=2.0`, wired three spare delay cells in a row ahead of that
pin (hold +0.270, +0.515, +0.758 and +0.994 ns; setup +2.853 down to +0.994
ns) and stopped with FLW-0087, the pin still under the margin after three.
Run 36d, with `ECO_HOLD_MARGIN=0.6`, put six spare delay cells ahead of all
five changed registers (two ahead of `mesh_complete`) and stopped with
FLW-0090: the delay cells ahead of `buffer_full` left -0.142 ns of setup on
estimated wires. The hold repair does not weigh setup cell by cell; the check
after the repairs stops the change instead.

Run 37: slew repair trial on revision A
---------------------------------------

`make eco2-trial-slew`: ECO 2 on revision A with `ECO_MAX_SLEW_NS=0.60`, a
slew that the nets of the used spares must keep below as well as Liberty's
limits. The nets of `spare_mesh_control_a21oi_4` and `a21oi_5`, which drive
`buffer_full[0]` and `buffer_full[1]` about 250 um away, read 0.68 ns on
estimated wires in run 33's layout. The script wired the spare buffers
`spare_mesh_control_buf_0` and `buf_1` in series ahead of the two registers,
nearest the middle of each wire, which put them in the cluster beside the
gates. On estimated wires the gates' nets then read 0.153 and 0.169 ns and the
buffers' nets 0.287 and 0.281 ns. The router moved a via from Metal1 in three
attempts, each time on another spare, and the fourth attempt was clean; 38
spares were used.

The same sign-off checks all passed, frozen with 14 of 14 items and 71 nets
rerouted, hold +0.041 ns, and the equivalence tool proved the netlist equal to
the patched RTL. Setup fell to +0.039 ns, on the path from `write_buffer`
through the cone into `buffer_full[1]` by way of the buffer. The script's
estimate at that pin after the repair was +0.303 ns, so the estimate was 0.264
ns optimistic there; in run 33's layout the same register reads +0.310 ns
estimated and +0.232 ns at sign-off, 0.078 ns apart. The script's setup check
on estimated wires is therefore no guarantee, and sign-off's slack decides.
The trial's fourth attempt also mapped the cones onto other spares than run
33 (the spares on which the router had moved vias were taken last), which
made that path slower before any repair (+0.219 ns estimated).

Two earlier runs of the trial decided the script's final form:

- Run 37a set the trial limit on the whole design (`set_max_transition`).
  Nets of the base that the change taps, such as `net3535` (0.97 ns) and
  `_34789_` (1.27 ns), then broke it before the change, and the repair put
  spare buffers ahead of the pins that two of them gained and stopped with
  FLW-0086 on `net3535`, with no free buffer within 300 um of the middle of
  its wire. The trial
  limit now applies to the nets of used spares alone, and a net of the base is
  repaired only where the count of Liberty violations rises, by a buffer ahead
  of the pins that it gained.
- Run 37b, with three attempts at most, kept a third attempt in which the
  router had moved the via on `spare_mesh_control_nor2_8/Y`, and sign-off's
  frozen check failed on Metal1 and Via1 (12 of 14 items). ECO 2 now makes up
  to five attempts (`ECO2_ATTEMPTS`); the release layouts end in their third
  and second attempts, so they do not change.

Excerpts
--------

- runs/excerpts/35_eco2_repair.txt: the script's timing and repair lines of
  runs 35 to 37, and the attempts.
- runs/excerpts/35_trial_verdicts.txt: the sign-off checks of runs 36 and 37.
- runs/excerpts/35_rebuild_compare.txt: run 35's layouts against the release
  run's build.
