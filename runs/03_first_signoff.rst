First routed layout and sign-off
================================

The whole flow ran from synthesis to GDS with 8 threads (`make signoff`, RTL of
commit 2c018cf, with the register regions of the second record). Each stage's
run time, from `build/bancroft_ras/stage_times.txt`:

=====================  ========
Stage                  Time (s)
=====================  ========
Synthesis              39
Floorplan              11
Global placement       8
Detailed placement     3
Clock tree and repair  26
Global route           9
Detailed route         7
Final report           5
GDS                    10
=====================  ========

Figures of the layout, from the flow's own reports (slow corner at 1.08 V and
125 C, fast corner at 1.32 V and -40 C) and from the sign-off report:

===============================  =============  =============
Figure                           Flow           Sign-off
===============================  =============  =============
Setup WNS, slow, functional      +0.522 ns      +0.507 ns
Setup TNS, slow, functional      0              0
Hold WNS, fast                   +0.087 ns      +0.082 ns
Global-route overflow            9 tracks
Router violations                102 (notch)    0
DRC markers                                     0
Latest clock arrival, slow       1.875 ns
Mean clock arrival, slow                        1.741 ns
Port register skew                              0.088 ns
Utilization of the free area     46.7%
Static IR drop                                  0.274%
Power                                           66.6 mW
===============================  =============  =============

The router's 102 violations are the stream pins on the notch's south edge,
which its checker counts as touching the notch. Sign-off's routing check finds
none there.

Sign-off ended with SIGNOFF FAIL on three checks:

* `slack`: recovery in shift mode misses by 15.8 ns at the slow corner, on all
  9,997 registers, from `rst_core_n`::

      fail recovery/shift/slow_1p08V_125C: -15.832 ns (at least 0), rst_core_n to
      gen_bank[7].u_tile_bank.merge_addr_q[0]$_DFF_PP0_/RESET_B

  The shift constraints give the reset ports an input delay of 20 ns, the
  shift-mode port budget, and keep the functional mode's
  `set_max_delay 8.7 -ignore_clock_latency` from them, so the bound is spent
  before the path starts. The path itself takes 4.3 ns. The shift
  constraints need a bound that counts the 20 ns.
* `mutants`: the pending row `bancroft_ras:mutants:all` no longer has a failure
  under it and must be removed.
* `record`: `runs/signoff.csv` has no row yet. It is written by a run with
  `--record`.

The project's own checks: the clock arrival script passed (latest arrival
1.875 ns against 3.0 ns, port registers of `clk_core` within 0.078 ns of their
mean), and the floorplan check passed all ten items. The scan shift and
four-state simulations are not written yet, so `make signoff` fails on them.
