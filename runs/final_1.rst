.. ==========================================================================
.. final_1.rst : integration runs and the whole run from a clean checkout
.. ==========================================================================

================================================
Runs cluster-integration-1 and -2, and final-1
================================================

1 Integration runs
==================

The reset handshake fix (``65132c4``, ``668e611``), the scan-enable tree
and scan order of runs cluster-cells-1 to -3, and the final timing on
sign-off's extraction of run cluster-route-11 were first laid out together
in a clean clone of ``ce6ed52`` (8 threads). The tile rebuilt in 2 minutes
with a DEF, netlist, SPEF and fast view byte-identical to those of run
tile-route-5, and the top took 17 minutes. The sign-off command ran every
check but lock, coverage, mutants, DRC and the record on the layout.

Run cluster-integration-1 (``ce6ed52``) passed 21 checks, with setup
+0.073 ns and hold +0.006 ns, and left only the two ``tool:`` rows open.
``make scan-cluster`` failed on chain 11:

.. code-block:: text

   chain 11  FAIL   2497 flops, inverting: 8185 of 16223 bits wrong, first at bit 0; pattern seen after 2496 cycles, inverted
   scan shift: 11 of 12 chains pass, 18720 cycles

The two falling-edge flops that ``668e611`` adds sat inside the chain of
``fab_clk`` flops, where each copies its rising-edge neighbour in the same
shift cycle. The reorder now puts them at the head of the chain
(``ede6b4d``). Run cluster-integration-2 (the same clone with that change)
shifted all 12 chains, and the sign-off command failed two checks:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 234 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_keep[24]
   FAIL  clocks       14 of 16 items passed, 697 s
           fail port_skew/func/SS/clk: 0.079303 ns (at most 0.0588), g_tile[4].u_ingress.g_slot[0].keep_q[7]$_DFF_P_/CLK at 0.4753, mean 0.396; 3 of 11 port registers over

``rx_keep[24]`` had been read by one buffer before the port script ran, so
the script added none and left that buffer free, and setup repair replaced
it by four repeaters with logic on the port. Such a buffer, and a buffer or
tie that drives an output, is now kept as placed (``55a2269``). The heads
of chains 8 to 10 were taken nearest their ports within 20 ps at FF of the
status registers, and one under a clock gate drifted 79 ps after the mean
at SS once routed. The ends are now taken from plain clock branches first,
then by arrival, then by distance (``3fcc7f2``, ``b7ca364``). A first clean
run at ``55a2269`` stopped in the tree stage (ODB-0370), because the kept
buffers included those on the scan outputs, which the reorder rewires, and
these stay free (``3fcc7f2``). A second at ``3fcc7f2`` was stopped after
its tree stage, whose chain heads were still registers behind a clock
gate.

2 Run final-1
=============

Run final-1 is the whole sign-off from a clean clone of ``b7ca364`` with an
empty build folder:

.. code-block:: text

   git clone /work/main final && cd final && ln -s EMPTY_FOLDER build
   SIGNOFF_RECORD=1 SIGNOFF_CLUSTER_CORES=9 make signoff

It rebuilt the tile (run tile-route-6) and the top (run cluster-route-12),
ran the sign-off command on each with ``--record``, and ran the project's
own checks beside them. It took 60.5 minutes and printed the lines below.

.. code-block:: text

   build-tile             pass    124 s
   signoff-tile           pass    703 s
   scan-tile              pass      4 s
   fourstate-tile         pass      1 s
   metrics-tile           pass     69 s
   power-tile             pass    155 s
   build-cluster          pass   1016 s
   signoff-cluster        pass   2492 s
   scan-cluster           pass     20 s
   fourstate-cluster      pass    208 s
   flat-timing            FAIL    416 s
   overlap-cluster        pass      3 s
   metrics-cluster        pass    515 s
   power-cluster          pass    790 s
   signoff-tile: SIGNOFF PASS drp_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   signoff-cluster: SIGNOFF OPEN drp_cluster (not signed off): 27 passed; open: placement, macros; not applicable: lock, frozen, antenna, faults, record
   signoff steps: 13 passed, 1 failed

``flat-timing`` met setup and hold in every session and failed each one on
four unconstrained endpoints against three accepted. The fourth is the D
pin of ``u_reset_control.core_pin_falling_stage1``, the first stage of the
new falling-edge sampler, which like the other three reset synchronizers is
timed by ``set_max_delay`` alone. The accepted count became four
(``c314ab1``), and ``make flat-timing`` in the same checkout with that
change passed every session. The tile's layout is byte-identical to run
tile-route-5's. ``lock`` is not applicable in a clean clone, which has no
locked limits beside it, and ``signoff lock`` in the repository passes.

The table compares the top's sign-off with that of run cluster-route-10,
in the figures recorded in ``runs/signoff.csv``.

