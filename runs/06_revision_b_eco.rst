Revision B by ECO on the routed layout
======================================

Revision B moves the pixel stream (``pix_tvalid``, ``pix_tready``,
``pix_tdata[31:0]``, ``pix_tlast``) from the east edge below the notch to the
east half of the south edge, at the foot of the southeast corridor, and
tightens the port budgets to 4.3 ns on the trapezoid and mesh streams and
4.6 ns on the pixel stream. Function is unchanged, so the RTL, the netlist and
the clock tree of revision A stand. The change is made by `make revb`, which
runs ``flow/eco_revb.tcl`` on revision A's ``6_final.odb`` with 6 threads and
writes only ``build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/revb``.

What the ECO did
----------------

The 35 pins were placed on Metal2 at the south edge, west to east in the order
that they had from south to north on the east edge (``pix_tvalid`` first,
``pix_tdata[31]`` last), from x = 2,967.36 um to 3,130.56 um. The wires of
their 35 nets were removed inside an incremental global route, and the router
then routed only those nets.

A first try spaced the pins nine Metal2 tracks apart (4.32 um), as the pixel
study did. Two pins (``pix_tdata[12]`` and ``pix_tdata[30]``) then landed on
the power grid's via stacks, which stand on the south edge every 75.6 um, and
the router reported a Metal2 spacing fault against ``VSS`` at each::

    violation type: Metal Spacing
        srcs: net:pix_tdata[12] net:VSS
        bbox = (3036.5800, 0.0000) - (3036.6800, 0.1450) on Layer Metal2

With a pitch of nine tracks one pin always meets a stack, because 75.6 um is
17.5 pitches. The script now reads the grid's Metal2 shapes along the edge and
takes the first pitch, and the start nearest the corridor's centre, at which
every pin clears them by 0.5 um. That is ten tracks (4.80 um).

The output buffers stay beside the pixel registers, so each buffer now drives
about 500 um of wire. The repair of the 35 nets, with every other net and cell
held, found no slew, capacitance or fanout fault and added no buffer. No cell
was added, moved or resized, so the fill stayed in place and the scan chains
and clock leaves are those of revision A. The router put one antenna jumper on
one of the new nets.

Results
-------

Slack is from the flow's report on extracted wires (slow corner with 12% more
capacitance, fast corner with 12% less). The pixel figures are the worst port
path at the slow corner, under each revision's own budgets.

======================================  ==============  ==============
Figure                                  Revision A      Revision B
======================================  ==============  ==============
Pixel budget                            3.5 ns          4.6 ns
Pixel outputs, setup slack              +3.909 ns       +2.510 ns
``pix_tready`` to registers, setup      +1.486 ns       +0.283 ns
Setup WNS, slow                         +0.522 ns       +0.283 ns
Setup TNS, slow                         0               0
Hold WNS, fast                          +0.087 ns       +0.087 ns
Hold WNS, slow                          +0.288 ns       +0.288 ns
Latest clock arrival, slow              1.875 ns        1.875 ns
Cells added or moved                                    0 of 61,072
Nets rerouted                                           35
Router violations                       102 (notch)     102 (notch)
Cell area                               1.125 mm2       1.125 mm2
======================================  ==============  ==============

The worst setup path of revision B is the new budget on ``pix_tready``, which
goes through the input buffer near the old pin to the drain's FIFO entries
(``u_tile_drain.fifo_entry_q[5][31]``). The 1.1 ns that the budget takes is
most of the 1.2 ns lost. The 102 router violations are those of revision A, on
the stream pins of the notch's south edge, and no new one is left.

Checks
------

The project's checks on the revision B netlist and DEF (`make scan-sim-revb`,
`make xsim-revb`, `make clock-arrival-revb`, `make floorplan-revb`):

* The scan shift passed on all nine chains, whose order matches revision A's
  stitch report.
* The four-state run through reset passed (6 of 6).
* The clock arrival check passed: latest arrival 1.875 ns against 3.0 ns, and
  the port registers of ``clk_core`` within 0.077 ns of their mean.
* The floorplan check passed nine items, pins among them ("pixels on the east
  half of the south edge"), and failed the utilization row. On the routed DEF
  the clock tree and repair buffers count, which reads 46.7% against the 43.4%
  of the placement, so the pending row ``floorplan_utilization`` has nothing
  failing under it. The utilization of revision B's placement is that of
  revision A, because no cell moved.

Sign-off
--------

A partial sign-off run (``--only frozen,slack,sdc,goals,routing,antenna,clocks,electrical``,
4 threads) came first. It passed every check that it ran but goals, which needs
figures of the placement and bench checks that it left out::

    PASS  antenna      1 of 1 items passed, 52 s
    PASS  frozen       4 of 4 items passed, 113 s
    PASS  electrical   19 of 19 items passed, 194 s
    PASS  slack        36 of 36 items passed, 195 s
    PASS  routing      6 of 6 items passed, 267 s
    PASS  clocks       16 of 16 items passed, 306 s
    PASS  sdc          23 of 23 items passed, 307 s
    figures: wire_length_um=4.3245e+06 period_ns=8.7 setup_slack_ns=0.29198 hold_slack_ns=0.082124

It measured no added, moved, removed or resized cell, 35 rerouted nets, no
router violation, setup slack of +0.292 ns at the slow corner in the functional
mode and hold slack of +0.082 ns at the fast corner.

The whole sign-off (`make signoff-revb-run`, ``signoff/bancroft_ras_revb.toml``
with 6 threads into ``build/signoff/bancroft_ras_revb``) passed 31 checks, drc,
lvs, equiv, rtl, frozen, goals and the planted fault among them, and failed
only the record::

    PASS  frozen       4 of 4 items passed, 215 s
    PASS  slack        36 of 36 items passed, 215 s
    PASS  drc          3 of 3 items passed, 2399 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 310 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bancroft_ras_revb: run once with --record, and commit it
    SIGNOFF FAIL bancroft_ras_revb (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

Its worst setup path is ``pix_tready`` to ``u_tile_drain.fifo_entry_q[5][31]``
at +0.292 ns (slow corner, functional mode), hold is +0.082 ns at the fast
corner, and ``eco_instances_pct`` is 0 of 61,060 placed cells. A run with
``SIGNOFF_RECORD=--record`` writes the missing row.
