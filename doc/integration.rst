.. ==========================================================================
.. integration.rst : notes for chip integration
.. ==========================================================================

================================
Eskilstuna-DRP integration notes
================================

``drp_cluster`` is a hard block in ASAP7, and the chip carries eight of
them. It contains eight placements of one hardened tile, ``drp_tile``, an
L-shaped block, and no other macro. The core clock ``clk`` runs at 850 MHz
and the fabric clock ``fab_clk`` at 500 MHz. Port behaviour is given in the
interface specification, and the floorplan and budgets are derived in the
design specification.

Release 1.0 of the design is built from run release-1, a build and
sign-off of commit ``ee16deb`` from a clean checkout, and unless a row names
another run the figures below come from it. It holds the layouts in
``build/drp_tile`` (run tile-route-8, whose DEF and netlist are those of run
tile-route-5 byte for byte) and ``build/drp_cluster`` (run
cluster-route-15), the sign-off command's runs on them and the project's
own checks. The top's sign-off was stopped for lack of memory while the
reports ran beside it, and ran again alone in the same checkout. The tile
passes sign-off. The top is not signed off, because its run ends
SIGNOFF OPEN with the two ``tool:`` items of section 10.

1 Outline
=========

1.1 Cluster
-----------

The cluster is a rectangle with the tiles in two rows of four. The values
below are printed by ``python3 flow/cluster/floorplan.py report`` (and its
``die``, ``core``, ``pockets`` and ``crossings`` commands) with ``--lef
build/drp_cluster/views/drp_tile.lef``, and the die agrees with the
``DIEAREA`` of the routed DEF of run cluster-route-15.

========================  ===================================================
Item                      Value (um)
========================  ===================================================
Die box                   (0, 0) to (481.248, 237.600)
Core box                  (2.160, 2.160) to (479.088, 235.440)
Die to core               2.160 (8 rows) on each side
Tile box                  111.780 x 111.780
Channels, columns         9.936 (184 sites) as planned
Channel, rows             9.720 (36 rows) as planned
Left pocket               (58.050, 58.050) to (123.876, 179.550)
Centre pocket             (179.766, 58.050) to (301.482, 179.550)
Right pocket              (357.372, 58.050) to (423.198, 179.550)
Left crossing             (123.876, 113.940) to (179.766, 123.660)
Right crossing            (301.482, 113.940) to (357.372, 123.660)
========================  ===================================================

Tile ``i`` is instance ``g_tile[i].u_tile``, the tile of rotation slot ``i``
and of ``cfg_error[i]``. Each tile goes where ``floorplan.py tiles`` puts it
and is then moved by at most 24 nm, so that its signal pins sit on the top's
routing tracks. The table gives the placements of the routed DEF, with the
orientation in OpenROAD's name and in DEF's.

====  ====================  ===========  ============  ======
Tile  Lower left (um)       Orientation  Notch         Pocket
====  ====================  ===========  ============  ======
0     2.160, 2.160          R0 (N)       upper right   left
1     123.888, 2.160        R0 (N)       upper right   centre
2     245.604, 2.160        MY (FN)      upper left    centre
3     367.284, 2.160        MY (FN)      upper left    right
4     2.160, 123.636        MX (FS)      lower right   left
5     123.888, 123.636      MX (FS)      lower right   centre
6     245.604, 123.636      R180 (S)     lower left    centre
7     367.284, 123.636      R180 (S)     lower left    right
====  ====================  ===========  ============  ======

As placed, the channels between the columns are 9.948, 9.936 and 9.900 um
wide and the channel between the rows 9.696 um. The notches of tiles 1, 2, 5
and 6 meet around the centre and, with the channels between them, form the
centre pocket, which holds the hub and the four middle dispatch nodes. The
notches of tiles 0 and 4, and of tiles 3 and 7, face each other across the
channel between the rows and form a side pocket with their dispatch nodes.
Over a tile the top routes M7 alone, which runs vertically, so the
horizontal wires between pockets run in the channel between the rows. The
two crossings of that channel are closed to cells.

1.2 Tile
--------

The tile is its 111.78 um box less a notch of 55.89 um at the upper right in
R0. The points below are printed by ``python3 flow/common/floorplan.py die``,
``core`` and ``notch``, and the die polygon is the ``DIEAREA`` of the routed
DEF of run tile-route-8.

===============  ============================================================
Item             Points (um)
===============  ============================================================
Die polygon      (0, 0) (111.78, 0) (111.78, 55.89) (55.89, 55.89)
                 (55.89, 111.78) (0, 111.78)
Core polygon     (0.54, 0.54) (111.24, 0.54) (111.24, 55.35) (55.35, 55.35)
                 (55.35, 111.24) (0.54, 111.24)
Notch            (55.89, 55.89) to (111.78, 111.78)
Inner corner     (55.89, 55.89)
Rows             203 rows of 2,050 sites below y = 55.35, 207 rows of 1,015
                 sites above it (rows of 0.27 um, sites of 0.054 um)
