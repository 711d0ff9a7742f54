.. ==========================================================================
.. handoff_reports.rst : power, IR and timing reports of the hand-off
.. ==========================================================================

=================================
Hand-off reports of run final-1
=================================

1 Run
=====

The reports were made on the final layouts of run final-1, tile run
tile-route-6 and top run cluster-route-12, in a clean checkout of commit
``b7ca364`` whose build folder is ``/var/cache/drp/final_build``:

.. code-block:: text

   make reports REPORTS_TILE_RUN=tile-route-6 REPORTS_CLUSTER_RUN=cluster-route-12 REPORTS_THREADS=3
   make handoff REPORTS_TILE_RUN=tile-route-6 REPORTS_CLUSTER_RUN=cluster-route-12

``make reports`` took 41 minutes 14 seconds of wall time on 3 threads,
beside the top's sign-off run, and ended with these lines:

.. code-block:: text

   reports: every target met
   manifest: 45 files

``make handoff`` then copied both levels, the databases included, and
wrote the manifest of 67 files in 1.5 seconds. The full reports are
``power.rst``, ``ir.rst`` and ``timing.rst`` under ``reports/`` of the
hand-off folder, and each names both runs and commit ``b7ca364``. This
record keeps an excerpt of each.

An earlier whole run on tile-route-5 and cluster-route-10 stopped in three
timing sessions of mode func, on sta's warning that ``clk`` and
``fab_clk`` share no period. The warning is expected for the two unrelated
clocks and has been suppressed since ``289cdd0``, while every other warning
still stops a session.

2 Power
=======

Power is taken at TT and in mode func, the corner and mode of the sign-off
power check, which names no corner in ``[power]`` and so takes the typical
one. The cluster's figures are the same as those of ``make power-cluster``
in run final-1 (57.094 mW, 4.66% and 20.56%). The first table gives the
cluster, its top and eight tiles added, in mW.

================================  ==========  ========  =========  =======  ==============  ============  ===========
Workload                          Total (mW)  Internal  Switching  Leakage  Clock network   Of full load  Target
================================  ==========  ========  =========  =======  ==============  ============  ===========
full load (+test=stress)          57.094      30.961    25.579     0.5534   12.530 (21.9%)  100.00%       n/a
two tiles busy (+test=two_tiles)  11.741      6.037     5.114      0.5901   4.250 (36.2%)   20.56%        at most 40%
idle (+test=idle)                 2.663       1.294     0.771      0.5984   1.863 (70.0%)   4.66%         at most 15%
================================  ==========  ========  =========  =======  ==============  ============  ===========

The second table gives the tile alone, whose two-tile figure is eight
copies with two at full load.

================================  ==========  ========  =========  =======  =============  ============  ===========
Workload                          Total (mW)  Internal  Switching  Leakage  Clock network  Of full load  Target
================================  ==========  ========  =========  =======  =============  ============  ===========
full load (+test=stress)          6.068       3.282     2.725      0.0609   1.331 (21.9%)  100.00%       n/a
two tiles busy (+test=two_tiles)  1.606       0.855     0.686      0.0647   0.391 (24.4%)  26.46%        at most 40%
idle (+test=idle)                 0.118       0.046     0.007      0.0659   0.078 (66.1%)  1.95%         at most 15%
================================  ==========  ========  =========  =======  =============  ============  ===========

The top draws the same power in the two-tile run as when idle (1.718 mW),
because neither run sends a packet through it after configuration. The
clock network is 70% of the cluster's idle power.

3 Static IR drop
================

The drop is solved on VDD and VSS apart, with each cell drawing its power
of the workload's run. The tile is fed at its block pins and the top only
at the 162 points under its bumps on each net, from
``build/drp_cluster/reports/power_sources.toml``. M8 and M9 take the
values of ``flow/cluster/final_rc.tcl`` (0.336 and 0.356 ohm per square),
because the kit gives them none and the solver stops on a layer without a
value (PSM-0021). The table gives the drop that a tile's cells see, which
is the top's drop at the tile's supply node and the tile's own drop added.

