.. ==========================================================================
.. tile_route_3.rst : the tile's input paths between setup and hold
.. ==========================================================================

==========================
Runs tile-route-3 and -4
==========================

1 Runs
======

Both runs are ``make tile-final`` with 8 threads from a clean build, on the
RTL of run tile-route-2 (``CONTEXTS`` 12, 25,846 cells at synthesis).

- tile-route-3 sets ``SETUP_SLACK_MARGIN`` to 20 ps (0 before), so that
  repair leaves room for the loss from global to detailed route that left
  run tile-route-2 8 ps short.
- tile-route-4 keeps that margin and gives the tile's input paths 0.45 ns
  of the period in place of 0.35 ns (the outside delay of an input falls
  from 0.826 to 0.726 ns). Outputs keep 0.35 ns.

2 Results
=========

The flow's final report (``build/drp_tile/reports/timing_final.txt``) gives
these figures in the functional mode, setup at SS and hold at FF.

==================  =============  =============  =============
Figure              tile-route-2   tile-route-3   tile-route-4
==================  =============  =============  =============
Setup WNS           -8.0 ps        +15.5 ps       +42.9 ps
Setup TNS           -110.9 ps      0              0
Hold WNS            +10.9 ps       -4.7 ps        +11.2 ps
Hold TNS            0              -25.0 ps       0
Standard cells      28,706         28,390         29,160
Utilization of L    55.9%          55.6%          55.7%
==================  =============  =============  =============

The worst hold endpoints of tile-route-3 were the same slot registers of the
input buffer that had missed setup before:

.. code-block:: text

   u_link_in.g_slot[0].word[72]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  134.55  129.81   -4.74 (VIOLATED)
   u_link_in.g_slot[3].word[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  133.38  129.89   -3.49 (VIOLATED)

3 Findings
==========

Each input word fans out to the four slot registers of the input buffer
behind their load selects. With 0.35 ns inside the tile, the delay of that
path had to lie in a window of about 10 ps between setup at SS and hold at
FF, and hold repair may not take setup below its margin, so moving the
setup margin only moved the miss. The top's side of an input path is a
register in the notch and a short wire, so the top gives 0.1 ns of its
0.826 ns to the tile. The window is then about 110 ps, and both checks pass
with margin. The budgets and their reasons are in the specification,
section 6, and in ``constraints/drp_tile/func.sdc``.

No record was kept of the sign-off command's whole run on tile-route-4.
Run tile-route-5's is in ``tile_route_5.rst``.
