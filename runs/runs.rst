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
corner, both in ns, and TNS is the setup TNS in ns. Runs before the clock
tree use ideal clocks. The commit is the one whose RTL and scripts the run
read, and a ``+`` marks a run made with a change that the next commit holds.

=============  ======  ============  =======  ======  =======  ========  =====  ==========  =============
Run            Level   Stage         WNS      TNS     Hold     Overflow  DRC    Area (um2)  Commit
=============  ======  ============  =======  ======  =======  ========  =====  ==========  =============
tile-place-1   tile    global place  +0.038   0.000   -0.034   n/a       n/a    4,397.6     ``eb75217``
tile-cts-1     tile    clock tree    -0.065   -0.121  -0.049   n/a       n/a    not kept    before ``d4cfddb``
tile-route-1   tile    routed, GDS   +0.007   0.000   +0.007   0         0      4,592.3     ``d4cfddb``
tile-place-2   tile    global place  +0.077   0.000   -0.045   n/a       n/a    5,255.5     ``8d78ad4``
tile-route-2   tile    routed, GDS   -0.008   -0.111  +0.011   1 track   0      5,441.8     ``8d78ad4``
cluster-pl-1   top     global place  +0.065   0.000   n/a      3,786     n/a    8,055.8     ``b5845c8``
tile-route-3   tile    routed, GDS   +0.016   0.000   -0.005   n/a       0      5,414.3     ``3cfa34d`` +
tile-route-4   tile    routed, GDS   +0.043   0.000   +0.011   n/a       0      5,421.7     ``acc2f98``
tile-route-5   tile    sign-off      +0.041   0.000   +0.010   n/a       0      5,412.8     ``020ebc7``
cluster-pl-2   top     global place  -0.038   -0.051  n/a      3,294     n/a    8,105.9     ``37d2f0a``
cluster-pl-3   top     global place  +0.007   0.000   n/a      3,774     n/a    not kept    ``37d2f0a`` +
cluster-pl-4   top     global place  +0.033   0.000   n/a      2,370     n/a    8,054.9     ``210afed``
cluster-cts-1  top     clock tree    -0.074   -0.074  +0.002   stopped   n/a    9,121.7     ``210afed``
cluster-cts-2  top     clock tree    +0.018   0.000   +0.005   32,189    n/a    9,065.5     ``d54697e``
cluster-cts-3  top     global route  -0.412   -29.2   -0.052   6,846     n/a    8,971.9     ``d54697e`` +
cluster-cts-4  top     global route  -0.088   -0.488  +0.004   750       n/a    not kept    ``bb10e5f``
cluster-cts-5  top     global route  -0.069   -0.074  -0.000   587       n/a    not kept    ``bb10e5f``
cluster-rt-1   top     routed        +0.060   0.000   -0.004   3,674     160    8,688.4     ``020ebc7``
cluster-rt-2   top     routed        +0.080   0.000   +0.009   520       0      8,898.9     ``1f2bae9``
cluster-rt-3   top     routed        +0.035   0.000   +0.009   1,769     0      8,532.1     ``4390b25``
cluster-rt-4   top     sign-off      +0.000   0.000   +0.008   1,546     0      8,335.0     ``5f92050``
cluster-rt-5   top     sign-off      +0.086   0.000   +0.009   1,207     0      8,289.4     ``8988942``
cluster-rt-7   top     routed        +0.000   0.000   +0.008   n/a       0      8,237.4     ``2cac2df`` +
cluster-rt-8   top     routed        +0.041   0.000   +0.006   n/a       0      8,291.2     ``2cac2df`` +
cluster-rt-9   top     routed        +0.031   0.000   +0.006   1,913     0      8,278.1     ``2cac2df`` +
cluster-rt-10  top     sign-off      +0.031   0.000   +0.015   1,913     0      8,362.8     ``db6abe2``
cluster-rt-11  top     routed        +0.016   0.000   +0.006   1,913     0      8,362.8     ``430891c``
cluster-cl-1   top     routed        +0.069   0.000   +0.001   2,100     0      7,986.9     ``db6abe2`` +
cluster-cl-2   top     routed        +0.062   0.000   +0.005   716       0      7,961.5     ``f972585``
cluster-cl-3   top     routed        +0.067   0.000   +0.005   882       0      8,108.2     ``c9b7a8f``
cluster-it-1   top     routed        +0.067   0.000   +0.006   n/a       0      8,118.5     ``ce6ed52``
cluster-it-2   top     routed        +0.066   0.000   +0.009   n/a       0      8,265.2     ``ce6ed52`` +
tile-route-6   tile    sign-off      +0.041   0.000   +0.010   n/a       0      5,412.8     ``b7ca364``
cluster-rt-12  top     sign-off      +0.048   0.000   +0.011   92        0      8,169.6     ``b7ca364``
cluster-rt-13  top     routed        +0.070   0.000   +0.009   n/a       0      8,076.5     ``416a361`` +
cluster-rt-14  top     sign-off      +0.085   0.000   +0.007   n/a       0      8,066.5     ``416a361`` +
tile-route-8   tile    sign-off      +0.041   0.000   +0.010   n/a       0      5,412.8     ``ee16deb``
cluster-rt-15  top     sign-off      +0.085   0.000   +0.007   n/a       0      8,066.5     ``ee16deb``
tile-route-9   tile    sign-off      +0.041   0.000   +0.010   n/a       0      5,412.8     ``6ae63ba``
cluster-rt-16  top     sign-off      +0.085   0.000   +0.007   n/a       0      8,066.5     ``6ae63ba``
eco1-1         top     routed        +0.085   0.000   +0.007   n/a       0      8,066       ``f529719``
eco1-2         top     routed        +0.085   0.000   +0.007   n/a       0      8,066       ``54081a7``
tile-route-10  tile    sign-off      +0.041   0.000   +0.010   n/a       0      5,412.8     ``0cd1cf1``
eco1-3         top     sign-off      +0.085   0.000   +0.007   n/a       0      8,066       ``0cd1cf1``
tile-route-11  tile    sign-off      +0.041   0.000   +0.010   n/a       0      5,412.8     ``ffcb1a5``
eco1-4         top     routed        +0.080   0.000   +0.007   n/a       0      not kept    ``e0ba185``
eco1-5         top     sign-off      +0.085   0.000   +0.007   n/a       0      8,074.3     ``818d057``
=============  ======  ============  =======  ======  =======  ========  =====  ==========  =============

