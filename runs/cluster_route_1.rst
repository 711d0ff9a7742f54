.. ==========================================================================
.. cluster_route_1.rst : the top from placement to a routed database
.. ==========================================================================

==============================
Runs cluster-pl-2 to -route-6
==============================

1 Runs
======

Each run is ``make -f tools/cluster.mk`` with 6 or 8 threads, up to the
stage named in the table, on the tile's views of the same session. Runs up
to cluster-cts-5 use the tile of run tile-route-4 (113.94 um), and later
runs use the frozen tile of run tile-route-5 (111.78 um). Each run kept the
changes of the runs before it, and the table gives what each changed.

=================  ======================================================
Run                Change
=================  ======================================================
cluster-pl-2       lockup latches between tile chains, the flow's port
                   buffers
cluster-pl-3       no port buffers
cluster-pl-4       no cells and no global-route reserve in the channel
                   crossings between the pockets
cluster-cts-1      the top's chains 8 to 11 stitched by location
cluster-cts-2      pin windows of the tile's view three spacings wide, the
                   fabric chain's ports timed on ``fab_clk``
cluster-cts-3      the top's chains stitched again by clock tree leaf
cluster-cts-4      logic cells sorted to the pocket of their nearest
                   sorted cells
cluster-cts-5      soft blockages over the channel stubs, status and scan
                   ports of outer tiles above and below their pockets,
                   lockup latches started beside their tile pins
cluster-route-1    the frozen tile, and a scan reorder that no longer
                   moves a buffer that also drives functional loads
cluster-route-2    the enable's tree kept after stitching, doubled M6-M7
                   vias removed, timing repaired on the extracted routes
cluster-route-3    the enable's tree rebuilt from leaf cells in 15 um bins
cluster-route-4    inputs that reach logic buffered at their loads, slew
                   and capacitance margins in every repair, clock tree
                   leaves of at most 40 um
cluster-route-5    port buffers kept as placed, no clock moves in setup
                   repair, clock tree leaves of at most 16 sinks
=================  ======================================================

2 Results
=========

Slack is the worst of the corners in the functional mode, from the stage
report of the stage named (``build/drp_cluster/reports``). Overflow is that
of the last global route, trial or real, counted against the router's
reserve. A run marked "stopped" ended global route on an error.

=================  ============  ==========  =========  =============  ===========
Run                Stage         Setup WNS   Hold WNS   Overflow       Route DRC
=================  ============  ==========  =========  =============  ===========
cluster-pl-2       placement     -37.7 ps    n/a        3,294 (trial)  n/a
cluster-pl-3       placement     +6.9 ps     n/a        3,774 (trial)  n/a
cluster-pl-4       placement     +33.2 ps    n/a        2,370 (trial)  n/a
cluster-cts-1      tree          -74.3 ps    +1.7 ps    stopped        n/a
cluster-cts-2      tree          +17.7 ps    +5.0 ps    32,189         n/a
cluster-cts-3      global route  -412.0 ps   -51.9 ps   6,846          n/a
cluster-cts-4      global route  -88.1 ps    +3.8 ps    750            n/a
cluster-cts-5      global route  -69.1 ps    -0.5 ps    587            n/a
cluster-route-1    routed        +60.5 ps    -4.3 ps    3,674          160
cluster-route-2    routed        +80.0 ps    +9.1 ps    520            0
cluster-route-3    routed        +35.5 ps    +8.8 ps    1,769          0
cluster-route-4    routed        0.0 ps      +8.4 ps    1,546          0
cluster-route-5    routed        +85.9 ps    +8.7 ps    1,207          0
=================  ============  ==========  =========  =============  ===========

3 Findings
==========

Port buffers (cluster-pl-2). The fabric pins face the middle tiles, whose
rows are closed to the top, so the flow's port buffers went to the channels
and their wires ran sideways over the tiles, where only M7 (vertical) is
free. Without them the pins reach their registers straight up M7.

Channel crossings (cluster-pl-3, -pl-4). Every wire between the centre
pocket and a side pocket runs in the 9.72 um stretch of the channel between
them, and about 400 nets cross on each side, against about 550 tracks on
M2, M4 and M6. Cells placed there took M2, and the router kept a quarter of
the tracks in reserve. With both removed the trial overflow fell from 3,774
to 2,370 tracks.

Fabric chain ports (cluster-cts-1). ``scan_in[11]`` was timed on ``clk``
while chain 11 holds ``fab_clk`` flops, so its first path became a crossing
under the 1 ns bound and missed it by 74.3 ps. Both modes now time the
fabric chain's ports on ``fab_clk``.

Tile pins (cluster-cts-1, -cts-2). The router found no access point on any
of the 1,328 tile pins while the tile's view obstructed the L flush against
each pin. With windows of one or two spacings around the pins it still found
none, and with three it found one on every pin.

Scan order (cluster-cts-1, -cts-3). Chains stitched by location crossed
clock leaves at most steps, and 12,736 scan inputs missed hold at FF, which
took 10,185 hold buffers and most of the centre pocket's routing. Stitched
again by leaf after the tree, 1,540 hold buffers remain.

