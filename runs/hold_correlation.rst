.. ==========================================================================
.. hold_correlation.rst : hold of the top against sign-off's extraction
.. ==========================================================================

=========================================
Hold correlation of the top with sign-off
=========================================

1 Problem
=========

The top's clock reaches the outer dispatch nodes in the side pockets over
the longest wires of its tree. On run cluster-route-10 the sign-off command
read hold at FF 11 to 18 ps lower on the registers at the end of these
wires than the flow's own final timing did, and the repair on the routed
database kept 20 ps of hold in hand to cover a gap that had not been traced
(``cluster_route_7.rst``). The flow's final report gave +15.3 ps as the
worst hold at FF, and sign-off +5.8 ps. The gap was traced to the two
extractors, and run cluster-route-11 times and repairs the top on
sign-off's extraction.

2 Comparison
============

The three hold paths with the least slack in sign-off's report at FF, mode
``func``, all end in a side pocket. They are named below.

====  ==============================================================  =====================================================
Path  Endpoint                                                        Startpoint
====  ==============================================================  =====================================================
P1    ``g_tile[3].u_node.rst_n_q$_DFF_P_/D``                          ``u_reset_control.core_reset_q$_DFF_P_``
P2    ``g_tile[3].u_node.g_in_stage[1].main_q[59]$_DFF_P_/SI``        ``u_dispatcher.beat[268]$_DFF_P_``
P3    ``g_tile[4].u_node.g_in_stage[1].g_skid.skid_q[29]$_DFF_P_/D``  ``g_tile[4].u_node.g_in_stage[0].main_q[29]$_DFF_P_``
====  ==============================================================  =====================================================

Each was timed in OpenSTA (``sta -threads 4``) on the routed netlist of
cluster-route-10, with the FF libraries, the tile's FF view and the
committed constraints, in a session of one corner, once with the flow's
``6_final.spef`` and once with sign-off's ``parasitics/FF.spef``. The
second session gives sign-off's slack exactly, and the first gives the
flow's worst hold (+15.26 ps), so the sessions stand for both runs. The
table below compares them in ps. Launch and capture are the clock's
arrival at the two registers, and the data columns sum the path's cell and
wire delays behind the launch register.

====  =========  =======  =======  ===========  ===========  =======
Path  SPEF       Launch   Capture  Data, cells  Data, wires  Slack
====  =========  =======  =======  ===========  ===========  =======
P1    flow       202.92   366.29   162.19       29.19        +23.97
\     sign-off   205.59   385.75   159.48       30.48        +5.80
P2    flow       212.32   329.13   114.48       32.04        +22.77
\     sign-off   215.02   343.64   111.40       30.55        +6.56
P3    flow       218.83   348.89   122.47       21.80        +22.47
\     sign-off   221.94   361.27   118.68       19.84        +7.73
====  =========  =======  =======  ===========  ===========  =======

The capture clock arrives 12.4 to 19.5 ps later with sign-off's SPEF, and
the launch clock 2.7 to 3.1 ps later, on the trunk that both share, so the
skew into the capture register grows by 9.3 to 16.8 ps. The data paths
change by 1.3 ps later to 2.6 ps earlier. Cell delays fall by 2.7 to 3.8 ps,
since a driver sees less of a wire's capacitance behind its resistance, and
wire delays move by under 2 ps. Clock reconvergence pessimism and library
hold times agree within 0.4 ps.

The gap lies in the long wires of the capture clock. The nets keep the same
resistance and capacitance in both files, within 1% and 4% on the wires
below, but their delay to the far load is up to 28% longer in sign-off's.
The largest, on P1's capture clock, are listed below (delay in ps,
capacitance in fF, resistance in ohms, flow first).

======================  ===============  ===============  ===============
Net                     Wire delay       Capacitance      Resistance
======================  ===============  ===============  ===============
``clknet_3_1_0_clk``    14.56 / 18.65    17.17 / 17.27    1,856 / 1,862
``clknet_4_3__f_clk``   13.39 / 15.59    17.38 / 17.53    1,922 / 1,932
``clknet_6_4__f_clk``   17.36 / 19.35    16.00 / 16.28    1,784 / 1,791
``clknet_leaf_10_clk``  40.90 / 43.11    37.18 / 38.01    3,452 / 3,471
``clknet_leaf_26_clk``  20.24 / 22.62    19.28 / 20.04    2,201 / 2,224
``clknet_9_8__f_clk``   21.52 / 23.04    24.50 / 24.29    2,975 / 2,998
======================  ===============  ===============  ===============

