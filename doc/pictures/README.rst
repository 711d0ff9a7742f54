.. ==========================================================================
.. README.rst : the layout pictures and their generators
.. ==========================================================================

==================
Layout pictures
==================

Every picture here is drawn from a layout in the build folder by a make
target, which writes it into the build's pictures folder, and is committed
as that target wrote it. The table gives each picture with its target and
script.

===========================  ==============================  ==============================
Picture                      Make target                     Script
===========================  ==============================  ==============================
drp_tile_placed.png          ``make tile-picture``           ``scripts/layout_picture.tcl``
drp_tile_routed.png          ``make tile-picture``           ``scripts/layout_picture.tcl``
drp_cluster_routed.png       ``make cluster-picture``        ``scripts/layout_picture.tcl``
drp_cluster_eco1_routed.png  ``make eco1-picture``           ``scripts/layout_picture.tcl``
drp_cluster_floorplan.png    ``make cluster-plan-pictures``  ``scripts/cluster_picture.py``
drp_cluster_grid.png         ``make cluster-plan-pictures``  ``scripts/cluster_picture.py``
===========================  ==============================  ==============================

``drp_cluster_eco1_routed.png`` shows the routed top of ECO 1 (run
eco1-3), drawn as the release's routed top is. The 63 cells that the ECO
adds are too few to be seen at this scale, and the picture is kept to show
that the rest of the layout is release 1.1's.

1 Floorplan of the top
======================

``drp_cluster_floorplan.png`` shows the routed top of run cluster-route-16
(run release-1.1). Every picture here was drawn again from the layouts of
run release-1.1 (tile-route-9 and cluster-route-16) and came out byte for
byte as drawn from those of run release-1.
Each tile is drawn as its L, taken from the M1 obstruction of the top's view
of the tile, and labelled with its instance and orientation. The pockets,
as ``flow/cluster/floorplan.py`` gives them, are drawn in yellow and the
channels between the tiles in green. The top's cells are coloured by the
region that holds their centre. Fill, decap and tap cells are left out,
because they cover every free site.

2 Supply grid of the top
========================

``drp_cluster_grid.png`` shows the supply straps of the same run, one panel
for each of M5, M6 and M7, and one for M8 and M9 with the 16 um bump pads
of ``floorplan.py``. The M1 and M2 rails are left out, and so is the tiles'
own grid, which the top's DEF does not contain.

Both pictures carry the generator's name in a PNG text chunk.
