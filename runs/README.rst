Runs
====

Each run that decided something has a record in this folder. The table holds
the layout runs. Slack is at the slow corner with the flow's parasitics of the
stage reached (extracted for the routed runs), hold at the fast corner, and
overflow in tracks over the global router's adjusted capacity.

====  ======================================  ==============  ========  =======  ========  ========  =====  ===========
Run   Change                                  Stage reached   WNS (ns)  TNS      Hold      Overflow  DRC    Cell area
====  ======================================  ==============  ========  =======  ========  ========  =====  ===========
01    Lane count trial, 3 to 5 lanes          synthesis                                                     46,269 cells
02a   First clock tree and global route       global route    +0.372    0        +0.094    2,102            1.117 mm2
02b   Crossbar outputs over the gaps          global route    -0.112    -1.602   +0.085    760
02c   Read registers along the macros         global route    +0.119    0        +0.057    83
02d   Fetch registers at the gap feet         global route    +0.483    0        +0.071    301
02e   Soft blockages in the north arm's gaps  global route    +0.014    0        +0.085    62
03    Setup margin 0.3 ns, RTL of 2c018cf     sign-off        +0.507    0        +0.082    9         0      1.125 mm2
04    Outline sized for 50% utilization       route           +0.042    0                  160       198    1.05 mm2
05    Shift resets held, at 6cb121e           sign-off        +0.507    0        +0.082    9         0      1.125 mm2
06    Revision B pins by ECO on run 03        sign-off        +0.292    0        +0.082              0      1.125 mm2
08    Bank rows facing one core band, 50%     sign-off        +0.802    0        +0.056    94        0      1.082 mm2
09    Revision B by ECO on run 08             sign-off        +0.345    0        +0.052              0      1.082 mm2
10    Release 1.0, revision A, at 26b894f     sign-off        +0.668    0        +0.077    99        0      1.086 mm2
11    Release 1.0, revision B by ECO on 10    sign-off        +0.162    0        +0.078              0      1.086 mm2
12    Ring in the north arm, 50% (step c)     global route    +0.835    0                  45               1.081 mm2
13    Closure at e086f16, revision A          sign-off        +0.368    0        +0.079    45        0      1.082 mm2
14    Revision B by ECO on 13                 sign-off        +0.145    0        +0.079              0      1.082 mm2
15a   Gated RTL before review row H2          sign-off, some  +0.150    0        +0.057
15    Release 1.2, gated, at 86cf892          sign-off        +0.170    0        +0.077    273       0      1.068 mm2
16    Revision B by ECO on 15                 sign-off        +0.259    0        +0.077              0      1.068 mm2
17    Release 1.2, revision A, at 5e340f2     sign-off        +0.170    0        +0.077    273       0      1.068 mm2
18    Release 1.2, revision B, at 5e340f2     sign-off        +0.259    0        +0.077              0      1.068 mm2
19a   ECO 1 trial on A, counter mid-die       route (flow)    +0.220    0        -0.390
19    Release 1.3, A with ECO 1, at 5e340f2   sign-off        +0.170    0        +0.074    2         0      1.070 mm2
20    Release 1.3, B with ECO 1, at 5e340f2   sign-off        +0.259    0        +0.075    2         0      1.071 mm2
21a   Grade copy, 1.3's settings at 8.0 ns    route (flow)    -0.299    -0.597   +0.039    113              1.080 mm2
21b   Drain output region, setup ECO          route (flow)    +0.357    0        +0.043    89               1.082 mm2
21    Release 1.4, grade A, at 2a49d05        sign-off        +0.260    0        +0.018    89        0      1.082 mm2
22    Release 1.4, grade B, at 2a49d05        sign-off        +0.058    0        +0.018              0      1.083 mm2
23    Release 1.2, revision A, at 2a49d05     sign-off        +0.170    0        +0.077    273       0      1.068 mm2
24    Release 1.2, revision B, at 2a49d05     sign-off        +0.259    0        +0.077              0      1.068 mm2
25    Release 1.3, A with ECO 1, at 2a49d05   sign-off        +0.170    0        +0.074    2         0      1.070 mm2
26    Release 1.3, B with ECO 1, at 2a49d05   sign-off        +0.259    0        +0.075    2         0      1.071 mm2
27a   First base with spares                  sign-off (A)                                                   1.093 mm2
27b   Final base with spares (flow)           route (flow)    +0.352    0        +0.046    75               1.093 mm2
28a   Base with spares, revision B            sign-off        +0.187    0        +0.043              0      1.094 mm2
29a   ECO 2, first attempt                    partial runs
29b   ECO 2, second attempt                   partial runs
29c   ECO 2, third attempt (buffered copy)    partial runs
27    Release 1.5, base A, at 51d1d1e         sign-off        +0.292    0        +0.041    75        0      1.094 mm2
28    Release 1.5, base B, at 17a832a         sign-off        +0.187    0        +0.043              0      1.094 mm2
29    Release 1.5, A with ECO 2, at 17a832a   sign-off, fail  +0.259    0        +0.041              0      1.094 mm2
30    Release 1.5, B with ECO 2, at 17a832a   sign-off, fail  +0.187    0        +0.043              0      1.094 mm2
31a   ECO 2, fourth attempt (no stubs)        frozen only
31b   Stubs on spare outputs, ECO 2 attempts  frozen only
31    Release 1.5, base A, at aababb9         sign-off        +0.292    0        +0.041              0      1.094 mm2
32    Release 1.5, base B, at aababb9         sign-off        +0.187    0        +0.043              0      1.094 mm2
33    Release 1.5, A with ECO 2, at aababb9   sign-off        +0.222    0        +0.041              0      1.094 mm2
34    Release 1.5, B with ECO 2, at aababb9   sign-off        +0.187    0        +0.043              0      1.094 mm2
35    ECO 2 rebuilt with the spare repair     equal to 33/34
36a   Hold repair trial, first run            ECO stopped
36b   Hold repair trial, reach of 1 um        ECO stopped
36c   Hold repair trial, margin 2.0 ns        ECO stopped
36d   Hold repair trial, margin 0.6 ns        ECO stopped
36    Hold repair trial on A                  sign-off, some  +0.209    0        +0.041                     1.094 mm2
37a   Slew repair trial, limit on all pins    ECO stopped
37b   Slew repair trial, three attempts       frozen failed
37    Slew repair trial on A, five attempts   sign-off, some  +0.039    0        +0.041                     1.094 mm2
38a   Derivative, outline from 1.042 mm2      placement                                                     1.053 mm2
38b   Outline from 1.053 mm2, one gap         global route    +0.366    0        +0.070    5,328            1.113 mm2
38c   Mesh gap and record gap                 global route    +0.327    0        +0.081    4,160            1.105 mm2
38d   Landing between the gaps                global route    +0.285    0        +0.026    8,144            1.117 mm2
38e   A region for each lane                  global route    -1.457    -63.048  -0.333    16,605           1.137 mm2
38f   38c at placement density 0.60           global route    +0.276    0        +0.040    10,683           1.101 mm2
38g   38c at placement density 0.65           global route    +0.349    0        +0.073    3,267            1.103 mm2
38h   38g, arm channel's middle kept out      route           +0.367    0        +0.083    151       0      1.086 mm2
38i   38h at placement density 0.72           global route    +0.291    0        +0.082    568              1.091 mm2
39    Sign-off of 38h, working build          sign-off        +0.299    0        +0.058              0      1.086 mm2
39a   Routed setup repair to 0.45 ns          sign-off, some  +0.411    0        +0.058                     1.086 mm2
40    Release 1.6, derivative, at 38c6fd1     sign-off        +0.411    0        +0.058    151       0      1.086 mm2
41a   Single-port, the plan at 50%            route           +0.336    0        +0.064    529       0      1.103 mm2
41b   41a at placement density 0.66           global route    +0.340    0        +0.060    2,616            1.091 mm2
41c   41a sized for 49% (placed 48.7%)        global route    +0.423    0        +0.078    51               1.090 mm2
41d   41a sized for 49.2% (placed 49.4%)      global route    +0.171    0        +0.069    790              1.092 mm2
41e   41a, router's congestion in placement   global route    +0.336    0        +0.064    529              1.103 mm2
41f   41a, 55% density under the mesh gap     global route                                 39,626           1.053 mm2
42    Sign-off of 41a, working build          sign-off        +0.354    0        +0.059              0      1.103 mm2
43    Release 1.7, single-port, at d72cb71    sign-off        +0.354    0        +0.059    529       0      1.103 mm2
44    Refetch mended, from synthesis          route           +0.384    0        +0.067    1,645     0      1.103 mm2
45    Release 1.8, single-port, at c583165    sign-off        +0.373    0        +0.061    1,645     0      1.103 mm2
====  ======================================  ==============  ========  =======  ========  ========  =====  ===========