Area of the L    9,371.1 um2
===============  ============================================================

Rows stop two rows inside the outline, so that no rail reaches an edge and
no tile cell abuts a cell of the top. Nothing of the tile (cells, wires or
straps) lies in the notch. The routed tile covers 57.8% of its L
(``make metrics-tile`` on run tile-route-8).

2 Pins
======

2.1 Cluster
-----------

The signal pins of the cluster are all on M7, 0.032 um wide and 0.6 um deep
from the bottom or the top edge (``build/drp_cluster/handoff/drp_cluster.lef``,
placed by ``flow/cluster/pins.tcl``). The fabric groups are spread over the
width of the centre pocket, so that each pin's wire runs straight up M7 over
a middle tile into the pocket. The scan ports of chains 0, 1, 6 and 7 lie
below and above the side pocket of their tiles' dispatch nodes. The table
lists the groups from left to right on each edge, with the x of the first
and last pin.

======  ==========================================  =====  ===================
Edge    Pins                                        Count  x (um)
======  ==========================================  =====  ===================
Bottom  ``scan_in[0]``, ``scan_in[1]``              2      60.096, 121.856
Bottom  ``clk``, ``rst_n``, ``scan_en``,            11     181.760 to 185.088
        ``scan_in[5:2]``, ``scan_in[11:8]``
Bottom  ``rx_data``, ``rx_keep``, ``rx_last``,      291    185.408 to 298.816
        ``rx_ready``, ``rx_valid``
Bottom  ``fab_clk``, ``fab_rst_n``                  2      299.136, 299.456
Bottom  ``scan_in[6]``, ``scan_in[7]``              2      359.360, 421.120
Top     ``scan_out[0]``, ``scan_out[1]``            2      60.096, 121.856
Top     ``cfg_error[7:0]``, ``scan_out[5:2]``,      16     181.760 to 186.688
        ``scan_out[11:8]``
Top     ``tx_data``, ``tx_error``, ``tx_keep``,     292    187.008 to 299.456
        ``tx_last``, ``tx_ready``, ``tx_valid``
Top     ``scan_out[6]``, ``scan_out[7]``            2      359.360, 421.120
======  ==========================================  =====  ===================

The supply pins are the M9 straps, 47 of ``VDD`` and 48 of ``VSS``, each
1.6 um wide and running from the bottom to the top of the core (section 3).

2.2 Tile
--------

All tile pins lie on the two inner edges of the notch, set back 0.1 um into
the L and 0.3 um long (``build/drp_tile/views/drp_tile.lef``, placed by
``flow/common/pins.tcl``). The input link takes the notch's lower edge,
beside row 0, and the output link its left edge, beside row 2. The table
gives the pins in R0, from the inner corner outwards.

==============  ======================================  =====  =====  ====================
Group           Pins                                    Layer  Count  Position (um)
==============  ======================================  =====  =====  ====================
Corner inputs   ``clk``, ``clk_en``, ``rst_n``,         M5     8      y 55.49 to 55.79,
                ``scan_en``, ``scan_in[3:0]``                         x 56.880 to 58.248
Input link      ``in_cfg``, ``in_data``, ``in_keep``,   M5     76     y 55.49 to 55.79,
                ``in_last``, ``in_ready``,                            x 60.240 to 110.760
                ``in_valid``
Corner outputs  ``busy``, ``cfg_error``,                M4     6      x 55.49 to 55.79,
                ``scan_out[3:0]``                                     y 56.880 to 57.864
Output link     ``out_data``, ``out_error``,            M4     76     x 55.49 to 55.79,
                ``out_keep``, ``out_last``,                           y 59.856 to 110.760
                ``out_ready``, ``out_valid``
==============  ======================================  =====  =====  ====================

The supply pins are the M6 straps, 21 of ``VDD`` and 21 of ``VSS``, each
0.288 um wide, horizontal, with one pair every 5.4 um. In the upper arm they
stop at x = 55.818, short of the notch.

3 Supply
========

The cluster takes its supplies from ``VDD`` and ``VSS`` bumps on a 50 um grid
over the block, and from nowhere else. M8 and M9 carry supply alone. The grid
by layer is the following (``flow/cluster/pdn.tcl`` for the top,
``flow/common/pdn.tcl`` for the tile).

======  ==========  =======================================  =======================
Layer   Direction   Straps                                   Where
======  ==========  =======================================  =======================
M9      vertical    pairs of 1.6 um, 1.6 um apart, a pair    whole cluster, as the
                    every 10 um, one pair under each bump    block's supply pins
                    column
M8      horizontal  as M9, one pair under each bump row      whole cluster
M7      vertical    0.544 um, 0.544 um apart, a pair every   whole cluster, over the
                    10.8 um                                  tiles too
M6      horizontal  0.288 um, a pair every 5.4 um            pockets, channels and
                                                             tiles
M5      vertical    0.120 um, a pair every 5.4 um            pockets, channels and
                                                             tiles
