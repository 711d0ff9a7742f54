.. ==========================================================================
.. release_1_1.rst : the changes and the run of release 1.1
.. ==========================================================================

======================
Run release-1.1
======================

1 Changes after release 1.0
===========================

Release 1.0 is commit ``ee16deb`` (run release-1, ``release_1.rst``).
Release 1.1 is commit ``6ae63ba``. It changes no RTL and no floorplan, and
the layouts read nothing that it changed. The commits between them change
the sign-off configuration, the cluster bench, the specification and the
run script.

============================  ===================================================
Commit                        Change
============================  ===================================================
``d184621``                   run-time technology LEF with an OVERLAP layer, in
                              both levels' ``[platform] lef``; the tile's
                              sign-off view states the L on that layer
                              (``overlap_layer.rst``)
``3221ea3``, ``b49aded``      interface specification section 2.4 states the
                              earliest and latest rise of ``rx_ready`` after a
                              reset
``7bce584``                   the cluster bench checks both bounds on every reset,
                              and ``reset_pulses`` gains ten pulse pairs that
                              catch mutant 15 (``mutants_cluster.rst``, section 11)
``35fa55a``                   both ``tool:`` rows give the two OVERLAP attempts
``fec32c7`` to ``a00995d``    formal check of the reset handshake from every
                              power-up value, ``make powerup``
                              (``reset_powerup.rst``)
``6ae63ba``                   ``make signoff`` runs the top's own checks before
                              its sign-off, which then runs alone
============================  ===================================================

2 Attempts stopped for memory
=============================

Two attempts on commit ``35fa55a`` did not finish. In both, the kernel's
out-of-memory killer stopped the top's sign-off step, a process of the
command that held 21.4 and 21.8 million kB of memory. The first was stopped after 912
seconds, with CI's checks running beside it in another clone. The second,
with nothing beside it but ``make signoff``'s own lanes, was stopped after
771 seconds, while flat timing and the metrics of the top ran beside it.
Every other step of both attempts passed. Commit ``6ae63ba`` runs the top's
own checks in two lanes before its sign-off, and the sign-off alone. The
release run then started from a new clean checkout with an empty build
folder.

3 Run release-1.1
=================

Run release-1.1 is the release's whole sign-off, from a clean clone of
``6ae63ba`` next to the locked limits, with an empty build folder. Each
step ran alone, in the order below.

.. code-block:: text

   git clone /work/main release11 && cd release11 && ln -s EMPTY_FOLDER build
   SIGNOFF_RECORD=1 SIGNOFF_CLUSTER_CORES=9 make signoff
   make reports REPORTS_TILE_RUN=tile-route-9 REPORTS_CLUSTER_RUN=cluster-route-16 REPORTS_THREADS=6
   make handoff REPORTS_TILE_RUN=tile-route-9 REPORTS_CLUSTER_RUN=cluster-route-16
   signoff run signoff/drp_tile.toml --release -j 4 --out OUT_TILE
   signoff run signoff/drp_cluster.toml --release -j 9 --out OUT_CLUSTER

``make signoff`` rebuilt the tile (run tile-route-9) and the top (run
cluster-route-16), and printed the lines below after 89 minutes.

