.. ==========================================================================
.. tile_route_2.rst : the tile at 12 contexts
.. ==========================================================================

==========================
Run tile-route-2
==========================

1 Run
=====

``make tile-def``, ``make tile-final`` and ``make tile-views`` on commit
``8d78ad4``, the first with ``CONTEXTS`` at 12. Synthesis gave 25,206 cells
of 4,425.3 um2 and 9,328 flops, so the outline grew from 104.22 to 113.94 um
(an L of 9,736.7 um2), as derived in ``flow/common/floorplan.py``. Every other
setting is that of run tile-route-1.

2 Results
=========

The stage reports under ``build/drp_tile/reports`` give these figures, with
setup at SS and hold at FF in the functional mode.

==================  ============  ==========  ============  ==========
Figure              Global place  Tree        Global route  Routed
==================  ============  ==========  ============  ==========
Setup WNS           +77.3 ps      +1.8 ps     -3.3 ps       -8.0 ps
Setup TNS           0             0           -41.9 ps      -110.9 ps
Hold WNS            -44.6 ps      +10.1 ps    +10.5 ps      +10.9 ps
Standard cells      27,137        28,538      28,706        28,706
Cell area           5,255.5 um2   5,441.7     5,441.8       5,441.8
Utilization of L    54.0%         55.9%       55.9%         55.9%
==================  ============  ==========  ============  ==========

At global placement LVT, RVT and SLVT hold 45.3%, 51.7% and 3.0% of the
cells. Global routing left one track of overflow on one gcell edge, and
detailed routing ended with an empty violation report.

3 Findings
==========

The routed tile misses setup by 8.0 ps. Every failing endpoint is a word
register of the input buffer fed from ``in_data`` under the 0.826 ns input
budget. The three worst are these.

=========================================  ==========  ========  ========
Endpoint                                   Required    Arrival   Slack
=========================================  ==========  ========  ========
``u_link_in.g_slot[0].word[73]``           1285.7 ps   1293.7    -8.0 ps
``u_link_in.g_slot[2].word[73]``           1286.0 ps   1292.1    -6.0 ps
``u_link_in.g_slot[0].word[4]``            1286.2 ps   1292.2    -6.0 ps
=========================================  ==========  ========  ========

The input link's pins sit on the notch's lower edge, and the larger outline
moved the slots further from them. Either a placement bound that holds the
input buffer against its pins or an ECO of the routed tile is the next step.
The sign-off command's layout checks were not run on this tile.