M1, M2  along rows  0.018 um rails                           rows of both levels
======  ==========  =======================================  =======================

The top's M7 straps cross the tiles and land on the tiles' M6 supply pins,
and on the top's own M6 straps in the pockets and channels. The tile's M5
and M6 straps stop at its notch, which the top's M5 and M6 straps of the
pocket cover.

``floorplan.py bumps`` places 36 bumps, nine columns by four rows, with
``VDD`` and ``VSS`` alternating in both directions. Their positions are given
in the block's coordinates.

==============  =============================================================
Item            Value
==============  =============================================================
Pitch           50 um in x and y
Columns         x = 40.624 + 50k um, k = 0 to 8
Rows            y = 43.8, 93.8, 143.8 and 193.8 um
Nets            ``VDD`` where k plus the row number (0 to 3) is even, and
                ``VSS`` elsewhere, so the lower left bump is ``VDD``
Pad             16 x 16 um
Feed points     162 of ``VDD`` and 162 of ``VSS``, on M9, one every 2 um of
                strap under a pad (``flow/cluster/bumps.py``)
==============  =============================================================

Each pad wholly covers one M9 strap of each net, and the IR analysis feeds
the net only from the strap of the pad's own net. The chip's bump must
therefore land on that strap. The IR and power figures at the two levels
are these.

===============================  ========  =================  =====  ==========================
Figure                           Tile      Cluster            Limit  Run
===============================  ========  =================  =====  ==========================
Static IR drop, full load        0.26%     0.72%              0.6%,  sign-off of tile-route-8
                                                              1.8%   and cluster-route-15
Drop of both levels, 1.25 x      none      1.11%              3%     ``make reports``
Power, full load, TT             5.91 mW   54.1 mW            none   sign-off, as above
Power, full load, own script     5.98 mW   56.09 mW           none   ``make power-tile``,
                                                                     ``power-cluster``
Idle power, of full load         1.97%     4.71%              15%    same
Two tiles busy, of full load     26.48%    20.65%             40%    same
===============================  ========  =================  =====  ==========================

The IR limits are the tile's and the top's shares of 3% at 1.25 times full
load (design specification, section 7). The hand-off figure is the drop
that a tile's cells see at 1.25 times full load, the top's drop at the
tile's supply pins and the tile's own added, on the worse rail (VSS). At
sign-off each tile in the cluster counts with the 5.906 mW of its own run.
The power scripts and ``make reports`` ran in run release-1 and agree. In
``make reports`` the top's worst drop at full load lies at the supply pins
of ``g_tile[3].u_tile`` (4.70 mV on VSS, 0.67% of the supply).

4 Clocks
========

The two clocks are unrelated. Every crossing between them is synchronized
inside the block and bounded at 1.0 ns (``set_max_delay``), so the chip
needs no phase relation between them. The sources and budgets are these.

===========  ==============================  =========  =========  ============
Clock        Source                          Func       Shift      Setup, hold
                                                                   uncertainty
===========  ==============================  =========  =========  ============
``clk``      the chip's core clock           1.176 ns   10 ns      35.3 ps,
                                             (850 MHz)  (100 MHz)  8 ps
``fab_clk``  the clock of the adapter        2.000 ns   10 ns      60 ps, 8 ps
             fabric's ``rx`` and ``tx``      (500 MHz)  (100 MHz)
             registers
===========  ==============================  =========  =========  ============

In shift the setup uncertainty of both clocks is 300 ps and the hold
uncertainty stays at 8 ps. Both modes derate cells and nets by 5% (0.95
early, 1.05 late).

Port budgets count from the mean clock arrival at the block's own port
registers, which the constraints take as their reference pin. The chip must
therefore take each clock pin's insertion delay below as the block's latency,
and deliver the clock to the registers on the other side of each port at
that time. The values are the sign-off command's mean arrivals.

=======  ===========  ======  ======  ======  ============================
Level    Clock        SS      TT      FF      Run
=======  ===========  ======  ======  ======  ============================
Cluster  ``clk``      401 ps  295 ps  236 ps  sign-off of cluster-route-15
Cluster  ``fab_clk``  204 ps  149 ps  120 ps  sign-off of cluster-route-15
Tile     ``clk``      185 ps  138 ps  113 ps  sign-off of tile-route-8
=======  ===========  ======  ======  ======  ============================

The eight port registers of ``clk`` lie within 3.2 ps of their mean (at
SS), against 58.8 ps (5% of the period) allowed, and the 2,465 of
``fab_clk`` within 6.0 ps (at FF), against 100 ps allowed (sign-off of run
cluster-route-15). The minimum outside delay of ``rx`` and ``tx`` is 0 ps,
so a fabric clock that leads the mean arrival at the port registers comes
out of their hold margin.

Inside the cluster the tiles' clock pins are sinks of the top's tree beside
the top's own flops, balanced against the tile's timing views. The tile's
hold budget of -40 ps lets the two levels differ by 40 ps in clock arrival.
Timed flat, the top and its eight tiles meet setup with +0.049 ns at SS and
hold with +0.007 ns at FF, in both modes (``make flat-timing`` in run
release-1). The four endpoints that it leaves unconstrained are the first
stages of the reset pins' synchronizers, the falling-edge sampler of
``rst_n`` included, which have no input delay and are timed by
``set_max_delay`` alone.