.. code-block:: text

   build-tile             pass    169 s
   signoff-tile           pass    891 s
   scan-tile              pass      6 s
   fourstate-tile         pass      1 s
   metrics-tile           pass     98 s
   power-tile             pass    192 s
   build-cluster          pass   1109 s
   signoff-cluster        pass   2798 s
   scan-cluster           pass     17 s
   fourstate-cluster      pass    219 s
   flat-timing            pass    475 s
   overlap-cluster        pass      2 s
   metrics-cluster        pass    501 s
   power-cluster          pass    949 s
   signoff-tile: SIGNOFF PASS drp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff-cluster: SIGNOFF OPEN drp_cluster (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, faults, record
   signoff steps: 14 passed, 0 failed

The top's two open rows are those of ``signoff/pending``:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 38 s
           fail legal: check_placement: padding (8): g_tile[0].u_tile, g_tile[1].u_tile and 6 more
   OPEN  macros       6 of 7 items passed, 426 s
           fail overlap: 121406 overlaps: g_tile[0].u_tile and FILLER_209_1057 at (59.238, 58.59), ...

The DEF and the netlist of both levels equal those of release-1's runs
tile-route-8 and cluster-route-15 byte for byte. Their SPEF files differ
only in the ``*DATE`` line, and a layout comparison of the GDS files finds
no difference. The tile's LEF and its Liberty views at SS, TT and FF are
also equal byte for byte, as are the pictures that ``make signoff`` drew.
So the run-time technology LEF, which only sign-off reads, left both
layouts unchanged. The copy that the run wrote differs from the kit's file
by the added layer alone:

.. code-block:: text

   $ diff $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef build/kit/asap7_tech_overlap.lef
   62a63,66
   > LAYER OVERLAP
   >   TYPE OVERLAP ;
   > END OVERLAP
   >
 The ``lock`` check now runs, because the clone stands
next to the locked limits, and passes at both levels. The table compares
the sign-off figures with release-1's.

=====================================  ==================  ==================
Figure                                 release-1           release-1.1
=====================================  ==================  ==================
Tile verdict                           PASS, 26 passed     PASS, 27 passed
Top verdict                            OPEN, 27 passed     OPEN, 28 passed
Top open checks                        placement, macros   placement, macros
Top ``placement:legal``                17,066 overlaps     padding, 8 tiles
Top ``macros:overlap``                 121,406             121,406
Top setup WNS, worst corner and mode   +0.085 ns           +0.085 ns
Top hold WNS, worst corner and mode    +0.007 ns           +0.007 ns
Port registers of ``clk`` at SS        6.0 ps              6.0 ps
Top static IR drop, worst rail         0.72%               0.72%
Top power, full load                   54.1 mW             54.1 mW
Top mutants, all and control           28 of 30, 19 of 20  29 of 30, 19 of 20
Top survivors                          6, 15, 91           6, 91
Top lines and branches covered         99.1%, 99.2%        99.1%, 99.2%
Top cells, synthesis and routed        26,368, 41,351      26,368, 41,351
Tile setup and hold WNS                +0.041, +0.010 ns   +0.041, +0.010 ns
Tile IR, power                         0.26%, 5.91 mW      0.26%, 5.91 mW
Tile mutants                           30 of 30, 20 of 20  30 of 30, 20 of 20
=====================================  ==================  ==================

Each level passes one more check than in release-1, ``lock``. The
``record`` check wrote the same figures to ``runs/signoff.csv`` as
release-1, so that file is unchanged. DRC ran the deck on 236 of the top's
1,176 windows with no violation. Mutants 6 and 91 are proved equal by the
project's own scripts (``mutants_cluster.rst``, section 5).

4 Own checks
============

The project's own checks in ``make signoff`` gave the figures below, the
same as in release-1.

==========================  ====================================================
Check                       Result
==========================  ====================================================
``make scan-*``             4 of 4 tile chains and 12 of 12 top chains shift
``make flat-timing``        setup +0.049 ns at SS, hold +0.007 ns at FF, +0.064
                            ns into and +0.018 ns out of the tiles at FF, both
                            modes
``make overlap-cluster``    0 of 165,595 cells on an L, no two Ls overlapping,
                            no L past the die edge
``make metrics-*``          99.94% (tile) and 99.51% (cluster) of flops gated,
                            SLVT 3.70% of the tile's 28,969 cells and 3.29% of
                            the cluster's 273,103
``make power-*``            56.09 mW at full load, idle 4.71%, two tiles
                            20.65%, and the tile alone idle 1.97%
``make fourstate-*``        pass on RTL and netlists, the top from ten seeds
==========================  ====================================================

5 Reports and hand-off
======================

``make reports`` (33 minutes on 6 threads, alone) met every target, and
``make handoff`` then copied both levels and wrote the manifest of 67
files, the 22 of the hand-off and the 45 report files, all from runs
tile-route-9 and cluster-route-16 at commit ``6ae63ba``. The views were
already written by ``make signoff``, so ``make handoff`` only copied them.
Its tables give the figures below, the same as in release-1.

========================================  ===============  ===========
Figure                                    Value            Target
========================================  ===============  ===========
Cluster power, full load                  56.086 mW        n/a
Idle, of full load                        4.71%            at most 15%
Two tiles busy, of full load              20.65%           at most 40%
Top's static drop, full load, VDD / VSS   0.592% / 0.672%  n/a
Tile's static drop, full load, VDD / VSS  0.265% / 0.215%  n/a
Drop at a tile's cells, 1.25 x, VDD       1.071%           at most 3%
Drop at a tile's cells, 1.25 x, VSS       1.108%           at most 3%
Flat setup WNS at SS, func                +0.0489 ns       at least 0
Flat hold WNS at FF, func and shift       +0.0070 ns       at least 0
========================================  ===============  ===========

The drop at a tile's cells is the top's drop at the tile's pins plus the
tile's own, 5.995 mV on VDD and 6.204 mV on VSS at full load, scaled by
1.25 because the static drop is linear in the load current. Release-1's
reports ran on 3 threads, and these on 6 gave the same figures.

6 Release verdicts
==================

``signoff run --release`` then ran on each level in the same checkout, side
by side, each with its own output folder.

===============  =================================================  ==================
Level            Verdict                                            Time
===============  =================================================  ==================
``drp_tile``     SIGNOFF PASS, 28 passed                            22 minutes, 4 jobs
``drp_cluster``  SIGNOFF FAIL, 29 passed, failed placement, macros  49 minutes, 9 jobs
===============  =================================================  ==================

.. code-block:: text

   SIGNOFF PASS drp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  placement    3 of 4 items passed, 44 s
           fail legal: check_placement: padding (8): g_tile[0].u_tile, g_tile[1].u_tile and 6 more
   FAIL  macros       6 of 7 items passed, 476 s
           fail overlap: 121406 overlaps: g_tile[0].u_tile and FILLER_209_1057 at (59.238, 58.59), ...
   SIGNOFF FAIL drp_cluster (not signed off): 29 passed; failed: placement, macros; not applicable: frozen, antenna, faults

Each release run counts the ``record`` check, which compares the figures
with ``runs/signoff.csv``, on top of the normal run's checks. The top's
release run fails because a release allows no pending row, and the two
``tool:`` rows are its only failures.

7 Checks outside the run
========================

``make powerup`` is not part of ``make signoff``. Its record
(``reset_powerup.rst``) gives three misses from power-up values and two
proofs that did not end, so the target fails. CI ran on commit ``fec32c7``
(8 passed, 0 failed, 757 s), beside the first attempt's sign-off.

8 Not checked or open
=====================

- The two ``tool:`` rows stay open (``signoff/pending``), and the top's
  release run fails on them. With the OVERLAP layer declared, the padding
  test of the legality check and the macro check still take each tile as
  its bounding box (``overlap_layer.rst``).
- Mutants 6 and 91 of the top are proved equal by the project's own
  scripts, which the command does not read.
- From some power-up values of the reset handshake, one legal pulse on
  each pin lets an ``rx`` beat be accepted, or a ``tx`` FIFO read, before
  both sides have cleared (``reset_powerup.rst``, section 5). The RTL was
  not changed in this release.
- The DRC deck ran on a drawn sample of the top's windows, not the whole
  die, as in every earlier sign-off of the top.
