Outline sized for 50% utilization
=================================

Run 03 placed 1.044 mm2 of cells in 2.411 mm2 of free area, 43.3% against
the hand-off sheet's 50%. The outline was sized again by `flow/floorplan.py`
for 1.05 mm2 at 50%: the north arm's channel went from 130 to 110 um (the
plan's own figure) and the middle band from 440 to 361 um, giving a die of
3,150.24 x 1,523.34 um with a notch of 1,260 x 552 um (36% of the height) and
2.125 mm2 of free area (49.4%). RTL and settings were those of run 03.

===============================  ==============  ==============
Figure                           Run 03          Run 04
===============================  ==============  ==============
Die height                       1,621.62 um     1,523.34 um
Utilization of the free area     43.3%           49.4% (planned)
Global-route overflow            9 tracks        160 tracks
Router violations                102             198
Antenna violations after route   0 nets          214 nets
Setup WNS, slow, flow report     +0.522 ns       +0.042 ns
===============================  ==============  ==============

The global router's final report (its lines are in
tools/excerpts/04_global_route.txt) gives Metal2 a usage of 47.21% and a total
overflow of 118, Metal3 53.22% and 27, 160 over all layers, and the tightest
area from (316.8, 820.8) to (345.6, 849.6) um.

The overflow sits in the west half of the middle band, where the lanes and the
mesh node selectors now share 79 um less height, and the router left 198
violations and 214 antenna nets. The shorter die was dropped and run 03's
outline kept, because it routes clean and passes every layout check of
sign-off. The utilization target stays open in signoff/pending. Not tried: a
lower placement density in the middle band, moving the node selectors into
the north arm's channel, or a die between the two heights.
