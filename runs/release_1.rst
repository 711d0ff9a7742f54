.. ==========================================================================
.. release_1.rst : the last changes and the release run
.. ==========================================================================

==================================================
Runs cluster-route-13 and -14, and release-1
==================================================

1 Changes after run final-1
===========================

Two faults that run final-1 left open were fixed at their cause, the
tile's views were moved to sign-off's extraction, and the negative hold of
the top's SS view session was traced.

- The top's pocket rails ended 0.05 to 0.24 um short of the last M5 strap
  in the tiles' halo, so every pocket row ended in a 5.1 to 5.3 um stub fed
  from one side. The grid script now draws each such rail on over the strap
  and copies the via stack of the rail's nearest strap onto it (388 rail
  ends, ``787f105``).
- The repair after detailed routing kept a 20 ps hold margin on the
  router's extraction, and the rounds that mended one port path padded
  about 1,000 scan inputs. Hold is now repaired only in the pass on
  sign-off's extraction, which aims at 5 ps (``a5995a7``).
- The tile's final SPEF, its Liberty views, flat timing and the hand-off
  read the router's extraction, 40.2 pF in all against OpenRCX's 36.3 pF.
  The routed tile is now extracted by OpenRCX, whose SPEF equals sign-off's
  SS parasitics line for line (``36031bc``). The view sessions report slack
  after reading the full constraints, because the view constraints leave
  the inputs' driving cells out. That omission made the top's SS view
  session read -6.3 ps of hold (on ``scan_in[8]`` in a replay of the
  session), where sign-off reads +25.7 ps. The written views are the same
  with either file.

2 Runs cluster-route-13 and -14
===============================

Run cluster-route-13 laid out the top with the first two changes on the
tile and synthesis of run final-1 (8 threads, 15 minutes), and the sign-off
command ran its grid, electrical, slack, routing and IR checks on it. Run
cluster-route-14 rebuilt both levels from a clean clone with all three
changes (tile-route-7, whose DEF and netlist equal those of tile-route-6),
and the sign-off command ran every check on the top. Its ``levels`` and
``record`` checks failed there because the tile's own sign-off had not
judged the new tile GDS in that folder, and the top's power then left the
tiles out (6.9 mW). The table compares the top's sign-off figures.

=================================  ================  ================  ================
Figure                             cluster-route-12  cluster-route-13  cluster-route-14
=================================  ================  ================  ================
Setup WNS at SS                    +53.7 ps          +69.9 ps          +84.9 ps
Hold WNS at FF                     +11.5 ps          +9.4 ps           +7.0 ps
Static IR drop, worst rail         1.03%             0.72%             n/a (no tiles)
Hold buffers after routing         1,010             299               0
Scan hold repair cells             1,037             53                31
Routed cells of the top            43,414            41,605            41,351
Wire length                        711,057 um        650,400 um        642,701 um
=================================  ================  ================  ================

The routing check, which runs the router's checker on fixed wires too,
passed on both runs with the drawn-on rails. The cell classes come from
``scripts/cell_classes.py`` on each routed DEF. In cluster-route-14 the
routed repair ran no round, since setup, limits and hold on the router's
extraction needed none, and hold on sign-off's extraction read +6.96 ps,
so the OpenRCX pass added nothing.

3 Run release-1
===============

Run release-1 is the release's whole sign-off, from a clean clone of
``ee16deb`` with an empty build folder:

.. code-block:: text

   git clone /work/main release && cd release && ln -s EMPTY_FOLDER build
   SIGNOFF_RECORD=1 SIGNOFF_CLUSTER_CORES=9 make signoff

It rebuilt the tile (run tile-route-8) and the top (run cluster-route-15)
in 169 and 1,144 seconds. Their DEF, netlist and SPEF equal those of runs
tile-route-7 and cluster-route-14 byte for byte, and the tile's DEF and
netlist equal those of tile-route-6. ``make reports`` ran beside the
sign-off once the top was built, and the tile's release run once the
tile's sign-off had passed. With both beside it, the top's sign-off step
was stopped by the kernel's out-of-memory killer after 816 seconds, with
half of its checks still running (a 10.8 GB process of the command). The
other steps ran to their end, and ``make signoff`` printed the lines
below after 64 minutes.