The capture clock's wires add 17.0 ps on P1, 13.8 ps on P2 and 10.7 ps on
P3 (on ``clknet_leaf_17_clk``, 4.6 kohm and 42 fF, alone 6.8 ps). Over all
31,731 hold ends at FF the gap between the two files is small in the
centre pocket and large only where a long wire feeds the capture side, as
the next table shows (ps, flow less sign-off). Registers are sorted into
pockets by name, as the placement's regions script sorts them.

===========  ======  ======  ======  ================  ==========================
Pocket       Ends    Median  99th %  Largest           Worst slack, flow / sign-off
===========  ======  ======  ======  ================  ==========================
centre       29,823  0.7     8.1     28.7              +15.26 / +13.07
left         954     1.3     14.7    16.3              +15.52 / +7.73
right        954     1.3     17.8    21.0              +15.54 / +5.80
===========  ======  ======  ======  ================  ==========================

The largest gaps in the centre pocket are on registers with at least
35 ps of slack at sign-off, most of them the ``keep_q`` registers of the
tiles' ingress and egress slots.

3 Cause
=======

The two SPEF files come from different extractors on the same layout and
rules. The flow's final report extracted with the router's own
``extract_parasitics``, and sign-off with OpenROAD's OpenRCX. OpenRCX makes
a straight run of wire one resistor and puts most of its capacitance at the
far node, where the router cuts the wire into pieces of at most 50 ohms
and spreads the capacitance along it. On ``clknet_3_1_0_clk`` OpenRCX has
11 resistors against the router's 42, and its largest, of 1,466 ohms,
carries 4.44 fF at its near node and 11.54 fF at its far node. With the
same totals, the far loads of a long wire see more delay in OpenRCX's
file. The clock wires into the side pockets are the longest of the top, so
their registers lose the most.

The other candidates were checked and ruled out, each by a session that
changed that item alone. The table gives each with its finding.

================================  =======================================================
Candidate                         Finding
================================  =======================================================
SPEF read once for all corners    the final report reads it with ``-corner`` for each
                                  corner, and a session of one corner gives its figure
                                  (+15.26 ps)
Extraction rules, corner, cuts    the router re-extracting the final database as the flow
                                  does gives ``6_final.spef`` byte for byte, and with
                                  sign-off's cut resistances set in the database instead
                                  of ``setRC.tcl``, without ``final_rc.tcl``, or with the
                                  tile's block view, the same nets come out unchanged
Router extraction options         ``set_extraction_version`` (four older engines) and
                                  ``-max_res`` 0, 50 and 1,000 move the delay to the far
                                  loads by under 1 ps, against 2 to 6 ps to sign-off's
M8 and M9 values                  no signal uses them, and the SPEF is the same without
                                  them
Tile's fast view                  ``drp_tile_fast.lib`` and ``views/drp_tile_ff.lib`` are
                                  the same file
Clock wire model                  ``set_wire_rc -clock`` changes estimates only, and the
                                  routed SPEF is the same without it
Derates                           both runs read the committed ``func.sdc``
Sign-off's SEQ library copies     the clock gates' conditions that they drop leave the five
                                  worst paths' slack unchanged
The repair's own extraction       its last round read +15.26 ps, the final report's figure
================================  =======================================================

OpenRCX run on the flow's own ``6_final.def``, with either view of the tile
and the kit's cut resistances, writes sign-off's ``FF.spef`` byte for byte
below its header.

4 Fix
=====

``flow/cluster/final_rc.tcl``, run alone by OpenROAD on a routed DEF,
extracts it as sign-off does: the kit's rules, their first model, and the
kit's cut resistances in ohms, with V9 taking V8's. In the final stage the
router's SPEF is kept as ``6_final_router.spef`` and this extraction takes
the name ``6_final.spef``, which the final report, the views, flat timing
and power read.

The repair hook after detailed routing keeps the router's repair with 20 ps
of hold in hand, which now has a known reason. The router reads the pocket
ends up to 17.8 ps high (99th percentile above). It then writes the routed
DEF, extracts it with ``final_rc.tcl``, reads that SPEF and, where an end is
under ``ROUTED_HOLD_MARGIN``, repairs hold on it and places and routes the
edits. The margin is 5 ps in ``flow/cluster/closing.mk``, the same as the
repairs before routing keep, since the gap between the extractions is no
longer in it.

The hold pass was tried with a 10 ps aim on the routed database of
cluster-route-10 (``5_2_route.odb`` of the copy), running the hook's lines
from its own extraction on in a session of the router set up as the route
stage is. It padded the five ends under 10 ps with 62 buffers and 61
resized cells and routed them with no violation. The worst end then read
+10.07 ps on OpenRCX's extraction of the result, and setup, +15.61 ps in
that session, was unchanged. The committed aim of 5 ps makes no edit on
this layout.

