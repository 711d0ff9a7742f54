.. ==========================================================================
.. signoff_cluster_1.rst : the whole sign-off run of the top
.. ==========================================================================

============================
Sign-off of cluster-route-5
============================

1 Run
=====

``signoff run signoff/drp_cluster.toml -D top=FOLDER --record -j 6`` on the
layout of run cluster-route-5 (``runs/cluster_route_1.rst``), built in a
folder of its own with the committed scripts of commit ``8988942`` and then
copied into ``build/drp_cluster``. The tile's views and GDS are those of run
tile-route-5, whose own whole run passes (``runs/tile_route_5.rst``).

2 Results
=========

The command printed the lines below for the checks that ran.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
           note: cells inside drp_tile are not counted
   OPEN  placement    3 of 4 items passed, 37 s
           fail legal: check_placement: overlap (18055): g_tile[0].u_tile (drp_tile) overlaps FILLER_413_2069 (DECAPx10_ASAP7_75t_L), g_tile[1].u_tile...
   PASS  structure    7 of 7 items passed, 40 s
           note: latches that are listed: 24
   PASS  design       14 of 14 items passed, 73 s
   PASS  crossings    6 of 6 items passed, 106 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 137 s
   PASS  parasitics   3 of 3 items passed, 515 s
   FAIL  electrical   12 of 13 items passed, 516 s
           fail port_buffers: 6 ports meet logic with no buffer or pad between: fab_rst_n, scan_out[0], scan_out[2], scan_out[3], scan_out[6] and 1 more
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 521 s
           note: timed by the project's Liberty views as given, not flat: drp_tile
   PASS  corners      11 of 11 items passed, 524 s
           note: one set of RC rules serves the slow and the fast corner
   OPEN  macros       6 of 7 items passed, 559 s
           fail overlap: 121146 overlaps: g_tile[0].u_tile and FILLER_209_1057 at (59.238, 58.59), g_tile[0].u_tile and FILLER_209_1079 at (60.426, 58...
   PASS  equiv        6 of 6 items passed, 560 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  rtl          6 of 6 items passed, 576 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  bench        15 of 15 items passed, 624 s
   PASS  coverage     3 of 3 items passed, 844 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        4 of 4 items passed, 855 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each drp_tile counts with the 5.906 mW of its own run
   PASS  lvs          7 of 7 items passed, 927 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: drp_tile
   PASS  ir           2 of 2 items passed, 1031 s
           note: static, with ideal supplies: VDD at the 162 points of power.sources; VSS at the 162 points of power.sources
   PASS  exceptions   3 of 3 items passed, 1064 s
   FAIL  clocks       13 of 16 items passed, 1064 s
           fail port_skew/func/SS/clk: 0.10283 ns (at most 0.0588), g_tile[0].u_node.cfg_error$_DFF_P_/CLK at 0.521, mean 0.4182; 2 of 13 port registe...
           fail port_skew/func/TT/clk: 0.094984 ns (at most 0.0588), g_tile[0].u_node.cfg_error$_DFF_P_/CLK at 0.4056, mean 0.3106; 2 of 13 port regis...
           fail port_skew/func/FF/clk: 0.089182 ns (at most 0.0588), g_tile[0].u_node.cfg_error$_DFF_P_/CLK at 0.3404, mean 0.2512; 1 of 13 port regis...
           note: 8 listed registers are not held to the mean arrival
   PASS  constrained  19 of 19 items passed, 1064 s
           note: timed by set_max_delay alone, with no port budget: fab_rst_n, rst_n
   PASS  sdc          23 of 23 items passed, 1065 s
   PASS  routing      6 of 6 items passed, 1125 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      22 of 22 items passed, 1353 s
   PASS  mutants      2 of 2 items passed, 3428 s
           note: survivor 6 (all): rtl/tile/drp_stc.sv:135: '~program_change' stuck at 1 in 'running & ~next_legal & ~program_change', in the logic of...
           note: survivor 16 (all): rtl/cluster/drp_dispatch_node.sv:317: 'nonempty_q || (|main_valid_next)' stuck at 1, in the logic of g_tile[7].u_n...
           note: survivor 22 (all): rtl/common/drp_reset_sync.sv:17: u_reset_control.u_core_pin_seen.stage1 stuck at 1
           note: survivor 27 (all): rtl/tile/drp_stc.sv:143: bit 4 of a constant inverted in 'if (!rst_n) begin', in the logic of g_tile[3].u_tile.u_s...
           note: control: set aside by rule, without proof, and redrawn: 94. Each changes only a RAM's idle pins, unused reads or order of words, or s...
           note: survivor 91 (control): rtl/cluster/drp_dispatch_node.sv:66: g_tile[4].u_node.rst_n_q stuck at 1 in '!rst_n_q', in the logic of g_tile...
           note: survivor 92 (control): rtl/tile/drp_bank.sv:36: g_tile[0].u_tile.g_row[2].u_row.u_me.u_bank.byte_enable[6] stuck at 1 as the conditio...
           note: survivor 93 (control): rtl/tile/drp_stc.sv:178: g_tile[4].u_tile.u_stc.program_change stuck at 0 in 'program_change | transition_erro...
           note: survivor 98 (control): rtl/cluster/drp_merger.sv:46: u_merger.active inverted as the condition of 'active ? head_complete : (head_com...
           note: survivor 100 (control): rtl/tile/drp_me.sv:203: g_tile[5].u_tile.g_row[2].u_row.u_me.element_enable stuck at 1
   PASS  drc          3 of 3 items passed, 3628 s
           note: the deck ran on 236 of the die's 1176 windows; --seed draws others
           note: 204116 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_line_rate_pct=100 bench_cycles=3875 bench_frame_rate_pct_64=100 bench_frame_rate_pct_128=70.8 bench_frame_rate_pct_1500=41.33 bench_...
   SIGNOFF FAIL drp_cluster (not signed off): 26 passed; failed: clocks, electrical; open: placement, macros; not applicable: frozen, antenna, faults,...

3 Findings
==========

The verdict is SIGNOFF FAIL. 26 checks pass, among them equivalence with
synthesis and with the RTL, crossings, slack at SS, TT and FF in both modes
(worst setup +72.5 ps, hold +5.7 ps), the constraints, gate-level
simulation, mutants (26 of 30 random, 15 of 20 control), coverage (99.1% of
lines, 99.2% of branches), power (54.3 mW, each tile counted with the
5.906 mW of its own run), IR (0.84% against the top's share of 1.8%, with
the 162 VDD and 162 VSS points of the bumps as the only sources), routing,
DRC on 236 of the die's 1,176 windows, LVS as the command runs it, and the
levels check, which reads the tile's passing run.

Four items fail, and each stands in ``signoff/pending`` with its figure.
The rows for ``clocks`` and ``electrical`` were entered after the run had
read the pending list, so the run printed them as failed rather than open.
The run was not repeated.

- ``clocks``. The ``cfg_error`` registers of the two outer dispatch nodes
  arrive 102.8 ps behind the mean clock arrival at SS (limit 58.8 ps). They
  sit in the side pockets, furthest from the clock pin.
- ``electrical``. Six ports meet logic with no buffer, namely ``fab_rst_n``,
  whose only load is a synchronizer's first stage, and scan outputs that
  tile pins drive straight. The port buffer script covers inputs that reach
  logic only.
- ``macros`` and ``placement``. Both take each tile as its bounding box, so
  the top's cells in the notches count as overlaps. The notches are where
  the specification places the dispatch nodes, so these rows are faults of
  the command. ``make overlap-cluster`` finds no cell on any tile's L (0 of
  167,169).
