.. ==========================================================================
.. cluster_cells.rst : the top's cells by class, and two classes cut
.. ==========================================================================

=====================================
Runs cluster-cells-1 to -3
=====================================

1 Runs
======

The routed top of run cluster-route-10 has 26,384 cells at synthesis and
44,774 after layout. Its instances were sorted by class, and the two
classes that a flow setting had inflated, the scan enable's tree and the
hold buffers on scan inputs, were cut at their cause. Each run below is
``make -f tools/cluster.mk cluster-final CLUSTER_THREADS=4`` on a copy of
``build/drp_cluster`` in ``/var/cache/drp/cells``, made by ``cp -a``, with
make's ``-o`` on the copy's synthesized netlist. The netlist of
cluster-route-10 was therefore kept, and placement and every stage after
it ran again. The tile's views are those of run tile-route-5. The runs and
their scripts are these.

==================  ======================================================
Run                 Scripts
==================  ======================================================
cluster-route-10    as recorded in ``cluster_route_7.rst`` (``db6abe2``)
cluster-cells-1     the enable's tree of ``47fa00f`` and the scan order
                    of ``fe5fb4e``, with the closing scripts of
                    ``db6abe2``, so that only these two changes differ
cluster-cells-2     the scripts of ``f972585``, with the tree of RVT
                    cells and the routed hold pass on sign-off's
                    extraction that ``430891c`` had added meanwhile
cluster-cells-3     leaves of at most 30 um and chain ends clocked with
                    the status registers (``c9b7a8f``)
==================  ======================================================

The classes come from ``scripts/cell_classes.py`` on each run's
``6_final.def``, with ``--synth`` the synthesized netlist and ``--placed``
the same run's DEF after global placement (``placed.def``, or
``3_3_place_gp.odb`` written as DEF). Sign-off timing is ``signoff run
signoff/drp_cluster.toml -D top=/var/cache/drp/cells/drp_cluster --only
timing --out /var/cache/drp/cells/so_timing -j 4``, run on cluster-cells-2
and -3. The whole sign-off run of cluster-route-10
(``signoff_cluster_2.rst``) gives the figures before.

2 Classes
=========

An instance that synthesis wrote is logic, a flop or latch, a clock gate or
a tie cell by its master. A repeater in the fan-out of ``scan_en`` belongs
to the enable's tree, and one between a clock port and the registers to the
clock tree, whatever its name. The other instances are placed by the name
that their step gave them: ``port_buffer_*`` and ``scan_out_buffer_*`` by
the port script, ``hold*`` by hold repair, ``load_slew*`` by the repair of
slew and load limits, and ``rebuffer*``, ``remap*`` and the like by setup
repair. Repair during timing-driven global placement names its buffers as
setup repair does, so repair cells that the placed DEF holds already form
a class of their own. A hold buffer counts as scan when every pin that it
reaches through repeaters is a scan input. The classes sum to every
component of the DEF, and the cells (all but taps, fill and tiles) to the
flow's own count. The script exits 1 when an instance fits no class. On
``tests/cases/cell_classes/unknown.def``, whose instance ``mystery_0`` no
step names, it fails and names it. Area is the LEF outline and leakage the
state-independent figure of the TT Liberty files.

3 Results
=========

The table gives the cells of each class, from ``scripts/cell_classes.py``.

========================  ==========  =======  =======  =======
Class                     cluster-    cells-1  cells-2  cells-3
                          route-10
========================  ==========  =======  =======  =======
Logic                     10,500      10,553   10,542   10,586
Flops and latches         15,314      15,314   15,314   15,314
Clock gates               166         166      166      166
Port buffers              448         448      448      448
Scan-enable tree          2,593       594      615      743
Clock tree                1,414       1,472    1,463    1,471
Placement buffering       6,950       6,717    6,649    6,480
Setup repair              1,227       1,874    1,614    2,009
Slew repair               657         500      512      558
Scan hold repair          2,114       49       54       32
Functional hold repair    3,391       2,648    2,405    3,560
Cells                     44,774      40,335   39,782   41,367
Taps                      7,046       7,046    7,046    7,046
Fill                      113,975     115,797  115,367  114,365
Tiles                     8           8        8        8
========================  ==========  =======  =======  =======

The next table gives their area and leakage, before (cluster-route-10) and
after (cluster-cells-3).

========================  ==========  ==========  ===========  ===========
Class                     Area (um2)  Area (um2)  Leakage TT   Leakage TT
                          before      after       before (uW)  after (uW)