=====================================  ==================  ==================
Figure                                 cluster-route-10    cluster-route-12
=====================================  ==================  ==================
Verdict                                OPEN, 28 passed     OPEN, 27 passed
Open checks                            placement, macros   placement, macros
Setup WNS, worst corner and mode       +0.022 ns           +0.054 ns
Hold WNS, worst corner and mode        +0.006 ns           +0.011 ns
Port registers of ``clk`` at SS        23.2 ps             14.4 ps
Static IR drop, worst rail             0.72%               1.03% (VSS)
Power, full load                       54.3 mW             54.4 mW
Mutants, all and control               26 of 30, 15 of 20  28 of 30, 19 of 20
Lines and branches covered             99.1%, 99.2%        99.1%, 99.2%
Cells, synthesis and routed            26,384, 44,774      26,108, 43,414
Cell area                              8,362.8 um2         8,169.6 um2
Die area (goal 114,350 um2)            114,344.5 um2       114,344.5 um2
=====================================  ==================  ==================

The 28 checks of cluster-route-10 counted ``lock``, which a clean clone
leaves as not applicable. DRC ran the deck on 236 of the die's 1,176
windows, as before, with no violation. The tile's sign-off gave setup
+0.041 ns, hold +0.010 ns, IR 0.26%, 5.91 mW, 30 of 30 and 20 of 20
mutants, and 100% of lines and branches, with a die of 12,494.8 um2
against its goal of 12,495.

3 Own checks
============

The project's own checks on the same layouts gave the figures below.

==========================  ====================================================
Check                       Result
==========================  ====================================================
``make scan-cluster``       12 of 12 chains shift, chain 11 led by the two
                            falling-edge flops
``make flat-timing``        setup +0.042 ns at SS, hold +0.010 ns at FF, +0.072
                            ns into and +0.014 ns out of the tiles at FF, both
                            modes (``c314ab1``)
``make overlap-cluster``    0 of 167,281 cells on an L, no two Ls overlapping,
                            no L past the die edge
``make metrics-cluster``    99.51% of flops gated, SLVT 3.47% of the cluster's
                            275,166 cells and 2.24% of the top's
``make power-cluster``      57.09 mW at full load, idle 4.66%, two tiles 20.56%
``make fourstate-*``        pass on RTL and netlists, the top from ten seeds
==========================  ====================================================

``make reports`` (41 minutes on 3 threads, beside the top's sign-off) met
every target, and ``make handoff`` then copied both levels and wrote the
manifest of 67 files. The static drop that a tile's cells see, tile and
top added, is 6.09 mV on VDD and 6.28 mV on VSS at full load, which scales
to 1.09% and 1.12% at 1.25 times full-load power, against 3% per rail.

4 Not checked or open
=====================

- The two ``tool:`` rows stay open (``signoff/pending``).
- Cluster mutant 15 survives (``mutants_cluster.rst``, section 8), and 6
  and 91 are proved equal by the project's own scripts, which the command
  does not read.
- Scan hold repair came to 1,037 buffers in cluster-route-12, against 32 in
  cluster-cells-3. All but 27 were kept by the repair after detailed
  routing, whose 20 ps of hold margin on the router's extraction covers
  about 10,000 scan inputs that sit between 8 and 20 ps. In cluster-cells-3
  the worst end was +5.7 ps, the first round was taken back and nothing was
  kept. In cluster-route-12 the worst end was an input port path
  (``rx_data[129]`` to ``u_rx_fifo.g_slot[1].data[129]``, -0.116 ps), and
  each round that raised it was kept with the padding it added elsewhere.
  Why that end read 29 ps lower at global route than in cluster-cells-3 is
  not traced. Leaving hold to the pass on sign-off's extraction, or a 5 ps
  margin in the first repair, is the change to try, and neither was run.
- The static drop of the top rose from 0.72% to 1.03%, inside the top's
  1.8%. The pocket rows end 1.08 um short of the notch edge, and the last
  M5 straps of the pocket lie just past the rail ends, so every pocket row
  ends in a 5.1 to 5.3 um stub of M1 and M2 fed from one side. The tree
  placed ``clkbuf_leaf_8_clk`` (BUFx16f) at the tip of one, where its clock
  current gives 3.7 mV along the stub in every workload. The grid is the
  same as in cluster-route-10, where the worst node was a tile pin. The
  sign-off's solver with the stubs joined to the straps, or with the buffer
  4.6 um to the left, reads 0.72% again. Neither change is made.
- The top's Liberty view at SS reports a hold of -6.3 ps in its own
  session, which reads the ports without their driving cell, while
  sign-off reads +25.7 ps at SS. It was not traced.
- The four-state run seeds 24 handshake registers, and the two new
  falling-edge flops start unknown.
