.. ==========================================================================
.. eco_1.rst : ECO 1 on release 1.1's routed top, runs eco1-1 to eco1-5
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

8 Runs eco1-4 and eco1-5: the empty packet's word and the duty limit
=====================================================================

8.1 Change
----------

Two more changes go into the same ECO on release 1.1's routed top, so
that the top is laid out once for both.

A packet with no payload must reach its tile as one word with ``in_keep``
0 and ``in_data`` 0 (interface specification, section 2.2). In release
1.1 a first beat with fewer than two words takes the no-payload branch of
the dispatcher's beat split, which writes beat words 1 to 3 into lanes 0
to 2 of a new ingress slot and closes it at lane 0 with keep 0. The data
of lane 0 is then ``rx`` word 1, the bytes after the descriptor, which
section 2.1 leaves free. A configuration tile read them as a record, so a
HALT there halted the tile and the next data packet's result was one beat
with ``tx_error`` 1, and a program took them as its data word. The second
RTL patch, ``eco/eco1/30_empty_word.patch`` (commit ``bb7638e``), gives
beat word 1 to the queues as 0 for such a beat. Only that word is ever
closed with keep 0, because every other word that the top makes up (a
lane after the last word at ``tx``, the closing beat after a core reset)
is already 0.

The cluster bench's ``config`` run becomes ``config_empty`` in the ECO's
configuration: the config case's steps, then empty configuration packets
with a HALT, ELEMENT, CONTROL, unknown or bad START record in ``rx`` word
1, to one tile and to several, and empty data packets with nonzero bytes
after the descriptor under a program that carries bytes of word 0 into
the tile's next result. The ECO keeps the twelve runs that the design
check allows, and release 1.1's ``config`` case is unchanged. On the ECO's
sources without the patch the run fails:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 56 s
           fail run/test=config_empty: BENCH FAIL, after: 1363 script steps, 935 expected tx beats
   [12179000] ERROR tx beat 864 (result 232, segment 0) differs
       got      keep 00000000 last 1 error 1 data 00…00
       expected keep 00003fff last 1 error 0 data …3f600c0b0a0054523322113e1600 compare 0000ffff
   [13783000] ERROR cfg_error 11111111, expected 00000000

With the patch the bench passes 16 of 16 items.

The fabric side samples ``rst_n`` on the falling ``fab_clk`` edge, and the
second falling-edge stage feeds the rising-edge handshake through
``core_pin_seen``. At the 55% duty limit of section 2.4 that path has
0.9 ns, and release 1.1's constraints time it at 1.0 ns. The ECO's
functional constraints, ``constraints/drp_cluster_eco1/func.sdc``, create
``fab_clk`` with its falling edge at 1.1 ns, and the ECO's synthesis,
repair, sign-off and own timing read them. The final stage writes the same
waveform into the routed SDC and stops if the waveform is missing, which
it was seen to do on a copy of the constraints without it. Shift mode keeps
release 1.1's constraints, whose 10 ns ``fab_clk`` leaves those paths 4.5
ns at the limit.

8.2 Size and targets
--------------------

``cone_patch.py`` on both patches (commit ``f606c26``) gave the figures
below, from which the targets were set before the layout run.

=======================================  ========
Figure                                   Count
=======================================  ========
Endpoints compared                       16,624
Compared over every pattern              12,881
Changed endpoints (register data pins)   1,067
Gates in the new cones                   127
Routed nets reused by the new cones      98
Gates in the changed registers' routed   690
cones
=======================================  ========

The 1,024 new endpoints are the lane-0 data registers of both slots of the
eight ingress queues, 64 bits each. Synthesis gives each bit one NOR2
gate that feeds all 16 registers, so the routed buffers of the 64 word-1
nets (327 gates) leave with the old cones.

=================  ======  ================================================
Figure             Limit   Reason
=================  ======  ================================================
``cells_added``    518     the 127 gates of the new cones, half as many
                           again for repair buffers, and as many buffers
                           as the 64 word-1 nets held in release 1.1 (327)
``cells_removed``  690     at most every gate of the changed registers'
                           routed cones
``cells_resized``  0       release 1.1's cells are held through repair
``cells_moved``    0       release 1.1's cells are locked through placement
                           and repair
