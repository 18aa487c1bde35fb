Global-route overflow in the bank gaps
======================================

The first global route of the clock-tree database overflowed in the gaps
between the upper banks. Every wire from the middle band to the bank channel
must cross the row of B4 to B7 there or in the southeast corridor, because the
SRAMs block Metal1 to Metal3 and their supply pins cover 94% of Metal4 across
them. The congestion report named the crossbar's output registers
(`u_bank_crossbar.fill_data`) and the banks' own fetch and merge registers as
the nets on the overflowing edges::

    Metal2   228837   81345   35.55%   0 / 6 / 1829
    Metal4   657482  127757   19.43%   0 / 2 /  198
    Tightest area (2160.0, 388.8) (2188.8, 417.6) um

The placer had put the crossbar over the gap between B6 and B7, so its outputs
to all eight banks went down that gap and the next one. It had also drawn each
bank's logic towards the drain, up to a bank's width east of its macro, so
that bank 0's registers sat under B1 and its own nets crossed the upper row
twice.

The fix is a set of small register regions, written by `flow/regions.tcl` from
boxes that `flow/floorplan.py` derives from the macro positions:

* the crossbar's output registers of each bank column over the gap east of
  that column (the corridor for the last one), so that each column's 84 wires
  have a gap of their own,
* each bank's fetch registers at the foot of the same gap, in the channel,
* each bank's read registers in a strip of three rows along its macro's pins,
  where the specification puts them.

Soft blockages now keep logic out of the north arm's gaps as well as the bank
gaps. The placer keeps every other cell out of a region, so the regions hold
only named registers and stay small. A first try that put each bank's whole
logic cone into a region over its column emptied the rest of the channel, and
overflowed 51,213 tracks with a setup slack of -4.1 ns after the tree.

Global-route figures with the same layer adjustments (0.65, 0.5, 0.15), slow
corner, global-route parasitics:

=========================================  ==========  =========  =========
Run                                        Overflow    Metal2     WNS (ns)
=========================================  ==========  =========  =========
No regions                                 2,102       1,829      +0.372
Crossbar outputs over the gaps             760         681        -0.112
Read registers along the macros            83          34         +0.119
Fetch registers at the gap feet            301         190        +0.483
Soft blockages in the north arm's gaps     62          0          +0.014
=========================================  ==========  =========  =========

Overflow counts tracks over the adjusted capacity, and every overflowing edge
still had free tracks. The RTL changed between some of these runs, so the
slack moves by more than the placement alone explains. The last run's 62
tracks are on Metal3 at the top of the gap between B6 and B7, where the
crossbar's wires turn east to the corridor.

After the tree, setup was then repaired with a margin of 0.3 ns, because the
crossbar's arbitration path (`lane_stall` to `crossbar_busy`, 28 levels) read
-0.313 ns after extraction against +0.014 ns at global route. With the margin
and the RTL of that time, global route ended with 9 tracks of overflow and the
extracted slack was +0.522 ns.