==============  ====  ================  ============  =====  ========  =========
Workload        Rail  Top at tile pins  Top anywhere  Tile   Sum (mV)  Of supply
==============  ====  ================  ============  =====  ========  =========
full load       VDD   4.203             6.575         1.884  6.087     0.870%
full load       VSS   4.771             7.318         1.513  6.284     0.898%
two tiles busy  VDD   2.773             4.774         1.884  4.657     0.665%
two tiles busy  VSS   2.793             4.810         1.513  4.306     0.615%
idle            VDD   0.121             4.747         0.706  0.827     0.118%
idle            VSS   0.133             4.769         0.844  0.977     0.140%
==============  ====  ================  ============  =====  ========  =========

The specification's figure scales the full-load sum by 1.25, since the
static drop of a resistive grid fed at fixed voltages is linear in the load
current. It comes from the full-load runs of both levels above.

====  ==============  ==============  =========  ==========  =======
Rail  Full load (mV)  At 1.25 x (mV)  Of supply  Target      Verdict
====  ==============  ==============  =========  ==========  =======
VDD   6.087           7.609           1.087%     at most 3%  met
VSS   6.284           7.855           1.122%     at most 3%  met
====  ==============  ==============  =========  ==========  =======

At the top, the worst drop lies under the clock buffer
``clkbuf_leaf_8_clk`` (at 299.7, 113.1 um on VDD) in every workload, and
is larger than the drop at any tile's supply node. At full load the worst
supply node of a tile is that of ``g_tile[4]`` on VDD and ``g_tile[3]`` on
VSS. Inside the tile, the worst drop at full load lies under a clock buffer
of the tile's root (``clkbuf_0__09332_``, at 15.1, 76.4 um), and when idle
under ``clkbuf_0_clk`` on VDD. The drop map of the top's VDD at full load
is ``reports/drop_map_VDD.png``, drawn from run cluster-route-12 at commit
``b7ca364`` in run final-1.

4 Timing
========

Each level and the flat cluster were timed in func and shift, setup at SS,
hold at SS and FF, one corner a session. The table gives WNS and TNS in ns
and the number of violating endpoints.

=======================  =====  ======  =====  ========  ========  =========
Level                    Mode   Corner  Check  WNS (ns)  TNS (ns)  Violating
=======================  =====  ======  =====  ========  ========  =========
tile                     func   SS      setup  +0.0373   0.0000    0
tile                     func   SS      hold   +0.0324   0.0000    0
tile                     func   FF      hold   +0.0099   0.0000    0
tile                     shift  SS      setup  +4.3226   0.0000    0
tile                     shift  SS      hold   +0.0324   0.0000    0
tile                     shift  FF      hold   +0.0099   0.0000    0
top on the tile's views  func   SS      setup  +0.0537   0.0000    0
top on the tile's views  func   SS      hold   +0.0256   0.0000    0
top on the tile's views  func   FF      hold   +0.0115   0.0000    0
top on the tile's views  shift  SS      setup  +0.4995   0.0000    0
top on the tile's views  shift  SS      hold   +0.0256   0.0000    0
top on the tile's views  shift  FF      hold   +0.0115   0.0000    0
flat cluster             func   SS      setup  +0.0422   0.0000    0
flat cluster             func   SS      hold   +0.0164   0.0000    0
flat cluster             func   FF      hold   +0.0099   0.0000    0
flat cluster             shift  SS      setup  +0.4995   0.0000    0
flat cluster             shift  SS      hold   +0.0164   0.0000    0
flat cluster             shift  FF      hold   +0.0099   0.0000    0
=======================  =====  ======  =====  ========  ========  =========

The flat figures are those of ``make flat-timing`` in run final-1. The
tile's rows are the same as on tile-route-5, whose layout tile-route-6
repeats byte for byte. The tile's setup at SS in func is +0.037 ns here,
against +0.041 ns in the tile's sign-off in run final-1, which reads the
same constraint files. The gap is not traced.

