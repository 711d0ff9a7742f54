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
=============  ======  ============  =======  ======  =======  ========  =====  ==========  =============

2 Records
=========

- ``tile_place_1.rst``: the first placement of the L-shaped tile
