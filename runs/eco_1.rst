.. ==========================================================================
.. eco_1.rst : ECO 1 on release 1.1's routed top, runs eco1-1 and eco1-2
.. ==========================================================================

==========================
ECO 1 on release 1.1
==========================

1 Change
========

ECO 1 changes the reset handshake of ``drp_reset_control`` so that each
side is held in one state while its pin sample is asserted (interface
specification, section 2.4). The RTL patch is applied to a copy of the
frozen sources (``make eco1-src``), and release 1.1 (commit ``6ae63ba``)
still builds from ``rtl/``. The runs below read the patch of commit
``0f670ae`` (SHA-256 ``ab533edf41214691...``).

The patched copy was synthesized with the top's own script and settings.
Synthesis kept all 15,316 registers of release 1.1 under their names, and
gave 26,345 cells against release 1.1's 26,376. ``core_reset_q`` and
``core_request`` now have equal next-state logic, and synthesis keeps both
flops on one data net. The stage keeps both flops in the layout and wires
both data pins to that net, so that ``core_reset_q`` still clears the FIFO
pointer synchronizers.

The layout work is a stage on release 1.1's routed top (run
cluster-route-16), with release 1.1's tile, views and floorplan.
Run eco1-1 ran the stage on commit ``f529719`` with the scripts that
commit ``6b5cbf9`` then took in. Run eco1-2 is a clean rerun into an empty
folder with the scripts of commit ``54081a7``, which adds step times and
the slack of the changed registers. Both read a copy of release 1.1's
build, and their DEF and netlist are equal byte for byte.

2 Size of the change
====================

``flow/eco/cone_patch.py`` compares the endpoints of release 1.1's
synthesis netlist with those of the patched one. The endpoints are the
data pins of registers, clock gates and the tiles, and the output ports.
Each endpoint's function of the registers and ports that feed it is
compared on 8,192 random patterns, and over every pattern where a cone has
13 or fewer such leaves. The script stops if synthesis dropped or added a
flop. The cones of the changed endpoints are written as a patch for the
routed database. A gate whose output equals a routed net of the same
leaves is not copied, and that routed net takes its place.

The table gives the figures of the patch.

=======================================  ========
Figure                                   Count
=======================================  ========
Endpoints compared                       16,624
Compared over every pattern              13,905
Changed endpoints (register data pins)   43
Gates in the new cones                   63
Routed nets reused by the new cones      50
Gates in the changed registers' routed   363
cones
=======================================  ========

The 43 registers are the eleven state, request, acknowledge and pending
flops of ``drp_reset_control`` and the 32 pointer and Gray registers of the
two asynchronous FIFOs, whose clear now follows the new handshake. No
output port changes.

The targets of the sign-off configuration were set from these figures
before the first layout run (commit ``f529719``):

=================  ======  ================================================
Figure             Limit   Reason
=================  ======  ================================================
``cells_added``    95      the 63 gates of the new cones, and half as many
                           again for repair buffers
``cells_removed``  363     at most every gate of the changed registers'
                           routed cones
``cells_resized``  0       release 1.1's cells are held through repair
``cells_moved``    0       release 1.1's cells are locked through placement
``nets_rerouted``  1,040   at most 519 nets with changed pins (63 new, 50
                           reused, 43 old data nets of the registers and one
                           for each gate that may go), and as many again that
                           the router moves aside
=================  ======  ================================================

3 Stage
=======

``make eco1`` runs the steps below (``tools/eco1.mk``, ``eco/eco1.mk``).
Each step reads the database of the step before and saves its own, so a
changed script or patch restarts the stage at the first step that reads
it. The stage reads release 1.1's files by their checksums, never as
prerequisites, and writes only below its own build folder. Times are
those of run eco1-2 with six threads, on a machine of 15 cores whose load
average other jobs held at about 25.

=============  ==========================================================  =======
Step           Work                                                        Time
=============  ==========================================================  =======
``synth``      synthesis of the patched copy                               30 s
``patch``      ``cone_patch.py`` on release 1.1's synthesis netlist, the   about
               patched netlist and the routed netlist                      15 s
