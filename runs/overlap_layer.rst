.. ==========================================================================
.. overlap_layer.rst : the tile's L on a declared OVERLAP layer
.. ==========================================================================

===========================================
The tile's L on a declared OVERLAP layer
===========================================

1 Change
========

LEF states the outline of a rectilinear block as obstructions on a layer of
type OVERLAP. The kit's technology LEF declares no such layer (its
definition there is commented out), so the first attempt, a sign-off view
with the L on that layer, lost its shapes in the reader (ODB-0176) and left
both counts as they were on run cluster-route-10.

The second attempt declares the layer. ``flow/common/overlap_tech.py``
writes a copy of the kit's technology LEF with the layer added and nothing
else changed, and ``make kit-lef`` puts it in ``build/kit``. The script
compares its output with the kit's file and stops if they differ by more
than the added lines. It was seen to stop on a LEF that already declares
the layer and on a file without a ``LAYER`` statement. The diff of the
written file against the kit's is the added layer alone:

.. code-block:: text

   $ diff $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef build/kit/asap7_tech_overlap.lef
   62a63,66
   > LAYER OVERLAP
   >   TYPE OVERLAP ;
   > END OVERLAP
   >

Both sign-off configurations name that file in ``[platform] lef``, with the
kit's four cell LEFs after it (``signoff/drp_tile.toml``,
``signoff/drp_cluster.toml``). The sign-off view of the tile
(``tile_view.py --block``) now states the L as two OVERLAP rectangles, the
rectangles that make up the L and nothing over the notch. Its obstructions
on the routing layers are unchanged:

.. code-block:: text

   >     LAYER OVERLAP ;
   >      RECT 0 0 111.78 55.89 ;
   >      RECT 0 55.89 55.89 111.78 ;

The layout flows do not read the new technology LEF. The top still places
the tile by its cover view with hard blockages over each L (section 4), so
the tile's and the top's layouts do not depend on it.

2 The two checks on the routed top of release 1.0
=================================================

The two checks ran on the routed top of run release-1 (cluster-route-15)
with the new view and the new technology LEF, on commit ``d184621``:

.. code-block:: text

   signoff run signoff/drp_cluster.toml --only macros,placement --out OUT -D top=TOP

   OPEN  placement    3 of 4 items passed, 18 s
           fail legal: check_placement: padding (8): g_tile[0].u_tile, g_tile[1].u_tile and 6 more
   OPEN  macros       6 of 7 items passed, 109 s
           fail overlap: 121406 overlaps: g_tile[0].u_tile and FILLER_209_1057 at (59.238, 58.59), ...

The layout log shows the new LEF read with 31 layers, against 30 from the
kit's. The table gives both attempts.

===================  ======================  ======================  ===========================
Check                Kit's technology LEF    First view, kit's LEF   Declared OVERLAP layer
                     (cluster-route-15)      (cluster-route-10)      (cluster-route-15)
===================  ======================  ======================  ===========================
``placement:legal``  17,066 overlaps         17,851 overlaps         0 overlaps, padding fails
                                                                     on each of the 8 tiles
``macros:overlap``   121,406 overlaps        119,588 overlaps        121,406 overlaps
===================  ======================  ======================  ===========================

The legality check runs OpenROAD's ``check_placement``. With the layer
declared, its overlap test takes the L as the tile's footprint and finds no
cell on it. Its padding test still fails once for each tile (DPL-0011).
The padding test of OpenROAD's detailed placer, as read in its source
(``PlacementDRC::checkPadding``), scans every site of a block's bounding
box for another cell, and the notch holds the top's cells, so that test
takes each tile as its bounding box. This is reasoning from the source, not
a run. The macro check's first overlap lies at (59.238, 58.59), in the
notch of tile 0, and its count did not change, so it too takes each tile as
its bounding box. Both rows stay in ``signoff/pending`` with reasons that
start with ``tool:`` and give both attempts and their counts. The log
points to no fault of the project's view: the OVERLAP shapes are read, and
the overlap test of the legality check accepts them.

3 Whole sign-off with the new configuration
===========================================

The whole sign-off of both levels ran on the layouts of run release-1
(tile-route-8, cluster-route-15) with the configurations of ``d184621``, in
a clean clone, with 4 threads for the tile and 6 for the top.

===============================  ===========================  ===========================
Figure                           release-1                    new configuration
===============================  ===========================  ===========================
Tile verdict                     SIGNOFF PASS, 26 passed      SIGNOFF PASS, 27 passed
Top verdict                      SIGNOFF OPEN, 27 passed      SIGNOFF OPEN, 28 passed
Top open rows                    placement, macros            placement, macros
Top setup WNS at SS              +84.9 ps                     +84.9 ps
Top hold WNS at FF               +7.0 ps                      +7.0 ps
Top static IR drop, worst rail   0.72%                        0.72%
Top power                        54.1 mW                      54.1 mW
Top routing, LVS, DRC            pass                         pass (DRC on 236 windows)
===============================  ===========================  ===========================

Each level passes one more check than in release-1 because its ``record``
check now finds ``runs/signoff.csv``, which release-1 wrote. No other check
changed its result. The top's mutant figures of this run come from the
bench before survivor 15 got its test (``runs/mutants_cluster.rst``), so
they are not compared here.

4 The layout's view of the tile
===============================

The top's layout keeps the cover view (``flow/cluster/tile_view.py``) and
its hard blockages over each L. The flow's detailed placement ends with the
same legality check as sign-off, whose padding test would fail at every
tile placed as a block with cells in its notch (section 2). The cover keeps
the top's cells off every L and the channels plain, and the floorplan stays
as released. The new technology LEF is read only by sign-off, so the tile's
routed DEF and netlist do not depend on it. Run release-1.1 rebuilds both
levels with it in place and compares them with release-1
(``runs/release_1_1.rst``).

5 Not run
=========

The top was not laid out with the tile placed as a block on the new LEF,
for the reason of section 4. The padding test's behaviour was read in the
source of OpenROAD's detailed placer and not tried on a small case.