``nets_rerouted``  4,746   at most 2,373 nets with changed pins (127 new,
                           98 reused, at most 1,067 old data nets of the
                           registers, one for each of the 690 gates that
                           may go and 391 for repair buffers), and as many
                           again that the router moves aside
=================  ======  ================================================

8.3 Stage
---------

Run eco1-4 ran ``make eco1`` on commit ``e0ba185`` in the project's build
folder, which held release 1.1's tile and top rebuilt by ``make`` from the
frozen scripts. Insertion added 127 cells and removed 332, and 305 nets
had their pins changed. Placement moved no new cell more than 1.1 um, and
detailed routing started with 81 violations and ended with none. The new
NOR2 gates drive 16 registers each across the die, so the functional
repair found work this time:

.. code-block:: text

   ECO repair: func     before     setup  -550.85 ps  hold     7.04 ps  slew 1140  cap 1
   ECO repair: func     repaired   setup    79.52 ps  hold     7.04 ps  slew 0  cap 0
   ECO repair: shift    before     setup   460.46 ps  hold     7.04 ps  slew 0  cap 0
   ECO repair: shift needs no repair

The whole sign-off of run eco1-4 failed its frozen check on two cells of
release 1.1, each moved by one site:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 179 s
           fail placement: 2 changes: _31616_ (was 246.51 92.88 MY, is 246.564 92.88 MY), _31669_ (was 245.7 91.53 R180, is 245.646 91.53 R180)

The detailed placement after the repair reported no displacement, and
both cells kept their master, so the repair's own legalization of its new
buffers had moved them. The repair held release 1.1's cells with
``set_dont_touch``, which keeps a cell's size but not its place, and
locked them only for the detailed placement after it. The repair step now
locks them before it starts (commit ``818d057``). That sign-off was
stopped after this result.

Run eco1-5 is the stage again from its step ``6_func`` on that commit.
The repair added 158 buffers and sized 63 of the new gates, and a
comparison of the DEF with release 1.1's finds every cell of release 1.1
but the 332 removed ones at its place and size. The stage took 18 s of
synthesis, 13 s from insertion to fill and 119 s of repair and final
steps with eight threads, and the six slack sessions about 40 s.

8.4 Slack
---------

``make eco1-timing`` times each corner and mode in a session of its own
on OpenRCX's extraction. The ECO's functional sessions read the ECO's
constraints. Release 1.1's layout is given under its own constraints and
under the ECO's (``duty``). Setup is in ps, and the last two columns are
the paths from the two falling-edge registers.

=======  =====================  ===========  ==========  =============  ============
Corner   Layout, constraints    Setup        Hold        Falling setup  Falling hold
=======  =====================  ===========  ==========  =============  ============
SS       release 1.1, 50%       +79.53       +21.21      +605.53        +33.21
SS       release 1.1, 55%       +79.53       +21.21      +505.53        +33.21
SS       eco1-5, 55%            +79.51       +20.56      +205.51        +33.21
TT       release 1.1, 55%       +225.20      +14.42      +615.78        +20.49
TT       eco1-5, 55%            +225.19      +14.55      +423.50        +20.49
FF       release 1.1, 55%       +301.18      +6.97       +676.24        +12.64
FF       eco1-5, 55%            +301.16      +6.82       +542.39        +12.64
=======  =====================  ===========  ==========  =============  ============

The duty limit takes 100 ps from the falling-edge paths, and the ECO 300
ps more. The worst of them at SS runs from ``core_pin_falling_n`` through
seven gates of the first patch's cones to ``u_tx_fifo.read_gray[2]``,
whose clear now follows the held handshake. They meet setup
and hold at every corner. Shift mode gives +460.46 ps of setup at SS and
the same hold as mode ``func``.

The slack session's new line was seen to fail on a bad input: given
constraints that name the fabric clock otherwise, it stopped with ``ECO
error: no register on the falling fab_clk edge`` and wrote no figures.

8.5 Sign-off of run eco1-5
--------------------------

