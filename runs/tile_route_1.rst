.. ==========================================================================
.. tile_route_1.rst : clock tree and routing of the tile
.. ==========================================================================

==========================
Run tile-route-1
==========================

1 Run
=====

``make tile-final`` and ``make tile-views`` on commit ``d4cfddb``, with
``CONTEXTS`` at 8, continuing from run tile-place-1. The layout checks of the
sign-off command were then run on the routed tile with ``signoff run
signoff/drp_tile.toml --only slack,electrical,clocks,placement,routing``.

2 First clock tree
==================

The first tree, built of LVT buffers with the scan chains in their placement
order, missed both checks.

- Setup missed by 65.3 ps at the root clock gate. The gate is clocked at the
  ``clk`` pin, while the budget of ``clk_en`` counts from the mean arrival at
  the registers, so the gate's enable check keeps the 0.35 ns port budget less
  the tree's insertion delay (235 to 314 ps at SS).
- Hold missed by 49.4 ps, with a TNS of -2.0 ns, on the shift paths. The
  chains stitched at global placement changed clock leaf at about every second
  flop, and hold repair stopped after 5,017 buffers.

The root gate was placed in the row beside the clock pin, every clock gate
became the SLVT cell of its size (the root gate one size up), and the tree
was built of SLVT buffers. After the tree the chains are stitched again in the
order of the leaves, which left 429 leaf changes and about 1,000 hold buffers.

3 Results
=========

The table compares the first tree with the final stages.

==================  ===========  ==========  ============  =============
Figure              First tree   Final tree  Global route  Routed
==================  ===========  ==========  ============  =============
Setup WNS (SS)      -65.3 ps     +3.2 ps     +5.1 ps       +5.7 ps
Hold WNS (FF)       -49.4 ps     -0.5 ps     +6.9 ps       +6.5 ps
Standard cells      29,298       25,258      25,544        25,544
Utilization of L    59.9%        56.1%       56.4%         56.4%
==================  ===========  ==========  ============  =============

The sign-off command's layout checks pass on the routed tile. Its figures are
these.

=============================  ==================
Figure                         Value
=============================  ==================
Setup slack, func, SS          +7.2 ps
Hold slack, func, FF           +6.7 ps
Setup slack, shift, SS         +4.39 ns
Clock skew                     26 ps
Mean insertion delay, SS       186 ps
Port skew                      19 ps
Clock slew                     33 ps
Router violations              0
Wire length                    192,342 um
=============================  ==================

4 Not checked
=============

The hold margin of 10 ps that the flow asks for is not reached everywhere
(6.5 ps in the flow). Equivalence is proved only for the placed netlist, not
for the routed one with its re-stitched chains and repair buffers. Power, IR
drop, DRC and LVS were not run.