5 Resets
========

Both reset pins of the cluster may change with no timing relation to either
clock, but neither acts asynchronously. No scan flop of the kit has an
asynchronous clear, so each pin is sampled as data by a two-stage
synchronizer on the clock of its domain, and its assertion and its release
both take effect two to three cycles of that clock later. A reset therefore
needs its clock running. Each domain passes its reset to the other by a
request and acknowledge pair (``rtl/cluster/drp_reset_control.sv``), so
either pin resets both sides of both FIFOs. Cycles and times after a pin
count as in section 2.4 of the interface specification, from the edge at
which the pin's change reaches its first synchronizer stage. The chip must
meet the following requirements, which that section states. The power-on
rule applies from release 1.2 on, whose handshake is that of ECO 1 (design
specification, section 9). The pulse rule applies to release 1.1 as well,
because its handshake has the same limit.

======================  ===================================================
Requirement             Value
======================  ===================================================
Pulse on ``rst_n``      at least 8 rising ``clk`` edges (more than 8.2 ns),
                        at power-on and after it
Pulse on ``fab_rst_n``  at least 8 rising ``fab_clk`` edges (more than
                        14 ns), at power-on and after it
``fab_clk`` duty cycle  between 45% and 55%
Power-on                both clocks running, both pins low from power-on,
                        each for at least 8 rising edges of its own clock,
                        then released in either order
Link during             nothing sent on ``rx`` or taken from ``tx`` while
``fab_rst_n``           the pin is low
======================  ===================================================

The handshake's registers and synchronizers have no reset and start from any
value. The power-on rule is what brings them to a known state, so the
chip's power-on reset must hold both pins low until each clock has given at
least 8 rising edges. Under the rule, ``rx_ready`` and ``tx_valid`` are 0
from the third rising ``fab_clk`` edge after power-on until the handshake
has finished, and ``rx_ready`` first rises 19.88 to 28.23 ns after the
release of ``rst_n`` and 17.88 to 26.23 ns after that of ``fab_rst_n``,
whichever is later for each bound. A first reset that pulses only one pin
also brings the handshake to its reset state, but transfers and the clear
order during it are not guaranteed. The rule takes both clocks as running
from power-on. A clock that starts later is not covered by it, because the
pin samples on that clock act only once it runs.

The pulse rule takes the power-on rule's figure. A pulse of fewer than 8
edges can be released before a request or acknowledge that the other side
raised for an older sequence has passed its side's synchronizers. That
side then takes it as an answer to the new pulse, the two sides run one
sequence apart, and ``rx_ready`` can rise while the core side is still
clearing. The fabric side samples ``rst_n`` on both edges of ``fab_clk``,
with two flops on the falling edge, so it holds at the second rising edge
after ``rst_n`` falls if the pin falls while ``fab_clk`` is high. That
sample needs the duty cycle above. The table gives what each reset does
when it is asserted alone.

===============  =========================================================
Reset            Effect, asserted alone
===============  =========================================================
``rst_n``        Drops every packet in flight in the core domain, resets
                 every tile and sets both rotations back to tile 0.
                 ``rx_ready`` falls within three ``fab_clk`` cycles. The rest
                 of an interrupted ``rx`` packet is accepted and discarded,
                 and a ``tx`` result already started is closed by one beat
                 with ``tx_last`` and ``tx_error`` set. Beats that the core
                 side wrote before its reset took effect may still be
                 presented on ``tx`` ahead of that beat.
``fab_rst_n``    Resets the fabric side and, through the handshake, the
                 core side and every tile, as ``rst_n`` does.
                 ``rx_ready`` falls within three ``fab_clk`` cycles. It
                 also clears the fabric side's two bits (inside an ``rx``
                 packet, inside a ``tx`` result), which only this pin
                 clears. It is asserted only with the fabric's own reset of
                 both ends of the link, and the fabric must neither send on
                 ``rx`` nor take from ``tx`` while the pin is low.
Tile ``rst_n``   Driven by the tile's dispatch node from the core reset,
                 registered in the node. It is synchronous inside the tile.
                 In reset its root gate and element gates are on and
                 ``in_ready``, ``out_valid`` and ``busy`` are 0. From the
                 second rising edge after the pin rises the tile is halted
                 with empty buffers, ``cfg_error`` 0 and ``in_ready`` 1, so
                 its first word can be taken at the third edge.
===============  =========================================================

After either pin reset the tiles are halted and keep their context stores,
control words, banks and operand registers, so a START command for each
tile resumes its program. The node holds the tile's ``clk_en`` high through
the reset and for four cycles after.

