.. ==========================================================================
.. layout.rst : layout of the tile partition
.. ==========================================================================

===============================
Eskilstuna-DRP tile layout
===============================

The tile is hardened once and placed eight times in the cluster. Its outline
is an L of 111.78 x 111.78 um with a notch of 55.89 x 55.89 um at the upper
right, which the cluster fills with its own logic and wiring. The tile routes
signals on M2 to M6 and brings its supplies out as M6 straps, so M7 and above
are left to the cluster. The programs that run each step are listed in
``tools/README.rst``.

.. figure:: pictures/drp_tile_placed.png

   The tile at global placement (``make tile-picture``), with the notch empty.

1 Floorplan
===========

The side of the L is derived in ``flow/common/floorplan.py`` from the
routed cell area at 58% of the L, and frozen with the RTL (specification,
section 9). Rows stop two rows inside the outline. Every port stands on one of
the notch's two inner edges, 0.1 um back from the edge. The input link is on
the lower edge, the output link on the left edge, and the control and scan
ports are at the inner corner.

2 Clock tree
============

The whole tree hangs behind the root clock gate, whose enable comes from the
``clk_en`` port. That gate is clocked at the pin, while the port's budget
counts from the mean arrival at the registers, so its gating check keeps the
port budget less the insertion delay of the tree. The gate is therefore
placed in the row beside the clock pin, every clock gate is the SLVT cell of
its size (the root gate one size up), and the tree is built of SLVT buffers.

After the tree is built, the scan chains are stitched again in the order of
the tree's leaves, so that a chain changes leaf only where it must. The order
of global placement crossed leaves at about every second flop, and the hold
repair of the shift paths then ran out of buffers.

3 Results
=========

The following table gives the figures of each stage of run tile-route-1
(``CONTEXTS`` 8, commit ``d4cfddb``), from the stage reports that ``make
tile-final`` writes under ``build/drp_tile/reports``. The tile at 12
contexts is recorded in runs tile-route-2 to tile-route-5 under ``runs/``,
the last at the frozen outline with the whole sign-off run. Setup is
taken at the slow corner and hold at the fast one, in the functional mode.

=================  =========  =========  =========  ==========
Figure             Tree       Global     Routed     Unit
                              route
=================  =========  =========  =========  ==========
Setup slack        3.2        5.1        5.7        ps
Hold slack         -0.5       6.9        6.5        ps
Clock latency      159-218    164-228    156-214    ps (SS)
Standard cells     25,258     25,544     25,544
Cell area          4,568      4,592      4,592      um2
Utilization        56.1       56.4       56.4       % of the L
=================  =========  =========  =========  ==========

Global routing leaves one edge two tracks over its adjusted capacity, at the
notch's inner corner, with free tracks left, and detailed routing ends with
no violation. The sign-off checks of slack, electrical limits, clocks,
placement and routing pass on the routed tile (``signoff run
signoff/drp_tile.toml --only slack,electrical,clocks,placement,routing``),
with a setup slack of 7.2 ps at SS and a hold slack of 6.7 ps at FF. The
same run reads a clock skew of 26 ps, a mean insertion delay of 186 ps at SS
and a clock slew of 33 ps.

4 Hand-off views
================

``make tile-views`` writes the abstract and the timing views of the routed
tile under ``build/drp_tile/views``. Each Liberty view is written in a
session that loads one corner, from the functional constraints without
``set_driving_cell``, because the model would otherwise count the driving
cell into every arc of the clock port.

====================  =========================================================
File                  Content
====================  =========================================================
``drp_tile.lef``      abstract, obstructions clipped to the L, the L stated on
                      the OVERLAP layer
``drp_tile_ss.lib``   timing view at the slow corner
``drp_tile_tt.lib``   timing view at the typical corner
``drp_tile_ff.lib``   timing view at the fast corner
====================  =========================================================

The abstract as written obstructs the notch on every layer and M7 to M9 over
the whole die. The notch part is removed, and the OVERLAP shapes need a
technology LEF that declares the layer, which the kit's does not. ``make
kit-lef`` writes a copy of the kit's with that layer added, which sign-off
reads.