``1_insert``   the new cones go into the routed database, the registers'   2 s
               data pins move to them, and gates that then drive nothing
               are removed, with the gates that fed only them
``2_place``    fillers out, every other cell locked, new cells legalized   1 s
               from the mean place of their pins
``3_grt``      incremental global route of the 139 changed nets            4 s
``4_route``    detailed route around the existing wires, antenna repair    7 s
``5_fill``     filler cells                                                2 s
``6_func``     timing, slew and capacitance of mode ``func`` at SS and     11 s
               FF on the extraction of ``5_fill``, repaired only where
               short
``7_shift``    the same for mode ``shift``                                 14 s
``8_final``    the flow's final report, DEF, netlist and GDS merge         229 s
=============  ==========================================================  =======

Extraction as sign-off extracts takes about 2 s before each repair step,
and the final SPEF is extracted the same way. The whole stage took about
5 minutes, and the six slack sessions of ``make eco1-timing`` about a
minute for each layout.

The stage's own checks were each seen to fail on a bad input.
``cone_patch.py``, given a patched netlist with the flop of
``core_reset_q`` taken out, stopped and named that register. The slack
session stopped on a changed-register list that names a pin the layout
lacks, and ``frozen_except.py`` on a line of the removed list that it
cannot read.

Insertion added 63 cells and removed 80, and 139 nets had their pins
changed. Placement moved no new cell more than 0.70 um from the mean place
of its pins. Detailed routing started with 18 violations and ended with
none. Neither repair step found anything short, so both saved their
database unchanged:

.. code-block:: text

   ECO repair: func     before     setup    79.53 ps  hold     7.03 ps  slew 0  cap 0
   ECO repair: func needs no repair
   ECO repair: shift    before     setup   460.44 ps  hold     7.03 ps  slew 0  cap 0
   ECO repair: shift needs no repair

The repair path was therefore tried apart, on the filled database of run
eco1-1 with margins raised to 100 ps of setup and 10 ps of hold. Setup
stayed at 79.53 ps, since the four ends below 100 ps lie on paths of held
cells. Hold rose from 7.03 to 11.47 ps with 282 buffers, spread over the
whole die because every end under the margin is padded. Detailed routing
of them ended with no violation, every net of two or more pins had wires,
and fill took the gaps again. That database is no part of the ECO.

4 Results
=========

4.1 Size
--------

The sign-off command's frozen check compared the routed top of run
eco1-1 with that of cluster-route-16. Every figure lies within its target.

=================  ========  ========
Figure             Target    eco1-1
=================  ========  ========
``cells_added``    95        63
``cells_removed``  363       80
``cells_resized``  0         0
``cells_moved``    0         0
``nets_rerouted``  1,040     227
=================  ========  ========

With the removed cells excepted (section 5), ``frozen`` passes with all
seven items, and ``rebuilt`` and the five targets pass.

The two routed netlists were compared pin by pin for each of their 15,482
flops, latches and clock gates. Every one keeps its name and cell, and
only the data pins of the 43 changed registers differ. Scan inputs, scan
enables, clocks and outputs are on the same nets as in release 1.1, so the
scan chains are those of release 1.1.

4.2 Slack
---------

The table gives the sign-off command's worst setup and hold slack of each
mode and corner in ns, for release 1.1's top (cluster-route-16, ``--only
slack`` of ``signoff/drp_cluster.toml``) and for run eco1-1.

=======  ======  ============  ============  ============  ============
Mode     Corner  Setup, 1.1    Setup, ECO    Hold, 1.1     Hold, ECO
=======  ======  ============  ============  ============  ============
func     SS      +0.084949     +0.08495      +0.019975     +0.02064
func     TT      +0.22705      +0.22782      +0.014462     +0.014569
func     FF      +0.25058      +0.25129      +0.007048     +0.007162
shift    SS      +0.46078      +0.46071      +0.019975     +0.02064
shift    TT      +0.57505      +0.57582      +0.014462     +0.014569
shift    FF      +0.59858      +0.59929      +0.007048     +0.007162
=======  ======  ============  ============  ============  ============

The worst paths are the same in both layouts, and none of them passes
through the change. The slack sessions of ``make eco1-timing`` (run
eco1-2) also time the 43 changed registers alone. Their data pins lost
setup slack, because the new cones are deeper, and some hold slack, but
keep far more than the whole design's worst path. The table gives their
worst slack in ps.