No port accepts a transfer while the logic behind it is in reset.
``rx_ready`` stays 0 from its fall until both domains are out of reset, and
a tile accepts nothing on either link while it is in reset. The change that
makes the RTL keep this rule when a second ``rst_n`` pulse lands as the
first reset sequence closes is recorded in the design specification,
section 9, and run cluster-route-12 is the first layout of the top that
holds it.

6 Scan
======

``scan_en`` selects the mode. In shift each flop takes its scan input and
the clock gates are held open by their test enables. The ports are used as
follows in each mode.

========================  ===============================  ==================================
Port                      Func (``scan_en`` = 0)           Shift (``scan_en`` = 1)
========================  ===============================  ==================================
``scan_en``               held at 0                        held at 1
``clk``, ``fab_clk``      1.176 ns and 2.000 ns            10 ns each
``scan_in[10:0]``         idle, timed on ``clk``           chain inputs on ``clk``
``scan_in[11]``           idle, timed on ``fab_clk``       chain input on ``fab_clk``
``scan_out[10:0]``        last flop of each chain, timed   chain outputs on ``clk``
                          on ``clk``
``scan_out[11]``          as above, on ``fab_clk``         chain output on ``fab_clk``
Other ports               functional                       not used, timed with 4 ns outside
========================  ===============================  ==================================

The chains are listed below with the lengths that the scan shift through
each routed netlist read (``make scan-tile`` on run tile-route-8, ``make
scan-cluster`` on run cluster-route-15). Every chain of both levels shifted
its pattern through in simulation. A chain inverts at each flop, and the
last column gives the polarity from scan input to scan output.

=======  ==========  ===========  ===============================  =====  =======  =============
Level    Chain       Clock        Contents                         Flops  Latches  Polarity
=======  ==========  ===========  ===============================  =====  =======  =============
Tile     0 to 3      ``clk``      flops of the tile, by location   2,332  0        not inverting
Cluster  k = 0 to 7  ``clk``      tile chains 2(k mod 2) and       9,328  3        not inverting
                                  2(k mod 2)+1 of tile k/2, then
                                  of tile k/2+4
Cluster  8, 9, 10    ``clk``      the top's ``clk`` flops          4,265  0        inverting
Cluster  11          ``fab_clk``  the top's ``fab_clk`` flops      2,497  0        inverting
=======  ==========  ===========  ===============================  =====  =======  =============

The cluster holds 89,916 scan flops in all, so a load takes 9,328 shift
cycles, or 93.3 us at 100 MHz. Each link from one tile chain to the next
passes a lockup latch on the top's ``clk`` (24 latches), open while the
clock is low, so a bit reaches the next tile chain half a cycle after its
launch. Chain 11 starts with the two falling-edge flops of the reset
control's ``rst_n`` sampler (``core_pin_falling_stage1`` and
``core_pin_falling_n``). Behind a rising-edge flop, a falling-edge flop
would take its neighbour's bit in the same shift cycle, and the chain would
shift one cycle short. The other ends of chains 8 to 11 are flops in the
centre pocket on clock branches without a clock gate, taken by
``flow/cluster/scan_reorder.tcl`` among flops clocked within 20 ps of the
port registers. Chains 8 to 10 start and end on the dispatch nodes'
``cfg_error`` registers. After its two falling-edge flops, chain 11 takes a
bit of the ``rx`` FIFO's write pointer first and ends on a synchronizer
stage of the reset control. Both levels were compared for equivalence with
``scan_en`` at 0 only.

7 Constraints and timing views
==============================

7.1 Constraints
---------------

Each level has one SDC per mode. They source the sign-off command's SDC
helper (``/opt/signoff/sdc.tcl``) for the reference pin at the mean clock
arrival, which must therefore be installed wherever they are read. The
``6_final.sdc`` of each level holds the functional constraints as written
after routing, with the reference pins resolved, and needs no helper. The
table gives each SDC with its name in the hand-off.

=======  =====  =====================================  =========================
Level    Mode   Repository                             Hand-off
=======  =====  =====================================  =========================
Tile     func   ``constraints/drp_tile/func.sdc``      ``drp_tile_func.sdc``
Tile     shift  ``constraints/drp_tile/shift.sdc``     ``drp_tile_shift.sdc``
Cluster  func   ``constraints/drp_cluster/func.sdc``   ``drp_cluster_func.sdc``
Cluster  shift  ``constraints/drp_cluster/shift.sdc``  ``drp_cluster_shift.sdc``
=======  =====  =====================================  =========================

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF in both
modes. The outside delays are the following, in ps from the mean arrival.

=======  ===================================  ===========  ==========  ==========
Level    Ports                                Clock        Func max,   Shift max,
                                                           min         min
=======  ===================================  ===========  ==========  ==========
Tile     all inputs                           ``clk``      726, -40    5000, -40
Tile     all outputs                          ``clk``      826, -40    5000, -40
Cluster  ``rx`` and ``tx``, both ways         ``fab_clk``  900, 0      4000, 0
Cluster  ``cfg_error``                        ``clk``      588, 0      4000, 0
Cluster  ``scan_in``, ``scan_out`` 0 to 10    ``clk``      588, 0      4000, 0
Cluster  ``scan_in``, ``scan_out`` 11         ``fab_clk``  588, 0      4000, 0
=======  ===================================  ===========  ==========  ==========