========================  ==========  ==========  ===========  ===========
Logic                     1,184.4     1,185.3     5.975        6.116
Flops and latches         5,579.0     5,578.9     40.260       40.185
Clock gates               43.6        43.6        0.514        0.514
Port buffers              52.3        52.2        1.276        1.234
Scan-enable tree          255.5       95.1        0.917        0.232
Clock tree                199.5       215.1       5.242        5.710
Placement buffering       467.3       423.3       18.314       17.258
Setup repair              101.1       138.0       2.414        5.697
Slew repair               69.5        57.6        1.823        2.581
Scan hold repair          133.1       2.7         0.153        0.005
Functional hold repair    277.5       316.6       0.586        0.750
Cells                     8,362.8     8,108.2     77.474       80.284
Taps                      205.5       205.5       \-           \-
Fill                      24,687.8    24,942.4    \-           \-
========================  ==========  ==========  ===========  ===========

No tie cell is placed in any run. Sign-off's power check read 75.1 uW of
leakage for cluster-route-10, against 77.5 uW summed here from the
state-independent figures. Run cluster-cells-2 gave 7,961.5 um2 and
65.8 uW for its cells, and cluster-cells-1 7,986.9 um2 and 74.8 uW.

The table below gives the worst slack in ns of sign-off's timing group by
endpoint (scan inputs, other register inputs, and ports and tile pins),
from the ``sta.tsv`` of each mode and corner.

==================================  ================  ===============
Figure                              cluster-route-10  cluster-cells-3
==================================  ================  ===============
Setup, func, SS, worst              +0.022            +0.072
Setup, func, SS, scan inputs        +0.176            +0.280
Setup, func, SS, other registers    +0.097            +0.103
Setup, shift, SS, worst             +0.514            +0.566
Hold, func, FF, worst               +0.0058           +0.0055
Hold, func, FF, scan inputs         +0.0066           +0.0091
Hold, func, FF, other registers     +0.0058           +0.0055
Hold, shift, FF, worst              +0.0058           +0.0055
==================================  ================  ===============

The timing group passes on cluster-cells-3. The port registers of ``clk``
lie within 13.3 ps of their mean at SS (23.2 ps before), and no pin is at a
slew or capacitance limit, the worst being 306.6 ps of slew on a functional
flop's input at SS. The group printed the lines below.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 293 s
   PASS  electrical   13 of 13 items passed, 293 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 295 s
           note: timed by the project's Liberty views as given, not flat: drp_tile
   PASS  corners      11 of 11 items passed, 295 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  constrained  19 of 19 items passed, 708 s
           note: timed by set_max_delay alone, with no port budget: fab_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed, 708 s
   PASS  clocks       16 of 16 items passed, 708 s
           note: 8 listed registers are not held to the mean arrival
   PASS  sdc          23 of 23 items passed, 708 s
   SIGNOFF PARTIAL drp_cluster (not signed off): 8 passed; not run: lock, design, bench, ...

On cluster-cells-2 the same group failed ``electrical`` (two enable pins
at 335.2 ps of slew at SS) and ``clocks`` (status registers 68.4 ps after
the mean at SS, 8 of 13 port registers over), with setup +0.066 ns and
hold +0.0049 ns. Both are mended in cluster-cells-3 (section 4).

4 Causes and fixes
==================

Scan-enable tree. The scan flop swap puts 15,464 enable pins on ``scan_en``,
and timing-driven global placement, whose repair buffers for slew, load and
fanout as it goes, hung 6,924 repeaters on them. The stitch removed those,
put the loads into 15 um bins behind 129 BUFx4f leaves, and ran
``repair_design`` with a fifth of each limit in hand. A bin held about 120
loads of 1.17 fF, about 140 fF before any wire against the 147 fF that
BUFx4f keeps under its limit less the margin, so repair found 162 slew and
79 capacitance violations and split the bins into chains of BUFx2 and BUFx3
up to 23 levels deep, with 2,568 buffers in 157 nets and 2,464 of them on
the enable (log of ``3_3_place_gp``). Neither Liberty nor the SDC sets a
fanout limit, and the enable is a constant in both modes of the flow's SDC,
so no timing repair touched it, and ``set_dont_touch`` kept the tree from
later repairs. The cause was the size of the bins, which the margin made
worse. The stitch now halves the loads by position until each part holds at
most 32 (about 40 fF) and spans at most 30 um, and takes the leaves in
eights the same way up to the port, all of RVT cells, which leak least,
since the enable is static. Repair with the same margins then adds 2 cells
to the enable. Without the bound on span (cluster-cells-2) a leaf of 30
sparse loads across 123 um reached 335 ps of slew at SS on sign-off's
extraction, against 320 ps allowed, and ``electrical`` failed on two enable
pins. With it, 595 leaves and 743 cells in all, ``electrical`` passes.