5 Results
=========

Run cluster-route-11 redid the route and final stages of cluster-route-10
with the scripts of commit ``430891c``. The route and the final database
are the same as those of cluster-route-10 byte for byte (``5_2_route.odb``,
``6_final.def``, ``6_final.v``), since the hook read +5.79 ps on sign-off's
extraction and made no edit, and ``6_final_router.spef`` equals the earlier
``6_final.spef``. The GDS differs only in the dates of its library and
structure records. The new ``6_final.spef`` equals sign-off's below its
header. The table gives hold at FF in ps, before (cluster-route-10) and
after (cluster-route-11).

=================  ==========  ============  ==============  ===============
Path               Run         Flow's slack  Sign-off slack  Capture clock
=================  ==========  ============  ==============  ===============
P1                 before      +23.97        +5.80           366.29 / 385.75
\                  after       +5.79         +5.80           385.80 / 385.75
P2                 before      +22.77        +6.56           329.13 / 343.64
\                  after       +6.52         +6.56           343.71 / 343.64
P3                 before      +22.47        +7.73           348.89 / 361.27
\                  after       +7.73         +7.73           361.33 / 361.27
Worst end at FF    before      +15.26        +5.80
\                  after       +5.79         +5.80
=================  ==========  ============  ==============  ===============

The flow's figures before are those of the OpenSTA session on its SPEF
(section 2), since its final report lists only the five worst ends of each
clock, and the figures after are its final report's. The capture column
gives the clock's arrival at the capture register in the flow's and then
sign-off's timing. After the change the flow's arrival is read in a session
of the router set up as the final report is. The flow's final timing now
differs from sign-off's by under 0.1 ps, the two timers' own difference on
the same SPEF. Sign-off's timing group passed all 8 checks on run
cluster-route-11, with setup at +22.3 ps (SS) and hold at +5.8 ps (FF), the
figures of cluster-route-10.

6 Commands and commits
======================

The commands below were run from the project's root.

.. code-block:: text

   cp -a build/drp_cluster /var/cache/drp/corr/drp_cluster
   make -f tools/cluster.mk cluster-final CLUSTER_BUILD=/var/cache/drp/corr/drp_cluster \
        CLUSTER_THREADS=4 -o /var/cache/drp/corr/drp_cluster/grt.done
   signoff run signoff/drp_cluster.toml -D top=/var/cache/drp/corr/drp_cluster \
        --only timing --out /var/cache/drp/corr/so_timing -j 4

The ``-o`` option keeps make from redoing the stages before the route. A
stage's checksum file names its inputs by path, and the copied folder's
paths differ from those of the folder where cluster-route-10 was built, so
without it every stage from the floorplan on would have been redone. The
route stage took 12 minutes 50 seconds on 4 threads, 9 minutes 10 seconds
of it in the repair hook.

``final_rc.tcl`` was seen to fail on a bad input. Given a DEF that does
not exist, OpenROAD stopped with ORD-0003, exited with 1 and wrote no SPEF,
which stops the make stage and the repair hook. Given the placed DEF of
cluster-route-10, it warned that nothing was extracted (RCX-0107) and wrote
no SPEF but exited with 0, so there the failure comes only from the
``read_spef`` that follows in both places.

The changes are in two commits: ``717c59d`` (``final_rc.tcl`` and the
margin in ``closing.mk``) and ``430891c`` (the repair hook and the final
stage in ``tools/``).

7 Not checked
=============

- Mode ``shift`` and the TT corner in the flow's own report, which times
  ``func`` at SS and FF only.
- The hold pass on a layout where many ends fall short. It was tried on five
  ends, and it keeps none of the repair's undo of rounds that leave routing
  faults.
- Setup. With sign-off's SPEF the flow's final report reads +15.61 ps at SS
  on ``g_tile[7].u_tile/scan_in[2]``, against +22.3 ps in sign-off's run,
  where the router's SPEF gave +31.1 ps. On this path, from a lockup latch
  on the clock's falling edge to the tile's pin on the rising edge, both
  timers agree on the arrivals within 0.1 ps, but the router credits
  18.96 ps of clock reconvergence pessimism and sign-off 25.5 ps. The flow's
  setup figure is now 6.6 ps pessimistic there, which was not pursued.
- The tile's flow, which still reports on the router's extraction. The same
  kind of gap may lie in its hold figures.
- DRC, LVS and the other sign-off groups on run cluster-route-11, whose
  layout is that of cluster-route-10.