The reset pins have no port budget. In both modes the path from each of them
to its first synchronizer stages, and each crossing between ``clk`` and
``fab_clk``, is bounded at 1.0 ns with ``-ignore_clock_latency`` and has no
hold check.

7.2 Liberty views
-----------------

Each Liberty view is written from the routed database and its parasitics,
with propagated clocks, in a session that loads one corner alone. With
several corners loaded, the views took the slow corner's clock-to-output.
The views model the functional mode (``scan_en`` at 0) and are written from
its constraints without ``set_driving_cell``, because the model would
otherwise count the driving cell into every arc of the clock ports. There
is no view of the shift mode, which is timed from the netlist, SPEF and
shift SDC. Each clock pin carries its tree as clock tree path arcs. The
views leave out path exceptions given with ``-to`` or ``-through``, so they
can be tighter than the block on those paths. After writing the views,
each session reads the level's full functional constraints and reports its
worst slacks, which the table gives (``flow/common/write_views.tcl`` for
the tile in run tile-route-8, ``flow/cluster/write_views.tcl`` for the top
in run cluster-route-15).

======================  ======  ===============  ===================  ==============
View                    Corner  Conditions       Tile view read       Setup, hold
======================  ======  ===============  ===================  ==============
``drp_tile_ss.lib``     SS      0.63 V, 100 C    none                 +40.4, +31.7 ps
``drp_tile_tt.lib``     TT      0.70 V, 25 C     none                 +145.6, +18.5 ps
``drp_tile_ff.lib``     FF      0.77 V, 0 C      none                 +192.0, +9.7 ps
``drp_cluster_ss.lib``  SS      0.63 V, 100 C    ``drp_tile_ss.lib``  +79.5, +21.2 ps
``drp_cluster_tt.lib``  TT      0.70 V, 25 C     ``drp_tile_tt.lib``  +225.2, +14.4 ps
``drp_cluster_ff.lib``  FF      0.77 V, 0 C      ``drp_tile_ff.lib``  +250.5, +7.0 ps
======================  ======  ===============  ===================  ==============

In run cluster-route-12 the top's SS session reported -6.3 ps of hold,
where sign-off read +25.7 ps. That session reported slack on the view
constraints, which leave out the inputs' driving cells. With the full
constraints the top's sessions read hold as sign-off does, within 1.3 ps at
each corner (+21.2 ps against +20.0 ps at SS, section 7.3), and the
written views are the same with either file. Setup reads up to 5.4 ps
lower than at sign-off in the top's sessions (SS), and up to 17.4 ps lower
in the tile's (TT).

7.3 Timing at sign-off
----------------------

The sign-off command timed each level with its extracted parasitics in both
modes at the three corners, the top with the tile's Liberty views (runs
tile-route-8 and cluster-route-15). The worst slacks, in ps, are these. The
hand-off timing report (``make reports``) gives the top's setup at SS and
hold at FF within 0.1 ps, and its hold at SS 1.0 ps higher (+21.0 ps).

=======  =====  ==========  ==========  ==========  ======  ======  ======
Level    Mode   Setup SS    Setup TT    Setup FF    Hold    Hold    Hold
                                                    SS      TT      FF
=======  =====  ==========  ==========  ==========  ======  ======  ======
Tile     func   +40.7       +163.0      +206.5      +31.7   +18.4   +9.7
Tile     shift  +4,326.0    +4,449.3    +4,505.8    +31.7   +18.4   +9.7
Cluster  func   +84.9       +227.0      +250.6      +20.0   +14.5   +7.0
Cluster  shift  +460.8      +575.0      +598.6      +20.0   +14.5   +7.0
=======  =====  ==========  ==========  ==========  ======  ======  ======

8 Tile abstract and notch
=========================

The tile has three LEF views, which differ in class and obstructions.

=================  ==============================================  =====  ==========================
View               File                                            Class  Obstructions
=================  ==============================================  =====  ==========================
Hand-off abstract  ``build/drp_tile/views/drp_tile.lef``           BLOCK  M1 to M6 clipped to the
                                                                          L, the L as two OVERLAP
                                                                          rectangles, notch free
Placement view     ``build/drp_cluster/views/drp_tile.lef``        COVER  M1 to M6 over the whole
                                                                          L, a window from each
                                                                          pin to the notch
Sign-off view      ``build/drp_cluster/views/drp_tile_block.lef``  BLOCK  as the placement view, and
                                                                          the L as two OVERLAP
                                                                          rectangles
=================  ==============================================  =====  ==========================