Hold buffers on scan inputs. The reorder after the clock tree took leaves
by their centres, in serpentine bands 20 rows high, and the flops of a
leaf in bands of 2 rows. A chain changes leaf 1,150 times, about once a
leaf, and 847 of those steps took hold buffers (975 buffers), since
neighbouring leaves hang from different branches. Another 1,143 steps
within one leaf took one buffer each, all added by the repair on the
routed top, which aims at 20 ps of hold. The reorder now walks the clock
tree depth first from the port, and at every node takes the branches, and
the flops of a leaf, in order of their latest clock arrival at FF after the
tree is built. A chain then steps from a later clock to an earlier one,
which gains the skew as hold slack, and it moves between sibling branches.
In cluster-cells-3, 24 of 1,191 steps between leaves and 1 step within a
leaf take a buffer, and the class falls from 2,114 to 32 buffers. The
number of leaf changes stays the same (1,195 runs of one leaf against
1,154).

Chain ends. The first and last flop of each chain are port registers,
held to the mean clock arrival of the others at sign-off. Taken from the
chain's own part of the new order (cluster-cells-2), the flops nearest the
scan ports were right below a clock gate, the status registers then lay
68 ps after the mean at SS against 58.8 ps allowed, and ``clocks`` failed.
The ends are now taken from the whole group before it is cut into chains,
among the centre pocket's flops clocked within 20 ps at FF of the
registers that drive the group's other outputs.

The other classes move with the layout. Functional hold repair, the clock
tree and the repairs differ by up to 1,155 cells between runs whose
scripts differ only in the enable's tree and the chain ends
(cluster-cells-2 and -3), as placement and the tree differ. The leakage of
logic and repair moves with the threshold swaps of setup repair from run
to run, by more than these changes save.

5 Findings
==========

Scan inputs are timed in ``func`` too, at the core period, because the kit's
scan flops check their scan input whatever the enable. Stepping to an
earlier clock costs setup on those paths. Setup repair put 310 cells on
paths that reach scan inputs alone in cluster-cells-3, against 144 in
cluster-route-10. The worst scan input still has 280 ps of setup at SS.

Timing-driven placement's repair builds the same deep chains of small
buffers on functional nets of high fanout. After global placement in
cluster-route-10 they held 7,476 buffers, 297 of them behind one AND3 gate
of synthesis. That class, 6,480 cells in cluster-cells-3, is the largest
that the layout adds, and it was not changed here.

The repair on the routed top (``tools/eco_timing.tcl``) asks for 20 ps of
hold on the router's extraction. In cluster-route-10, cluster-cells-1 and -2
its first round inserted 10,009, 9,477 and 9,367 hold buffers for 12,033,
10,857 and 10,773 ends, most did not route, and the round was taken back.
In cluster-cells-1, with the closing scripts of ``db6abe2``, the top
therefore ended at +1.0 ps of hold in the flow's report and was not timed
by sign-off. In cluster-cells-2 and -3 the check on sign-off's extraction
that ``430891c`` adds read +5.05 and +5.35 ps against its aim of 5 ps, so
its own pass added nothing.

Halving gives a power of two of parts, so 595 leaves went into 128 parts of
4 or 5 on the level above, not into 75 of 8. The tree therefore has 146
BUFx8 cells where about 90 would do.

6 Checked and not checked
=========================

On cluster-cells-3 a shift passes through all twelve chains of the routed
netlist (``make -f tools/sim.mk scan-cluster
SIM_BUILD=/var/cache/drp/cells/sim CLUSTER_RESULTS=...`` on the copy's
results, chains 8 to 11 of 4,265, 4,265, 4,265 and 2,495 flops), and
sign-off's ``equiv``, ``structure`` and ``routing`` pass (``--only
equiv,structure`` and ``--only routing``, each in a folder of its own),
equivalence being compared with ``scan_en`` at 0 only. Sign-off reads
676,370 um of wire against 739,336 um on cluster-route-10. Gate-level
simulation, the RTL comparison, crossings, placement, macros, DRC, LVS,
IR and power were not run on any of the three runs, nor any check on
cluster-cells-1, which was judged by the flow's reports alone. Global-route
overflow is the flow's figure. Leakage is the Liberty's state-independent
figure at TT, not sign-off's power check.