The tile's whole sign-off ran first in the same build folder (run
tile-route-11, ``signoff run signoff/drp_tile.toml -j 6``: SIGNOFF PASS,
28 passed, its record check equal to release 1.1's row). The recorded
bench figures of the ECO's row were renewed with ``--only bench
--record`` after the rate case's change (commit ``fcb5375``). Then
``signoff run signoff/drp_cluster_eco1.toml -j 10`` ran on commit
``818d057`` in 1,767 s:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 122 s
   PASS  slack        36 of 36 items passed, 133 s
   OPEN  macros       6 of 7 items passed, 158 s
   PASS  bench        16 of 16 items passed, 170 s
   PASS  mutants      2 of 2 items passed, 1486 s
   PASS  drc          3 of 3 items passed, 1767 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN drp_cluster_eco1 (not signed off): 30 passed; open: placement, macros; not applicable: antenna, faults

Every other check passed: ``lock``, ``rebuilt``, ``size``, ``structure``,
``grid``, ``crossings``, ``design``, ``parasitics``, ``equiv``,
``electrical``, ``corners``, ``coverage``, ``rtl``, ``routing``,
``constrained``, ``clocks``, ``exceptions``, ``sdc``, ``gatesim``,
``power``, ``lvs`` and ``ir``. ``placement`` and ``macros`` are open on
the two ``tool:`` rows, with 8 padding failures and 121,169 overlaps.

==================================  ==============  ==============
Figure                              Release 1.1     Run eco1-5
==================================  ==============  ==============
Cells added, removed                                285, 332
Cells resized, moved                                0, 0
Nets rerouted                                       899
Cells at synthesis                  26,368          26,335
Cell area                           8,066.5 um2     8,074.3 um2
Setup WNS, worst corner and mode    +0.0849 ns      +0.0849 ns
Hold WNS, worst corner and mode     +0.0070 ns      +0.0071 ns
Power at full load, with the tiles  54.14 mW        54.23 mW
Drop at full load, VDD and VSS      0.72%           0.63%, 0.72%
Mutants caught, all and control     29/30, 19/20    29/30, 20/20
Lines and branches covered          99.1%, 99.2%    99.13%, 99.22%
DRC windows, markers outside the    236, none       236, none
stock rules
==================================  ==============  ==============

The survivor of the whole draw is 6, which keeps its proof
(``runs/mutants_cluster.rst``). The command itself proved mutant 91 of the
control draw equivalent this time, and set mutant 94 aside by its rule.
The lines that the bench does not reach are those of release 1.1's bench
on the ECO 1 copy: the close of an open packet's last beat with no word
(``drp_dispatcher``, lines 154 to 156), and three more in the reset
control and the tile. The worst setup path runs from a scan lockup
latch into tile 5's ``scan_in[0]``.

8.6 Own checks of run eco1-5
----------------------------

The project's own checks ran on the layout of run eco1-5 with the copy of
the sources that ``make eco1`` wrote (all three patches), each alone or
beside the sign-off:

==================================  ===========================================
Check                               Result
==================================  ===========================================
``make overlap-eco1``               0 of 165,412 cells on a tile's L
``make legal-eco1``                 pass, 165,412 cells, no failure of any test
``make scan-cluster-eco1``          12 of 12 chains shifted
``make fourstate-cluster-eco1``     pass, RTL and netlist from 10 seeds
``make metrics-eco1``               gated flops 99.51%, SLVT 3.31% of the
                                    cluster's cells and 1.12% of the top's
``make flat-timing-eco1``           setup +0.0489 ns (SS), hold +0.0071 ns
                                    (FF), both modes, with the ECO's
                                    functional constraints
``make reports-eco1``               idle 4.71% and two tiles 20.61% of
                                    56.21 mW, IR per rail at 1.25 x full
                                    load VDD 1.07% and VSS 1.11%, and
                                    timing of both modes, every target met
==================================  ===========================================

``make eco1-checks`` ran here one check at a time rather than as one
target, so that the light checks could run beside the sign-off, and
``make flat-timing-eco1`` ran with two sessions at a time. Every check
ran, and each passed. ``make powerup``, the power-up proofs of the first
patch, did not run again, because the second patch and the constraints
do not touch the handshake. Its state is that of ``runs/reset_powerup.rst``,
section 10, and CI's shorter task set (``make formal-powerup-ci``) passed
on the copy with all three patches (commit ``f786011``).