Pocket sorting (cluster-cts-3, -cts-4, -cts-5). A rule that gave a logic
cell to a side pocket whenever one neighbour was there drew hub logic
between the dispatcher and the outer ingress queues into the side pockets,
and global routing found 412 ps of wire on those paths. Sorting each cell to
its nearest sorted cells fixed that, but global placement then put outer
nodes' first input stages into the channel stubs beside the side pockets,
230 um of wire from their queues. Soft blockages keep placement out of the
stubs.

Chain ends (cluster-cts-5). Walking back from a scan output through every
buffer, the scan reorder took a buffer that also drove ``cfg_error[7]`` and
moved it to the new last flop of chain 10, which would have given
``cfg_error[7]`` the value of another register. The walk now stops at a
buffer that feeds anything else, in the tile's script too. The tile's
routed netlist was proved equal to its RTL afterwards by the sign-off run of
tile-route-5.

Routed top (cluster-route-1, -route-2). The first routed top met setup by
60.5 ps, but left 160 V6 cut-spacing markers where the top's grid and the
tiles' grid both put an M6-M7 via array on one overlap at a tile's edge,
4.3 ps of hold at FF on rx FIFO slots, and 6,502 slew violations on
``scan_en``. Later repairs see the enable as a constant in both modes and
had taken its tree apart into one net of 1,499 loads. Removing the doubled
arrays after the grid and repairing timing on the extracted routes gave a
clean route with setup +80.0 ps and hold +9.1 ps (cluster-route-2), but the
tree kept from placement still had up to 6.3 ns of slew, because the
floorplan and synthesis had left the 15,000 enable loads on a few long nets
that repair could not split.

Enable tree (cluster-route-3). With the enable's old repeaters removed and
its 15,464 loads behind 134 leaf cells in 15 um bins, repair built a tree of
about 4,900 buffers, and the routed top has no slew or capacitance
violation. The larger tree raised global-route overflow to 1,769 tracks (892
gcell edges short) and left setup misses of up to 38 ps at global route on
tile scan inputs behind lockup latches, which the repair on the extracted
routes cleared. Its second round kept setup +35.5 ps and hold +8.5 ps with
no pin at a limit. Detailed routing ended with no violation. The stage
report gives 46,660 cells, 15,470 of them buffers and 7,620 inverters. Hold
repair after the tree found 3,633 endpoints short and added 4,348 hold
buffers, against 1,540 in run cluster-cts-3. The paths behind them were not
sorted in this run.

Sign-off of the top (cluster-route-3, -route-4). The whole sign-off run of
cluster-route-3 found 32 input ports that reach logic without a buffer, 33
pins up to 8 ps over the slew limit on its own extraction, two lockup
latches on a clock leaf that spanned 65 um (113 ps of clock slew at TT), the
crossings and latches not yet listed, and no macro at all, since it takes
the tiles' cover view for none. Power and IR then stopped. Run
cluster-route-4 buffers such inputs at the centre of their loads (44 ports),
keeps a fifth of each limit in hand on the enable's tree and a tenth in
every other repair, and bounds clock leaves to 40 um. The configuration
lists the crossings and latches and gives sign-off the tile as a block. Its
worst setup endpoint is a lockup latch's input at 0.0 ps, where the latch
borrows time from the half cycle behind it. The path after it meets its tile
pin by 18.9 ps, and the next latch input has 10.4 ps. Hold is +8.4 ps at FF
with 4,005 hold buffers, the top has 44,516 cells of 8,335.0 um2, and
detailed routing ended with no violation. Its whole sign-off run then found
three faults:

- 34 of the input ports meeting logic again, because later repairs had
  removed the buffers as gaining no time
- the ``cfg_error`` registers clocked 153 ps behind the mean arrival, where
  setup repair had moved their clocks to close near misses
- 74 clock pins over 60 ps of slew at TT, under leaves of 25 sinks behind
  clock gates

Run cluster-route-5 keeps the port buffers as placed, leaves clocks out of
setup repair and takes at most 16 sinks a leaf. It meets setup by 85.9 ps
and hold by 8.7 ps in the flow's report, with 3,674 hold buffers, 44,445
cells of 8,289.4 um2 and no routing violation. A trial of its clock
settings on the previous placement (``signoff run --only clocks``) left no
clock slew over the limit, and two side-pocket ``cfg_error`` registers
102 ps behind the mean arrival, since the side pockets lie furthest from
the clock pin. The whole sign-off run of this layout is recorded in
``signoff_cluster_1.rst``.

A further attempt (cluster-route-6) buffered every input and every output
that a tile pin drives, and moved the outer nodes' ``cfg_error`` registers
to the hub with their pins. The flow's report gave setup +82.8 ps and hold
+6.2 ps with no routing violation, but its sign-off run found four scan
outputs with drivers that can fight and four loops through tiles, all on
the outputs that the script had buffered. The attempt was dropped and its
script changes were not kept. The cause, an old net that kept the port's
name, is given with the runs that closed these items in
``cluster_route_7.rst``.