The slack and hold of runs 03 and 05 are sign-off's, in the functional mode,
and their DRC count is the kit's deck in sign-off. Run 04's DRC count is the
router's markers. Run 06's figures are the flow's, from extracted
wires, until its sign-off has run.
Run 08's slack and hold are sign-off's, which failed only `ir` (power sources
of the earlier outline) and `electrical` (one unbuffered scan input). Run 09's
slack and hold are the flow's from extracted wires; its sign-off failed the
same two checks. Run 07 is the latency and mutant record and has no layout.
Runs 10 and 11 are one `make signoff` from a clean clone of 26b894f, release
1.0 (runs/10_release.rst). Both gave SIGNOFF PASS; their slack and hold are
sign-off's, their DRC count the kit's deck in sign-off, and run 10's
overflow that of its first global route. Run 12 is the third attempt at 50%,
judged at global route after the clock tree (its steps are in its record).
Runs 13 and 14 are one `make signoff` from a clean clone of e086f16 on run
12's floorplan, release 1.1 (runs/13_closure_ring_in_the_arm.rst), with
sign-off's slack and hold.
Run 15a is the first layout of the clock-gated RTL, judged by sign-off's
power, slack, electrical and clocks checks alone (44.05 mW); its output FIFO
still loaded on `pix_tready`. Runs 15 and 16 are one `make signoff` from a
clean clone of 86cf892, release 1.2 (runs/15_clock_gating.rst), with
sign-off's slack and hold, and 44.26 and 44.30 mW on the workload. Run 16's
cell area was corrected in release 1.4 from 1.069 to 1.068 mm2: its report,
and the table of its record, give 1.0683e6 um2.
Run 19a is the first ECO 1 trial on revision A, judged on the flow's own
extraction of its routed database (its hold is at the slow corner, -0.099 ns
at the fast one); it put the counter's flops on leaves that clock gated
groups (doc/design_review.rst, row E16). Runs 17 to 20 are one `make signoff`
from a clean clone of 5e340f2, release 1.3 (runs/19_eco1_late_tiles.rst),
with sign-off's slack and hold: 17 and 18 rebuild release 1.2, and 19 and 20
are its two revisions with ECO 1. Their overflow is that of the incremental
global route, in tracks over the adjusted capacity on 2 gcell edges.

