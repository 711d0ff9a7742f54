.. ==========================================================================
.. tile_place_1.rst : first placement of the L-shaped tile
.. ==========================================================================

==========================
Run tile-place-1
==========================

1 Run
=====

The run is ``make tile-def`` on commit ``eb75217``, with ``CONTEXTS`` at 8.
It covers synthesis, the floorplan with scan swap, grid and pins, and global
placement with scan stitching. The outline follows from the synthesized area
(3,734.9 um2 and 7,440 flops). With scan flops and 10% of growth the cells
need 4,705 um2, which at 58% is an L of 8,112 um2 in a bounding box of
104.0 um. Rounded to whole row pairs the box is 104.22 um with a 52.11 um
notch at the upper right.

2 Results
=========

The report of the placed tile gives these figures.

===================================  =========================
Figure                               Value
===================================  =========================
Standard cells                       23,711
Standard-cell area                   4,397.6 um2
Utilization of the L                 54.0%
LVT, RVT, SLVT share                 35.8%, 60.4%, 3.9%
Scan flops, chains                   7,440 in 4 chains of 1,860
Setup WNS, TNS at SS (ideal clocks)  +37.6 ps, 0
Hold WNS at FF (before the tree)     -33.9 ps, not repaired yet
===================================  =========================

The placed-tile report gives the worst paths of each stage below.

=====================================================  =======  ========
Path                                                   Arrival  Slack
=====================================================  =======  ========
ME read select, adder chain, PE flag (row stage)       1074 ps  +37.6 ps
S1, row 0 PE flag to the controller's fetch context    725 ps   +379.8 ps
S2, fetch select to a row 0 PE configuration register  636 ps   +470.3 ps
Row 0 valid to row 0 output data                       1047 ps  +69.8 ps
``out_ready`` to ``busy``                              1066 ps  +52.8 ps
Register to output port                                190 ps   +124.7 ps
=====================================================  =======  ========

3 Findings
==========

The row stage is the longest path and the context pipeline's S1 and S2
stages have over 0.37 ns to spare, so the flag and pointer wires across the
L are not the limit at this stage. ``in_valid`` and ``out_ready`` are not
registered at their pins. They pass about eight gates to ``busy`` and the
input slot gates, which takes 240 ps of the 350 ps port budget.

The placer did not keep the rows in their planned quadrants. Inclusive fences
per quadrant stopped global placement (GPL-0303) and were taken out, so row 1
sits in the lower right and row 0 on the left.

The abstract that the layout tools write for the L obstructs the whole notch.
A script clips the obstructions to the L, but no placer tried so far both
keeps the top's cells in the notch and passes its own placement check, so the
notch is still an open risk at the top.