=======  ======  ============  ============  ============  ============
Mode     Corner  Setup, 1.1    Setup, ECO    Hold, 1.1     Hold, ECO
=======  ======  ============  ============  ============  ============
func     SS      299.83        152.03        79.80         63.61
func     TT      565.72        457.10        51.10         41.69
func     FF      710.87        624.64        34.61         26.03
shift    SS      4,394.86      4,063.66      79.80         63.61
shift    TT      4,495.66      4,281.33      51.10         41.69
shift    FF      4,549.61      4,399.20      34.61         26.03
=======  ======  ============  ============  ============  ============

No slew or capacitance limit is broken at any corner, in either session.

4.3 Sign-off checks
-------------------

The checks below ran on run eco1-1 with ``signoff run
signoff/drp_cluster_eco1.toml --only CHECKS -j 6``, each subset with an
output folder of its own, and with ``-D`` naming the copy of release 1.1's
build and the ECO's build.

==============================================  ========  ==================================
Checks                                          Verdict   Notes
==============================================  ========  ==================================
``lock``, ``design``                            pass      without a layout, as CI runs them
``frozen``, ``rebuilt``                         pass      80 removed cells excepted
``goals``                                       5 of 7    the ECO's five pass; the line rate
                                                          and die area come from checks that
                                                          the subset left out
``size``, ``structure``, ``equiv``, ``rtl``,    pass
``crossings``
``slack``, ``clocks``, ``electrical``,          pass      setup +0.08495 ns, hold
``corners``, ``parasitics``, ``sdc``,                     +0.007162 ns
``constrained``, ``exceptions``
``grid``, ``routing``                           pass
``lvs``                                         pass      traced to the cells' pins, as the
                                                          command runs it for ASAP7
``drc``                                         none      stopped after 91 of its 236
                                                          windows; passed in the whole
                                                          sign-off of section 6
``antenna``                                     N/A       the kit has no antenna rules
``placement``                                   open      padding, once for each tile, as in
                                                          release 1.1
``macros``                                      open      121,394 overlaps, against 121,406
                                                          in release 1.1
==============================================  ========  ==================================

The two open checks are the ``tool:`` rows of release 1.1, restated for
this configuration in ``signoff/pending``. The project's own overlap check
(``make overlap-eco1``) finds none of 165,598 cells on any tile's L.

5 Failures and fixes
====================

The router's own netlist update was tried first, on release 1.1's routed
database with the patched synthesis netlist. It refused that netlist,
which has no scan chains, because the scan enable's net would change
(Tools, section 3). The stage therefore copies the cones with OpenROAD's
database commands, as section 3 describes.

The first frozen check of run eco1-1 failed its placement item on the 80
removed cells, which release 1.1's layout holds and the ECO's does not:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 174 s
           fail placement: 80 changes: _36851_ (removed), _36855_ (removed), _36856_ (removed), ...

``flow/eco/frozen_except.py`` now writes those cells, each with its cell
name, from the stage's records into
``signoff/drp_cluster_eco1.frozen.toml``, which the configuration
includes. Its ``rebuilt`` check compares the committed file with the one
that the stage wrote, so a new patch whose sweep differs fails there until
the file is copied again.

6 Not run
=========

The ``drc`` and ``lvs`` subset ran 41 minutes and ended with no verdict and
no report, after ``lvs`` had passed and 91 of the 236 DRC windows had been
checked. Its main process held 23 GB, the machine had 4 GB free twenty
minutes before the end, and a whole sign-off of the same configuration
started at about the time it ended. The kernel's log could not be read, so
the cause is not known. DRC of the ECO's top has no result from these
runs, and was not run again while that sign-off ran.

``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir``,
``levels``, ``faults`` and ``record`` were not run in these subsets, and
no ``SIGNOFF`` verdict of the whole configuration comes from them.

A whole sign-off of the configuration then ran on a layout of the same
stage in the project's build folder, whose DEF equals that of eco1-1 byte
for byte. Its verdict was SIGNOFF FAIL. DRC, ``frozen``, ``rebuilt``,
``goals`` and every other check passed, ``placement`` and ``macros`` were
open on the two ``tool:`` rows, and two checks failed:

.. code-block:: text

   levels   drp_tile: no run of its own has judged this GDS; see 'signoff help levels'
   record   run: runs/signoff.csv has no row for drp_cluster_eco1: run once with --record, and commit it

The first needs a whole run of the tile in the same build folder, and the
second a recorded run of this configuration. The
runs read the first RTL patch (``0f670ae``), and a revised patch needs a
new run of the stage, a new copy of the frozen exceptions and new runs of
these checks.

7 Run eco1-3
============

Run eco1-3 is the ECO's whole sign-off in the project's build folder. The
folder held release 1.1's tile and top, rebuilt with ``make`` from the
frozen scripts (tile-route-10 and cluster-route-16 again), and ``make
eco1`` wrote the ECO's layout there. Its DEF and netlist equal those of
runs eco1-1 and eco1-2 byte for byte. ``make eco1-src`` then wrote the
copy of the sources with the bench patch of commit ``0cd1cf1``, and
``signoff run signoff/drp_cluster_eco1.toml -j 10`` ran on that commit.
It took 7,256 s, most of it in ``drc`` and ``mutants``, with other jobs on
the machine.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 583 s
   PASS  bench        16 of 16 items passed, 967 s
   PASS  slack        36 of 36 items passed, 1056 s
   OPEN  macros       6 of 7 items passed, 1119 s
   PASS  mutants      2 of 2 items passed, 6186 s
   PASS  drc          3 of 3 items passed, 7256 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail drp_tile: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for drp_cluster_eco1: run once with --record, and commit it
   SIGNOFF FAIL drp_cluster_eco1 (not signed off): 28 passed; failed: levels, record; open: placement, macros; not applicable: antenna, faults

Every other check passed: ``lock``, ``rebuilt``, ``size``, ``design``,
``structure``, ``crossings``, ``grid``, ``equiv``, ``parasitics``,
``electrical``, ``corners``, ``coverage`` (99.1% of lines, 99.2% of
branches), ``rtl``, ``routing``, ``gatesim``, ``power``, ``exceptions``,
``clocks``, ``constrained``, ``sdc``, ``ir`` and ``lvs``. ``placement``
and ``macros`` are open on the two ``tool:`` rows, with 8 padding failures
and 121,394 overlaps. The mutant check caught 29 of 30 and 19 of 20, and
its survivors are 6 and 91, which keep their proofs
(``runs/mutants_cluster.rst``).

``levels`` failed because the build folder held no whole run of the tile
on its GDS, which ``make signoff`` makes before the top's. The same cause
left the tiles' power out of ``power``, which counts a hardened block's
power from its own run: the run gave 6.91 mW, the top's cells alone,
against 54.14 mW for release 1.1, and ``ir`` judged the drop at that power
(0.38% on VDD). ``record`` failed because ``runs/signoff.csv`` had no row
for the ECO's configuration.

The tile's whole sign-off then ran in the same build folder (run
tile-route-10, ``signoff run signoff/drp_tile.toml -j 5``). It ended SIGNOFF PASS with 28 passed, and its
recorded figures agreed with release 1.1's row (setup +0.041 ns, hold
+0.010 ns, 5.906 mW).
The ECO's configuration was then run again in two parts with
``--record``, each with an output folder of its own.
The first took ``bench``, ``size``, ``slack``, ``exceptions`` and
``routing``, which passed and wrote 14 figures, equal to those of run
eco1-3. The second took ``power``, ``ir``, ``levels``, ``placement`` and
``constrained``.

==================  =============  ==================
Figure              Run eco1-3     After the tile run
==================  =============  ==================
``levels``          fail           pass
Power               6.91 mW        54.16 mW
Drop, VDD           0.38%          0.63%
Drop, VSS           0.35%          0.72%
==================  =============  ==================

Release 1.1's top gave 54.14 mW and a drop of 0.72%. ``placement`` stayed
open on its ``tool:`` row. No whole run of the configuration after the
tile's has been made, so the ECO has no single run that shows every check
at once, and ``make signoff`` is the run that would.