2 Records
=========

Each record below gives one run or a group of runs.

==========================  ===================================================
Record                      Runs and content
==========================  ===================================================
``tile_place_1.rst``        the first placement of the L-shaped tile
``tile_route_1.rst``        the clock tree and routing of the tile, after a
                            first tree that missed setup at the root gate and
                            hold on the scan chains
``tile_route_2.rst``        the tile at 12 contexts on its larger outline
``cluster_place_1.rst``     the top through global placement on the views of
                            the tile at 12 contexts
``tile_route_3.rst``        runs tile-route-3 and -4, the input paths of the
                            tile between setup at SS and hold at FF
``tile_route_5.rst``        the tile at its frozen outline, with the sign-off
                            run that passes
``cluster_route_1.rst``     runs cluster-pl-2 to cluster-route-6, the top from
                            placement to a clean route (cluster-rt-N in
                            section 1)
``signoff_cluster_1.rst``   the whole sign-off run of the top on run
                            cluster-route-5
``cluster_route_7.rst``     runs cluster-route-7 to -10, a buffer at every
                            port and the top's port registers in the centre
                            pocket
``signoff_cluster_2.rst``   the whole sign-off run of the top on run
                            cluster-route-10
``hold_correlation.rst``    run cluster-route-11, the cause of the gap in hold
                            between the top's final timing and sign-off, and
                            the final timing and routed hold repair on
                            sign-off's extraction
``cluster_cells.rst``       runs cluster-cells-1 to -3 (cluster-cl-N in
                            section 1), the top's cells by class, with the scan
                            enable's tree and the scan order cut to what they
                            need
``mutants_tile.rst``        the test that answers the surviving mutant of the
                            tile bench, and the context switch timer
``mutants_cluster.rst``     the tests and proofs that answer the surviving
                            mutants of the cluster bench
``handoff_reports.rst``     power, IR per rail and timing in both modes for
                            the hand-off
``final_1.rst``             runs cluster-integration-1 and -2 (cluster-it-N in
                            section 1), and run final-1, the whole sign-off
                            from a clean checkout that rebuilt the tile
                            (tile-route-6) and the top (cluster-route-12)
``release_1.rst``           runs cluster-route-13 and -14 (cluster-rt-N in
                            section 1), the last fixes, and run release-1, the
                            release's whole sign-off from a clean checkout
                            (tile-route-8, cluster-route-15) of release 1.0,
                            commit ``ee16deb``
``overlap_layer.rst``       the tile's L on a declared OVERLAP layer, judged on
                            release-1's routed top
``reset_powerup.rst``       the formal check of the reset handshake from every
                            power-up value, for release 1.1 and for ECO 1
                            (section 10)
``release_1_1.rst``         run release-1.1, the whole sign-off of release 1.1,
                            commit ``6ae63ba``, from a clean checkout
                            (tile-route-9, cluster-route-16)
``eco_1.rst``               ECO 1 on release 1.1's routed top: runs eco1-1 and
                            eco1-2 of the stage, and run eco1-3, the ECO's
                            whole sign-off with the tile's own run
                            (tile-route-10); runs eco1-4 and eco1-5 with the
                            empty-word patch and the duty-limit constraints,
                            and eco1-5's sign-off (tile-route-11)
``legality.rst``            the own legality check of the top, its cases, and
                            runs legal-1 to legal-5 on both routed tops
``eco1_reset_sim.rst``      the power-up simulation of ECO 1, its close
                            pulses, the replayed traces and the bench patch
==========================  ===================================================