The abstract as written from the routed database obstructs the notch on
all layers, and M7 to M9 over the whole box. ``flow/common/abstract_notch.py``
clips it to the L and adds the OVERLAP shapes. The kit's technology LEF
declares no OVERLAP layer, so a reader of that LEF drops them. ``make
kit-lef`` writes a copy of it with the layer declared and nothing else
changed (``build/kit/asap7_tech_overlap.lef``), which both levels' sign-off
reads. An integrator who reads the tile's abstract should read it with such
a technology LEF.

The placers treat a block as its bounding box, so the top places and routes
by its own view of the tile (``flow/cluster/tile_view.py``). That view is a
cover, obstructs M1 to M6 over the L and nowhere else, and opens a window
on each pin's layer from the pin to the notch, three minimum spacings wider
than the pin on every side. Only the pin's own track leads to the notch, so
the top's wire to a pin lies on the tile's pin track. The floorplan puts
hard blockages over each L with a margin of 20 sites and 2 rows, and leaves
the notch open. The dispatch node of each tile (the pipeline registers of
its two links, its registered reset and its ``clk_en`` logic) is placed in
that tile's notch, in the pocket that it forms with its neighbours. Of an
outer node, the queue-side input stage sits with the hub in the centre
pocket, and the ``cfg_error`` registers of all eight nodes are placed there
too, below their pins.

The sign-off command reads the block view, since it counts a cover as no
macro and then finds no tile to take power and timing from. With the
OVERLAP layer declared, the overlap test of its legality check takes the L
as the tile's footprint and finds no cell on it, but the same check's
padding test and the macro check still take each tile as its bounding box,
so the top's cells in the notches count (``runs/overlap_layer.rst``). Those
two rows stay in ``signoff/pending`` with reasons that start with ``tool:``
(section 10). The layout keeps the cover, because the detailed placer ends
with the same padding test and would fail at every tile placed as a block. ``make overlap-cluster``
stands in for them. It checks the routed top against each tile's L and
finds none of the 165,595 cells of the top on an L, no two Ls overlapping
and no L past the die edge (run cluster-route-15). A chip-level check that
takes the cluster's tiles as bounding boxes will report the same overlaps.

9 Hand-off contents
===================

``make handoff`` builds the views of both levels and copies the files below
into ``build/handoff`` (``handoff-files`` in the Makefile). ``make reports``
writes the power, IR and timing reports into its ``reports`` folder
(``scripts/reports/reports.mk``). Both write ``MANIFEST.csv``, which gives
every file with its level, corner or mode, writer, run, commit and the
first twelve digits of its SHA-256. In run release-1.1 ``make handoff`` ran
after ``make reports``, and its manifest lists 67 files, the 22 below and
the 45 report files, all from runs tile-route-9 and cluster-route-16 at
commit ``6ae63ba``. The SDC files are the checkout's constraints, copied by
``make handoff``.

=====================================  =======  ==============================  ================
File                                   Level    Corner or mode                  Run
=====================================  =======  ==============================  ================
``drp_tile/6_final.gds``               tile     none                            tile-route-9
``drp_tile/6_final.odb``               tile     none, router's database         tile-route-9
``drp_tile/6_final.v``                 tile     none, scan inserted             tile-route-9
``drp_tile/6_final.spef``              tile     one extraction for all corners  tile-route-9
``drp_tile/6_final.sdc``               tile     func, after routing             tile-route-9
``drp_tile/drp_tile.lef``              tile     none                            tile-route-9
``drp_tile/drp_tile_ss.lib``           tile     SS, func                        tile-route-9
``drp_tile/drp_tile_tt.lib``           tile     TT, func                        tile-route-9
``drp_tile/drp_tile_ff.lib``           tile     FF, func                        tile-route-9
``drp_tile/drp_tile_func.sdc``         tile     func                            tile-route-9
``drp_tile/drp_tile_shift.sdc``        tile     shift                           tile-route-9
``drp_cluster/6_final.gds``            cluster  none, the tile's GDS merged in  cluster-route-16
``drp_cluster/6_final.odb``            cluster  none, router's database         cluster-route-16
``drp_cluster/6_final.v``              cluster  none, the tile as a cell        cluster-route-16
``drp_cluster/6_final.spef``           cluster  one extraction for all corners  cluster-route-16
``drp_cluster/6_final.sdc``            cluster  func, after routing             cluster-route-16
``drp_cluster/drp_cluster.lef``        cluster  none                            cluster-route-16
``drp_cluster/drp_cluster_ss.lib``     cluster  SS, func                        cluster-route-16
``drp_cluster/drp_cluster_tt.lib``     cluster  TT, func                        cluster-route-16
``drp_cluster/drp_cluster_ff.lib``     cluster  FF, func                        cluster-route-16
``drp_cluster/drp_cluster_func.sdc``   cluster  func                            cluster-route-16
``drp_cluster/drp_cluster_shift.sdc``  cluster  shift                           cluster-route-16
``reports/power.rst``, ``ir.rst``      both     TT, func                        both runs
``reports/timing.rst``                 both     SS and FF, func and shift       both runs
=====================================  =======  ==============================  ================