Runs 21a and 21b are the 125 MHz grade's first two layouts, judged on the
flow's own extraction (21b's hold is at the fast corner). Runs 21 to 26 are
one `make signoff` from a clean clone of 2a49d05, release 1.4
(runs/21_speed_grade_125mhz.rst), with sign-off's slack and hold: 21 and 22
are the grade's two revisions, 23 to 26 rebuild releases 1.2 and 1.3
byte-equal to runs 17 to 20. Run 21's overflow is that of its global route
over the adjusted capacity.

Runs 27a to 30 are release 1.5's first build (runs/27_spares_and_eco2.rst),
which left ECO 2 unsigned. Runs 31a and 31b decided ECO 2's route and the
base's stubs on spare outputs, judged by sign-off's frozen check alone. Runs
31 to 34 are one `make signoff` from a clean clone of aababb9, release 1.5
(runs/31_eco2_metal_only.rst), with sign-off's slack and hold: 31 and 32 are
the base with spares on both revisions, 33 and 34 ECO 2 on each, and releases
1.2 to 1.4 came out byte-equal to the build of 2a49d05 in the same run.

Runs 35 to 37 (runs/35_eco2_spare_repair.rst) are ECO 2's repair with spares,
added after release 1.5. Run 35 rebuilt both ECO 2 layouts with it, equal to
runs 33 and 34. Runs 36 and 37 are trials on revision A that force a hold
and a slew repair, judged by sign-off's rtl, equiv, frozen, slack,
electrical, routing and parasitics checks alone, with sign-off's slack and
hold; 36a to 36d and 37a stopped in the ECO script (36b to 36d as the
repair's own checks should), and 37b failed the frozen check.

Runs 38a to 38i (runs/38_northwest.rst) are the northwest derivative's
floorplans, judged at placement and global route on the flow's parasitics;
38h went on through detailed route, with the router's DRC count. Run 39 is
sign-off on 38h's layout in the working build (every check but `record`,
which needs a recorded row), and 39a the layout with the routed setup repair
to 0.45 ns, judged by sign-off's slack, electrical, parasitics, routing and
clocks checks alone. Run 40 is one `make signoff` from a clean clone of
38c6fd1, release 1.6, with sign-off's slack and hold: its derivative layout is
byte-equal to 39a's, and releases 1.2 to 1.5 came out byte-equal to the build
of aababb9 in the same run, so they have no rows of their own.

Runs 41a to 41f (runs/41_single_port.rst) are the single-port derivative's
floorplans, judged at placement and global route on the flow's parasitics;
41a went on through detailed route, with the router's DRC count, and 41f
stopped in global route (its cell area is the placement's). Run 42 is
sign-off on 41a's layout in the working build (every check but `record`).
Run 43 is one `make signoff` from a clean clone of d72cb71, release 1.7, with
sign-off's slack and hold: its layout is byte-equal to 41a's, and releases
1.2 to 1.6 came out byte-equal to the build of 7650c54 in the same run, so
they have no rows of their own.

Run 44 (runs/44_refetch_and_workload.rst) is release 1.7's derivative with
the mended refetch, laid out from synthesis with release 1.7's settings, with
the flow's figures after the route. Run 45 is one `make signoff` from a clean
clone of c583165, release 1.8, with sign-off's slack and hold; its layout is
byte-equal to run 44's.