5 Hand-off folder
=================

The hand-off folder holds these files, each with its level, its corner or
mode, what wrote it, the run it comes from and the commit at which it was
listed (``MANIFEST.csv``, with the first twelve digits of each file's
SHA-256 as well).

============================================  ===========  =========================  ======================================  =================================  =======
file                                          level        corner or mode             written by                              run                                commit
============================================  ===========  =========================  ======================================  =================================  =======
drp_cluster/6_final.gds                       drp_cluster  all                        layout flow, final stage                cluster-route-12                   b7ca364
drp_cluster/6_final.odb                       drp_cluster  all                        layout flow, final stage                cluster-route-12                   b7ca364
drp_cluster/6_final.sdc                       drp_cluster  func                       layout flow, final stage                cluster-route-12                   b7ca364
drp_cluster/6_final.spef                      drp_cluster  typical RC                 layout flow, final stage                cluster-route-12                   b7ca364
drp_cluster/6_final.v                         drp_cluster  all                        layout flow, final stage                cluster-route-12                   b7ca364
drp_cluster/drp_cluster.lef                   drp_cluster  all                        make -f tools/cluster.mk cluster-views  cluster-route-12                   b7ca364
drp_cluster/drp_cluster_ff.lib                drp_cluster  FF                         make -f tools/cluster.mk cluster-views  cluster-route-12                   b7ca364
drp_cluster/drp_cluster_func.sdc              drp_cluster  func                       constraints/, copied by make handoff    cluster-route-12                   b7ca364
drp_cluster/drp_cluster_shift.sdc             drp_cluster  shift                      constraints/, copied by make handoff    cluster-route-12                   b7ca364
drp_cluster/drp_cluster_ss.lib                drp_cluster  SS                         make -f tools/cluster.mk cluster-views  cluster-route-12                   b7ca364
drp_cluster/drp_cluster_tt.lib                drp_cluster  TT                         make -f tools/cluster.mk cluster-views  cluster-route-12                   b7ca364
drp_tile/6_final.gds                          drp_tile     all                        layout flow, final stage                tile-route-6                       b7ca364
drp_tile/6_final.odb                          drp_tile     all                        layout flow, final stage                tile-route-6                       b7ca364
drp_tile/6_final.sdc                          drp_tile     func                       layout flow, final stage                tile-route-6                       b7ca364
drp_tile/6_final.spef                         drp_tile     typical RC                 layout flow, final stage                tile-route-6                       b7ca364
drp_tile/6_final.v                            drp_tile     all                        layout flow, final stage                tile-route-6                       b7ca364
drp_tile/drp_tile.lef                         drp_tile     all                        make tile-views                         tile-route-6                       b7ca364
drp_tile/drp_tile_ff.lib                      drp_tile     FF                         make tile-views                         tile-route-6                       b7ca364
drp_tile/drp_tile_func.sdc                    drp_tile     func                       constraints/, copied by make handoff    tile-route-6                       b7ca364
drp_tile/drp_tile_shift.sdc                   drp_tile     shift                      constraints/, copied by make handoff    tile-route-6                       b7ca364
drp_tile/drp_tile_ss.lib                      drp_tile     SS                         make tile-views                         tile-route-6                       b7ca364
drp_tile/drp_tile_tt.lib                      drp_tile     TT                         make tile-views                         tile-route-6                       b7ca364
reports/cluster_ir.json                       drp_cluster  TT, func                   scripts/reports/ir.py                   cluster-route-12                   b7ca364
reports/cluster_power.json                    drp_cluster  TT, func                   scripts/metrics/power.py                cluster-route-12                   b7ca364
reports/drop_map_VDD.png                      drp_cluster  TT, func, full load        scripts/reports/ir.py                   cluster-route-12                   b7ca364
reports/ir.rst                                both         TT, func                   scripts/reports/write_reports.py        tile-route-6 and cluster-route-12  b7ca364
reports/power.rst                             both         TT, func                   scripts/reports/write_reports.py        tile-route-6 and cluster-route-12  b7ca364
reports/tile_ir.json                          drp_tile     TT, func                   scripts/reports/ir.py                   tile-route-6                       b7ca364
reports/tile_power.json                       drp_tile     TT, func                   scripts/metrics/power.py                tile-route-6                       b7ca364
reports/timing.json                           both         SS and FF, func and shift  scripts/reports/timing.py               tile-route-6 and cluster-route-12  b7ca364
reports/timing.rst                            both         SS and FF, func and shift  scripts/reports/write_reports.py        tile-route-6 and cluster-route-12  b7ca364
reports/timing_flat_func_ff_hold_end.txt      both         FF, func                   scripts/reports/timing.tcl              tile-route-6 and cluster-route-12  b7ca364
reports/timing_flat_func_ff_hold_paths.txt    both         FF, func                   scripts/reports/timing.tcl              tile-route-6 and cluster-route-12  b7ca364
reports/timing_flat_func_ss_hold_end.txt      both         SS, func                   scripts/reports/timing.tcl              tile-route-6 and cluster-route-12  b7ca364
reports/timing_flat_func_ss_hold_paths.txt    both         SS, func                   scripts/reports/timing.tcl              tile-route-6 and cluster-route-12  b7ca364
reports/timing_flat_func_ss_setup_end.txt     both         SS, func                   scripts/reports/timing.tcl              tile-route-6 and cluster-route-12  b7ca364
reports/timing_flat_func_ss_setup_paths.txt   both         SS, func                   scripts/reports/timing.tcl              tile-route-6 and cluster-route-12  b7ca364
reports/timing_flat_shift_ff_hold_end.txt     both         FF, shift                  scripts/reports/timing.tcl              tile-route-6 and cluster-route-12  b7ca364
reports/timing_flat_shift_ff_hold_paths.txt   both         FF, shift                  scripts/reports/timing.tcl              tile-route-6 and cluster-route-12  b7ca364
reports/timing_flat_shift_ss_hold_end.txt     both         SS, shift                  scripts/reports/timing.tcl              tile-route-6 and cluster-route-12  b7ca364
reports/timing_flat_shift_ss_hold_paths.txt   both         SS, shift                  scripts/reports/timing.tcl              tile-route-6 and cluster-route-12  b7ca364
reports/timing_flat_shift_ss_setup_end.txt    both         SS, shift                  scripts/reports/timing.tcl              tile-route-6 and cluster-route-12  b7ca364
reports/timing_flat_shift_ss_setup_paths.txt  both         SS, shift                  scripts/reports/timing.tcl              tile-route-6 and cluster-route-12  b7ca364
reports/timing_tile_func_ff_hold_end.txt      drp_tile     FF, func                   scripts/reports/timing.tcl              tile-route-6                       b7ca364
reports/timing_tile_func_ff_hold_paths.txt    drp_tile     FF, func                   scripts/reports/timing.tcl              tile-route-6                       b7ca364
reports/timing_tile_func_ss_hold_end.txt      drp_tile     SS, func                   scripts/reports/timing.tcl              tile-route-6                       b7ca364
reports/timing_tile_func_ss_hold_paths.txt    drp_tile     SS, func                   scripts/reports/timing.tcl              tile-route-6                       b7ca364
reports/timing_tile_func_ss_setup_end.txt     drp_tile     SS, func                   scripts/reports/timing.tcl              tile-route-6                       b7ca364
reports/timing_tile_func_ss_setup_paths.txt   drp_tile     SS, func                   scripts/reports/timing.tcl              tile-route-6                       b7ca364
reports/timing_tile_shift_ff_hold_end.txt     drp_tile     FF, shift                  scripts/reports/timing.tcl              tile-route-6                       b7ca364
reports/timing_tile_shift_ff_hold_paths.txt   drp_tile     FF, shift                  scripts/reports/timing.tcl              tile-route-6                       b7ca364
reports/timing_tile_shift_ss_hold_end.txt     drp_tile     SS, shift                  scripts/reports/timing.tcl              tile-route-6                       b7ca364
reports/timing_tile_shift_ss_hold_paths.txt   drp_tile     SS, shift                  scripts/reports/timing.tcl              tile-route-6                       b7ca364
reports/timing_tile_shift_ss_setup_end.txt    drp_tile     SS, shift                  scripts/reports/timing.tcl              tile-route-6                       b7ca364
reports/timing_tile_shift_ss_setup_paths.txt  drp_tile     SS, shift                  scripts/reports/timing.tcl              tile-route-6                       b7ca364
reports/timing_top_func_ff_hold_end.txt       drp_cluster  FF, func                   scripts/reports/timing.tcl              cluster-route-12                   b7ca364
reports/timing_top_func_ff_hold_paths.txt     drp_cluster  FF, func                   scripts/reports/timing.tcl              cluster-route-12                   b7ca364
reports/timing_top_func_ss_hold_end.txt       drp_cluster  SS, func                   scripts/reports/timing.tcl              cluster-route-12                   b7ca364
reports/timing_top_func_ss_hold_paths.txt     drp_cluster  SS, func                   scripts/reports/timing.tcl              cluster-route-12                   b7ca364
reports/timing_top_func_ss_setup_end.txt      drp_cluster  SS, func                   scripts/reports/timing.tcl              cluster-route-12                   b7ca364
reports/timing_top_func_ss_setup_paths.txt    drp_cluster  SS, func                   scripts/reports/timing.tcl              cluster-route-12                   b7ca364
reports/timing_top_shift_ff_hold_end.txt      drp_cluster  FF, shift                  scripts/reports/timing.tcl              cluster-route-12                   b7ca364
reports/timing_top_shift_ff_hold_paths.txt    drp_cluster  FF, shift                  scripts/reports/timing.tcl              cluster-route-12                   b7ca364
reports/timing_top_shift_ss_hold_end.txt      drp_cluster  SS, shift                  scripts/reports/timing.tcl              cluster-route-12                   b7ca364
reports/timing_top_shift_ss_hold_paths.txt    drp_cluster  SS, shift                  scripts/reports/timing.tcl              cluster-route-12                   b7ca364
reports/timing_top_shift_ss_setup_end.txt     drp_cluster  SS, shift                  scripts/reports/timing.tcl              cluster-route-12                   b7ca364
reports/timing_top_shift_ss_setup_paths.txt   drp_cluster  SS, shift                  scripts/reports/timing.tcl              cluster-route-12                   b7ca364
============================================  ===========  =========================  ======================================  =================================  =======

6 Not checked or open
=====================

- The worst setup path of the top on the tile's views in mode func runs
  from a lockup latch into a tile's scan input
  (``g_scan[7].u_lockup_first`` to ``g_tile[3].u_tile/scan_in[3]``,
  +0.054 ns). The case analysis of ``scan_en`` leaves that arc timed, and
  no exception removes it. In the flat cluster these arcs are not among the
  ten worst paths of mode func.
- The solver reports each tile copy as one supply node at the top, so the
  spread of the top's drop over a tile's pins is not resolved.
- The top's own worst drop, under ``clkbuf_leaf_8_clk``, is 4.75 mV on VDD
  when idle, close to its 4.77 mV with two tiles busy. The cause is not
  traced.
- The tile's two-tile figures are built from its full-load and idle runs.
  The cluster's come from its own two-tile run.
- The commit in the manifest is that of the repository when the manifest
  was written. The build folders keep no record of the commit or the run
  name that made them, so the run names are given to make. In run final-1
  the same clean checkout built the layouts and wrote the manifest.
- The databases in the hand-off folder are the router's own, which
  OpenROAD cannot read.