The ``6_final.spef`` of each level is OpenRCX's extraction of the routed DEF
(``flow/common/final_rc.tcl`` for the tile, ``flow/cluster/final_rc.tcl``
for the top), the extraction that sign-off uses, and the flow's final
timing, the views, flat timing and power read it. The tile's equals
sign-off's SS parasitics of run tile-route-9 line for line. The router's own
extraction of each level is kept in the build folder as
``6_final_router.spef`` and is not handed off. The ``6_final.odb`` files are
the router's own databases, which OpenROAD cannot read. ``make handoff``
does not copy the DEF files, nor the reports of the sign-off runs (power, IR
and timing by mode and corner under ``build/signoff/<level>``).

10 Open items
=============

The items below are open after run release-1.1. Each figure names its run.

======================  ==================================  =============================
Item                    Figure                              Run
======================  ==================================  =============================
``macros:overlap``      121,406 overlaps (``tool:``)        sign-off of cluster-route-16
``placement:legal``     padding fails at each of the 8      sign-off of cluster-route-16
                        tiles, no overlap (``tool:``)
Stand-in for both       0 of 165,595 cells on an L          ``make overlap-cluster`` on
                                                            cluster-route-16
Cluster mutants         29 of 30 random and 19 of 20        sign-off of cluster-route-16
                        control caught, 6 and 91 proved
                        equal by own scripts
Handshake registers     three misses from power-up values,  ``make formal-powerup-1.1``
                        settling not proved                 on ``6ae63ba``
======================  ==================================  =============================

The two ``tool:`` rows are faults of the command. With the tile's L stated
on an OVERLAP layer that a run-time copy of the technology LEF declares,
the overlap test of the legality check accepts the L, but its padding test
and the macro check still take each tile as its bounding box
(``runs/overlap_layer.rst``). A chip-level check that takes the cluster's
tiles as bounding boxes will report the same.

Mutant 15, which survived release 1.0, is caught. Interface specification
section 2.4 states the earliest and latest rise of ``rx_ready`` after a
reset, and the cluster bench checks them on every reset. Survivors 6 and 91
are proved equal, 91 for resets of two cycles or more
(``runs/mutants_cluster.rst``, section 5).

The 24 registers of the reset handshake have no reset by design. A formal
check of the RTL starts them from every value and gives each pin one pulse
of at least one period of its clock (``runs/reset_powerup.rst``). From some
of those values one side finishes a sequence that the other has not
joined, and an ``rx`` beat can be accepted, or a ``tx`` FIFO word read,
before both sides have cleared.
Holding both pins asserted from power-on does not remove all of them. With both
pins held for 4 to 16 edges of their clocks, the ``tx`` read and the early
leave from reset remain, because a stale acknowledge from power-up keeps
the core side from clearing while the pins are held. A fix needs a change
of the RTL, which release 1.1 does not make. ECO 1 makes it for release
1.2, with the power-on rule of section 5 (design specification, section 9).
With release 1.1 the integrator should not take the first reset after
power-up as a clean reset of the FIFOs. A second reset of both pins,
given once ``rx_ready`` has risen, starts from the running state, from
which the protocol models of the RTL handshake pass
(``doc/protocol_models.rst``). This is reasoning from those
models, whose start is the running state with both FIFOs empty; it was not
checked from the state that the first reset leaves.

Two items of run cluster-route-10 are closed. The second ``rst_n`` pulse
that could raise ``rx_ready`` between two reset sequences is handled by the
RTL of commits ``65132c4`` and ``668e611``, which run cluster-route-15
holds, given the requirements of section 5. The bench's ``reset_pulses``
run passes on it (sign-off of cluster-route-15). The gap in hold at FF
between the flow's final timing and sign-off was traced to the two
extractions. The router's own spreads a long wire's capacitance along it,
while OpenRCX, which sign-off uses, puts most of it at the far node, so the
long clock wires into the side pockets gave later capture clocks at
sign-off. From run cluster-route-11 on, the top's final timing and views
read OpenRCX's extraction, and from run cluster-route-15 on hold is
repaired only in the pass on that extraction, which aims at 5 ps. In run
cluster-route-15 that pass reads +6.96 ps of hold and adds no cell, and
sign-off reads +7.0 ps at FF.

Two items of run final-1 are closed at their cause. The routed repair no
longer keeps 20 ps of hold margin on the router's extraction, so the scan
hold repair of the top came to 31 cells in run cluster-route-15, against
1,037 in run cluster-route-12 (``scripts/cell_classes.py`` on the routed
DEF). The top's pocket rails, which ended short of the last M5 strap in the
tiles' halo, are now drawn on over it with their via stack, and the static
drop of the top's worst rail at full load is 0.72% (sign-off of run
cluster-route-15), or 0.67% in ``make reports``, against 1.03% in run
cluster-route-12.

The sign-off command's DRC deck ran on 236 of the top's 1,176 windows, and
the rest of the die was not checked by it. The kit has no LVS deck, so LVS
traced the GDS's metal and vias to the cells' pins and extracted no device
(sign-off of run cluster-route-15).
