.. ==========================================================================
.. cluster_place_1.rst : the top through global placement
.. ==========================================================================

==========================
Run cluster-pl-1
==========================

1 Run
=====

``make -f tools/cluster.mk cluster-report`` on commit ``b5845c8``, with the
views that ``make tile-views`` wrote for the routed tile at 12 contexts (run
tile-route-2). The top reads its own view of the tile, made by
``flow/cluster/tile_view.py``. In that view the tile is a cover macro,
obstructed on M1 to M6 over the L only, with hard placement blockages over
the L and rows cut around them, because neither placer admits cells inside a
block's bounding box. The die follows from the tile's size, at
489.89 x 241.92 um.

2 Results
=========

The top's report gives these figures at the slow corner, with ideal clocks.

==================  ==========  ========  ===========
Group               WNS         TNS       Endpoints
==================  ==========  ========  ===========
``clk``             +64.6 ps    0         13,621
``fab_clk``         +259.2 ps   0         2,792
``set_max_delay``   +64.6 ps    0         16,996
==================  ==========  ========  ===========

The top's cells sit in the pockets as follows.

===============  ======  ============  ===========  =====
Place            Cells   Area (um2)    Rows (um2)   Use
===============  ======  ============  ===========  =====
Centre pocket    36,877  6,996.7       14,909.4     46.9%
Left pocket      1,737   270.9         7,947.7      3.4%
Right pocket     1,811   272.1         7,935.2      3.4%
Elsewhere        3,355   516.1         4,546.9      11.3%
===============  ======  ============  ===========  =====

There are 43,780 cells and 7,165 taps. LVT, RVT and SLVT hold 38.5%, 59.0%
and 2.5% of the cells, and all 15,290 flops are scan flops.

The bound on ``fab_rst_n`` that missed by 103 ps in the first placement of
the top is met, since ``rx_ready`` and ``tx_valid`` now leave registers
(commit ``0238fcd``).

3 Findings
==========

A trial global route overflows by 3,786 tracks, most of it on M2, M4 and M6
near (295, 15) um on the bottom edge, where the ``rx`` bus leaves its pins
for the centre pocket and meets the horizontal channel. Up to 216% of the
routable capacity is asked for there. Detailed routing must not start until
that is spread, by wider pin spacing along the bottom edge or by moving the
``rx`` registers to meet the pins. Nets of over 1,000 pins (``scan_en``,
resets) were left out of the trial route, since they get their trees later.

The top's clock tree, routing, scan chains 8 to 11 and IR analysis were not
run.
