Sign-off pass of revision A
===========================

Run 03 failed only on the shift mode's reset bound, a stale pending row and
the missing record. Two constraint changes followed:

* The shift constraints hold both resets released by case analysis, as the
  tester does. They had kept the functional `set_max_delay 8.7` from the
  reset ports on top of the 20 ns input delay of shift mode, so the bound was
  spent before the path began (recovery -15.8 ns). Shift setup now reads
  +5.708 ns at the slow corner.
* The shift-mode reset crossing was dropped, because with the resets held it
  matches nothing.

The testbench gained checks against the surviving mutants, so the pending row
on mutants went. The layout is run 03's, rebuilt by the same commands.

`make signoff SIGNOFF_RECORD=--record` at commit 6cb121e (RTL of 2c018cf) gave::

    PASS  slack        36 of 36 items passed, 211 s
    PASS  drc          3 of 3 items passed, 2513 s
    PASS  lvs          10 of 10 items passed, 704 s
    PASS  mutants      2 of 2 items passed, 1212 s
    SIGNOFF PASS bancroft_ras: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and of the project's own checks::

    scan-sim: pass
    xsim: pass
    clock_arrival: latest arrival 1.875 ns at u_mesh_ingress.gen_row[2].sums[452]$_DFF_PP0_/CLK, earliest 1.610 ns, limit 3.000 ns
    check_floorplan: OPEN utilization: 1.047 mm2 of cells in 2.411 mm2 left by macros and halos is 43.4% (target 50%, 45% to 55%)
    check_floorplan: 9 passed, 1 open, 0 failed

The whole verdict list is in excerpts/05_signoff_verdicts.txt and the
project's checks in excerpts/05_project_checks.txt.

=================================  ==============  ==============
Figure                             Run 03          Run 05
=================================  ==============  ==============
Setup WNS, slow, func              +0.507 ns       +0.507 ns
Setup WNS, slow, shift             -15.832 ns      +5.708 ns
Hold WNS, fast                     +0.082 ns       +0.082 ns
Mutants caught, all and control    93% and 95%     93% and 100%
Coverage, lines and branches       98.9%, 98.7%    98.9%, 98.7%
DRC markers, LVS                   0, clean        0, clean
Static IR drop                     0.274%          0.274%
Sign-off verdict                   FAIL            PASS
=================================  ==============  ==============

Placement was also timed under the functional constraints, which sign-off
uses: WNS +0.233 ns and TNS 0 at the slow corner. The flow's own constraints
read -0.581 ns there, on the recovery path from the `test_mode` port through
the bypass of `reset_sync`. The flow leaves `test_mode` free, although it is a
constant in both modes, and the path is met after the clock tree.

What stays open: the utilization target (43.4% against 50%, run 04), and
revision B, which has no sign-off yet. The sign-off's record check wrote 19
figures to runs/signoff.csv and compared none, since the file was new.