.. code-block:: text

   build-tile             pass    169 s
   signoff-tile           pass    868 s
   scan-tile              pass      5 s
   fourstate-tile         pass      2 s
   metrics-tile           pass     90 s
   power-tile             pass    202 s
   build-cluster          pass   1144 s
   signoff-cluster        FAIL    816 s
   scan-cluster           pass     23 s
   fourstate-cluster      pass    296 s
   flat-timing            pass    628 s
   overlap-cluster        pass      3 s
   metrics-cluster        pass    556 s
   power-cluster          pass    989 s
   signoff-tile: SIGNOFF PASS drp_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   signoff steps: 13 passed, 1 failed

The step's own command, ``signoff run signoff/drp_cluster.toml -j 9
--record``, then ran alone in the same checkout on the same layouts and
ended as below after 2,569 seconds.

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 40 s
   OPEN  macros       6 of 7 items passed, 433 s
   SIGNOFF OPEN drp_cluster (not signed off): 27 passed; open: placement, macros; not applicable: lock, frozen, antenna, faults, record

The table compares the top's sign-off with that of run final-1.

=====================================  ==================  ==================
Figure                                 cluster-route-12    cluster-route-15
=====================================  ==================  ==================
Verdict                                OPEN, 27 passed     OPEN, 27 passed
Open checks                            placement, macros   placement, macros
Setup WNS, worst corner and mode       +0.054 ns           +0.085 ns
Hold WNS, worst corner and mode        +0.011 ns           +0.007 ns
Port registers of ``clk`` at SS        14.4 ps             6.0 ps
Static IR drop, worst rail             1.03% (VSS)         0.72%
Power, full load                       54.4 mW             54.1 mW
Mutants, all and control               28 of 30, 19 of 20  28 of 30, 19 of 20
Lines and branches covered             99.1%, 99.2%        99.1%, 99.2%
Cells, synthesis and routed            26,108, 43,414      26,368, 41,351
Cell area                              8,169.6 um2         8,066.5 um2
Wire length                            711,057 um          642,701 um
Die area (goal 114,350 um2)            114,344.5 um2       114,344.5 um2
=====================================  ==================  ==================

Synthesis of the top read the tile's new SS view, and its cell count rose
by 260. DRC ran the deck on 236 of the die's 1,176 windows with no
violation, and the surviving mutants are 6, 15 and 91 as before. The
``record`` check wrote the top's 19 figures to ``runs/signoff.csv``.

``lock`` is not applicable in a clean clone, which has no locked limits
beside it, and ``signoff lock`` in the repository passes. The tile's
sign-off gave setup +0.041 ns at SS, hold +0.010 ns at FF, IR 0.26%,
5.91 mW, 30 of 30 and 20 of 20 mutants, and 100% of lines and branches,
with a die of 12,494.8 um2 against its goal of 12,495, as in run final-1.

4 Release verdicts
==================

``signoff run --release`` ran on each level in the same checkout, each
with its own output folder.

===============  =================================================  ==================
Level            Verdict                                            Time
===============  =================================================  ==================
``drp_tile``     SIGNOFF PASS, 27 passed                            23 minutes, 4 jobs
``drp_cluster``  SIGNOFF FAIL, 28 passed, failed placement, macros  63 minutes, 6 jobs
===============  =================================================  ==================

The tile's release run counts the ``record`` check, which compares the
figures with ``runs/signoff.csv``, as its 27th. The top's release run
fails because a release allows no pending row, and the two ``tool:`` rows
are its only failures.

5 Own checks and reports
========================

The project's own checks in run release-1 gave the figures below.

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

``make reports`` (50 minutes on 3 threads, beside the sign-off) met every
target, and ``make handoff`` then copied both levels and wrote the
manifest of 67 files. Its tables give the figures below.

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
1.25 because the static drop is linear in the load current.

6 Not checked or open
=====================

- The two ``tool:`` rows stay open (``signoff/pending``), and the top's
  release run fails on them.
- The top's sign-off step of ``make signoff`` was killed for memory and
  run again alone. Its figures come from that second run, on the same
  layouts in the same checkout.
- Cluster mutant 15 survives (``mutants_cluster.rst``, section 8), and 6
  and 91 are proved equal by the project's own scripts, which the command
  does not read.
- The four-state run seeds 24 handshake registers, and the two
  falling-edge flops start unknown.
- In a clean build, ``make signoff`` leaves out the tile's routed picture,
  because ``tile-picture`` decides on it when make reads the makefile,
  before the tile is routed. ``make tile-picture`` drew it afterwards.
  Commit ``7ff3da9``, after the release, draws it in the same call.
- The DRC deck ran on a drawn sample of the top's windows, not the whole
  die, as in every earlier sign-off of the top.
