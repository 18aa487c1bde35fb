Lane count trial
================

The lane count was chosen by the rule of the specification, section Sizing:
among the counts whose fill figure reaches 20 group pixels a cycle, the one
whose synthesized cell count lies nearest 30,000.

Each count was synthesized with the flow's synthesis script at the slow corner
(`make synth SYNTH_PARAMETERS=NUM_LANES=N`, RTL of commit 8525ea8), and the
testbench's workload run was built on a copy of the RTL whose top had that
default (the bench itself overrides no parameter).

=========  ===========  =========  ===========  ===========================
Lanes      Cells        Registers  Fill figure  Verdict
=========  ===========  =========  ===========  ===========================
3          39,156       9,129      18.95        misses 20
4          46,269       9,989      22.83        meets 20, nearest 30,000
5          54,001       10,849     25.16        meets 20
=========  ===========  =========  ===========  ===========================

Cell counts include buffers, ties and the twelve macros. Four lanes are kept.
The count is 54% above the planned 30,000 and below the ceiling of 60,000 in
the limits. Most of the excess is the mesh row registers and their per-lane
node selectors (about 10,700 cells in `mesh_ingress`, of which about 6,000
are selectors) and the configuration registers in both clock domains (about
2,400 cells), which the specification requires. The outline is fixed at RTL
freeze from the measured placed area, so the excess costs die area, not
utilization.

Not done: the 3-lane and 5-lane netlists were not placed.
