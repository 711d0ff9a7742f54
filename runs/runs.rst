.. ==========================================================================
.. runs.rst : table of layout runs
.. ==========================================================================

==========================
Eskilstuna-DRP layout runs
==========================

1 Table
=======

Every layout run that decided something is listed below, with the stage it
reached. Slack is at the slow corner in mode ``func`` and hold at the fast
corner, both in ns. Runs before the clock tree use ideal clocks. The commit is
the one whose RTL and scripts the run read.

=============  ======  ============  =======  ======  =======  ========  =====  ==========  =============
Run            Level   Stage         WNS      TNS     Hold     Overflow  DRC    Area (um2)  Commit
=============  ======  ============  =======  ======  =======  ========  =====  ==========  =============
tile-place-1   tile    global place  +0.038   0.000   -0.034   n/a       n/a    4,397.6     ``eb75217``
tile-cts-1     tile    clock tree    -0.065   -0.121  -0.049   n/a       n/a    not kept    before ``d4cfddb``
tile-route-1   tile    routed, GDS   +0.007   0.000   +0.007   0         0      4,592.3     ``d4cfddb``
tile-place-2   tile    global place  +0.077   0.000   -0.045   n/a       n/a    5,255.5     ``8d78ad4``
tile-route-2   tile    routed, GDS   -0.008   -0.111  +0.011   1 track   0      5,441.8     ``8d78ad4``
cluster-pl-1   top     global place  +0.065   0.000   n/a      3,786     n/a    8,055.8     ``b5845c8``
=============  ======  ============  =======  ======  =======  ========  =====  ==========  =============

2 Records
=========

- ``tile_place_1.rst``: the first placement of the L-shaped tile
- ``tile_route_1.rst``: the clock tree and routing of the tile, after a first
  tree that missed setup at the root gate and hold on the scan chains
- ``tile_route_2.rst``: the tile at 12 contexts on its larger outline
- ``cluster_place_1.rst``: the top through global placement on the views of
  the tile at 12 contexts
