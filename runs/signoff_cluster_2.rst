.. ==========================================================================
.. signoff_cluster_2.rst : the top's whole sign-off run on cluster-route-10
.. ==========================================================================

=============================
Sign-off of cluster-route-10
=============================

1 Run
=====

``signoff run signoff/drp_cluster.toml --record -j 6`` on the layout of run
cluster-route-10 (``runs/cluster_route_7.rst``), built in a folder of its
own with the committed scripts of commit ``db6abe2`` and then copied into
``build/drp_cluster``. The tile's views and GDS are those of run
tile-route-5, whose own whole run passes (``runs/tile_route_5.rst``). The
run took 59 minutes.

2 Results
=========

The command printed the lines below, with long lines cut at 200 characters.

.. code-block:: text

   signoff 1.6d: drp_cluster (block, asap7); logs in /var/cache/drp/build/signoff/drp_cluster
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
           note: cells inside drp_tile are not counted
   OPEN  placement    3 of 4 items passed, 34 s
           fail legal: check_placement: overlap (17851): g_tile[0].u_tile (drp_tile) overlaps FILLER_413_2069 (DECAPx10_ASAP7_75t_L), g_tile[1].u_tile (drp_tile) overlaps _35526_ (OA332x1_ASAP7_75t_R) an
   PASS  structure    7 of 7 items passed, 41 s
           note: latches that are listed: 24
   PASS  design       14 of 14 items passed, 73 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 130 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  crossings    6 of 6 items passed, 314 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   OPEN  macros       6 of 7 items passed, 372 s
           fail overlap: 119588 overlaps: g_tile[0].u_tile and FILLER_209_1057 at (59.238, 58.59), g_tile[0].u_tile and FILLER_209_1079 at (60.426, 58.59), g_tile[0].u_tile and FILLER_209_1101 at (61.614
   PASS  rtl          6 of 6 items passed, 372 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  parasitics   3 of 3 items passed, 390 s
   PASS  electrical   13 of 13 items passed, 390 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 398 s
           note: timed by the project's Liberty views as given, not flat: drp_tile
   PASS  corners      11 of 11 items passed, 400 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  bench        15 of 15 items passed, 490 s
   PASS  routing      6 of 6 items passed, 696 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          7 of 7 items passed, 821 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: drp_tile
   PASS  exceptions   3 of 3 items passed, 996 s
   PASS  constrained  19 of 19 items passed, 997 s
           note: timed by set_max_delay alone, with no port budget: fab_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 997 s
           note: 8 listed registers are not held to the mean arrival
   PASS  sdc          23 of 23 items passed, 998 s
   PASS  power        4 of 4 items passed, 1001 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each drp_tile counts with the 5.906 mW of its own run
   PASS  coverage     3 of 3 items passed, 1067 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  ir           2 of 2 items passed, 1196 s
           note: static, with ideal supplies: VDD at the 162 points of power.sources; VSS at the 162 points of power.sources
   PASS  gatesim      22 of 22 items passed, 1265 s
   PASS  mutants      2 of 2 items passed, 3356 s
           note: survivor 6 (all): rtl/tile/drp_stc.sv:135: '~program_change' stuck at 1 in 'running & ~next_legal & ~program_change', in the logic of g_tile[1].u_tile.u_loader.transition_error
           note: survivor 16 (all): rtl/cluster/drp_dispatch_node.sv:317: 'nonempty_q || (|main_valid_next)' stuck at 1, in the logic of g_tile[7].u_node.waiting_next
           note: survivor 22 (all): rtl/common/drp_reset_sync.sv:17: u_reset_control.u_core_pin_seen.stage1 stuck at 1
           note: survivor 27 (all): rtl/tile/drp_stc.sv:143: bit 4 of a constant inverted in 'if (!rst_n) begin', in the logic of g_tile[3].u_tile.u_stc.fetch_select (Yosys's $mux, pin A, bit 4 of 12)
           note: control: set aside by rule, without proof, and redrawn: 94. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 91 (control): rtl/cluster/drp_dispatch_node.sv:66: g_tile[4].u_node.rst_n_q stuck at 1 in '!rst_n_q', in the logic of g_tile[4].u_node.node_reset
           note: survivor 92 (control): rtl/tile/drp_bank.sv:36: g_tile[0].u_tile.g_row[2].u_row.u_me.u_bank.byte_enable[6] stuck at 1 as the condition of 'word[8*lane +: 8] <= write_data[8*lane +: 8];',
           note: survivor 93 (control): rtl/tile/drp_stc.sv:178: g_tile[4].u_tile.u_stc.program_change stuck at 0 in 'program_change | transition_error', in the logic of g_tile[4].u_tile.u_stc.execute_co
           note: survivor 98 (control): rtl/cluster/drp_merger.sv:46: u_merger.active inverted as the condition of 'active ? head_complete : (head_complete && (head_last || other_complete))', in the logi
           note: survivor 100 (control): rtl/tile/drp_me.sv:203: g_tile[5].u_tile.g_row[2].u_row.u_me.element_enable stuck at 1
   PASS  drc          3 of 3 items passed, 3529 s
           note: the deck ran on 236 of the die's 1176 windows; --seed draws others
           note: 211059 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_line_rate_pct=100 bench_cycles=3875 bench_frame_rate_pct_64=100 bench_frame_rate_pct_128=70.8 bench_frame_rate_pct_1500=41.33 bench_frame_rate_pct_9000=40.89 synth_cells=26384 die_area_
   SIGNOFF OPEN drp_cluster (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, faults, record

3 Findings
==========

The verdict is SIGNOFF OPEN, with 28 checks passed and the two items of
``signoff/pending`` open. Against the run on cluster-route-5, the clock
check now passes (the port registers of ``clk`` lie within 23.2 ps of their
mean at SS, against 58.8 ps), and so does the electrical check, with a
buffer at every switching port. Setup is +22.3 ps at SS and hold +5.8 ps at
FF, in both modes. Power is 54.3 mW, each tile counted with the 5.906 mW of
its own run, and IR drop 0.72% against the top's share of 1.8%, with the
162 VDD and 162 VSS points of the bumps as the only sources. Mutants (26 of
30 random, 15 of 20 control) and coverage (99.1% of lines, 99.2% of
branches) are those of the earlier run, on the same RTL and bench.

The two open items, ``macros:overlap`` and ``placement:legal``, take each
tile as its bounding box, so the top's cells in the notches count as
overlaps (119,588 and 17,851 here). The notches are where the
specification places the dispatch nodes, so both rows keep their reason,
which starts with ``tool:``. ``make overlap-cluster`` finds none of the
165,795 cells of this layout on any tile's L.

DRC ran on 236 of the die's 1,176 windows, as the command draws them. The
rest of the die was not checked by the deck.
