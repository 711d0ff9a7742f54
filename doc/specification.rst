.. ==========================================================================
.. specification.rst : design specification, floorplan and clocking
.. ==========================================================================

===================================
Eskilstuna-DRP design specification
===================================

1 Design
========

Eskilstuna-DRP is one cluster of a network adapter's offload array. The chip
carries eight clusters. A cluster holds eight copies of one hardened tile,
``drp_tile``, and the top that feeds them, ``drp_cluster``. The kit is ASAP7.
The core clock runs at 850 MHz at the SS corner (0.63 V, 100 C) and the
fabric clock at 500 MHz.

A tile is a 3 x 4 array of nine byte processing elements (PE) and three
memory elements (ME), the 3:1 mix of the reference paper "Spatiotemporally
parallel reconfigurable computing array architecture for multi-data stream
processing" (section on the array organisation). Every element stores
``CONTEXTS`` configuration words. A state-transition controller picks the
next context every cycle from the elements' flags and a per-context
transition table. The top receives a 256-bit packet stream, moves it into the
core domain, dispatches whole packets to the tiles in rotation over 64-bit
links, and merges the results back in order. Configuration travels in-band.

The ports, formats and all behaviour seen at the ports are given in the
interface specification.

2 Levels, clocks and modes
==========================

The names below are used by the constraints, the sign-off configurations and
the locked limits.

==================  =================  ===================================
Item                Name               Value
==================  =================  ===================================
Hardened partition  ``drp_tile``       eight instances of one design
Top                 ``drp_cluster``    crossings, dispatch, merge, resets
Core clock          ``clk``            1.176 ns (850 MHz), both levels
Fabric clock        ``fab_clk``        2.000 ns (500 MHz), top only
Functional mode     ``func``           ``scan_en`` = 0
Scan shift mode     ``shift``          ``scan_en`` = 1, both clocks 10 ns
Core reset          ``rst_n``          asynchronous at the top,
                                       synchronous at the tile
Fabric reset        ``fab_rst_n``      asynchronous, top only
Sizing parameter    ``CONTEXTS``       12 (6 to 12 allowed)
==================  =================  ===================================

``CONTEXTS`` was set from the first synthesis at the SS corner, which gave
the tile the cell counts below. Twelve contexts bring the tile nearest the
customer's estimate of 26,000 cells, and throughput does not depend on the
value, because the header rewrite uses two contexts. The rows for 8 and 12
are the project's synthesis (``make tile-synth``). The rows for 6 and 10 are
trial syntheses of the same RTL at a lower effort, so they are estimates.

==========  =======  =====  ==============================
CONTEXTS    Cells    Flops  Run
==========  =======  =====  ==============================
6           20,793   6,496  trial synthesis
8           22,135   7,440  ``make tile-synth``, ``eb75217``
10          23,486   8,384  trial synthesis
12          25,206   9,328  ``make tile-synth``, ``CONTEXTS`` 12
==========  =======  =====  ==============================

The top synthesizes to 26,368 cells with 15,292 flops (sign-off of run
cluster-route-15 in run release-1, commit ``ee16deb``, tile as a macro),
against the customer's estimate of 14,000 and the 24,000 of the
Eskilstuna-DRP implementation plan, section 10, which is corrected to about
26,000 at synthesis. The queues and FIFOs that line rate needs at 72-byte
packets are about 15,000 flops, as that section derives, and the rest is the
dispatcher, the merger and the eight dispatch nodes.

Layout adds about 15,000 cells to the top, so that the routed top holds
41,351 cells of 8,066.5 um2 (run cluster-route-15). The table gives them by
class, as ``scripts/cell_classes.py`` sorts the routed DEF, with taps, fill
and the eight tiles left out. Logic, flops, clock gates and port buffers
come from the function and the ports. The scan-enable tree and the clock
tree come from the floorplan, and the repair classes from timing.

========================  ======  ==========  ===============
Class                     Cells   Area (um2)  Leakage TT (uW)
========================  ======  ==========  ===============
Logic                     10,716  1,204.2     4.028
Flops and latches         15,316  5,579.8     40.005
Clock gates               166     43.6        0.514
Port buffers              442     51.4        1.177
Scan-enable tree          726     93.1        0.228
Clock tree                1,552   221.0       5.731
Placement buffering       8,743   549.6       5.636
Setup repair              81      7.2         0.041
Slew repair               1,060   102.8       1.369
Scan hold repair          31      2.6         0.006
Functional hold repair    2,518   211.2       0.481
Total                     41,351  8,066.5     59.214
========================  ======  ==========  ===============

Two classes were cut at their cause in runs cluster-cells-1 to -3. The
scan-enable tree is built by halving its loads into leaves of at most 32
loads and 30 um, where repair had chained 2,593 small buffers, and the
chains follow the clock tree, latest clock first, where a scan order by
position had taken 2,114 hold buffers (run cluster-route-10). Scan hold
repair rose again to 1,037 buffers in run cluster-route-12, because the
repair on the routed top kept 20 ps of hold margin on the router's
extraction. Hold is now repaired only in the pass on sign-off's extraction,
which aims at 5 ps (commit ``a5995a7``), and the scan hold repair of run
cluster-route-15 is 31 cells.

The whole cluster, the top and its eight tiles, holds 233,131 logic cells
at synthesis (26,363 + 8 x 25,846, the sign-off's count at all levels) and
41,351 + 8 x 28,969 = 273,103 cells after layout (runs tile-route-8 and
cluster-route-15), against the customer's estimate of about 222,000.

Every control register (valid bits, states, counters, pointers, flags) has a
synchronous reset behind a two-stage reset synchronizer, because no ASAP7
scan flop has an asynchronous reset. Registers that hold data under a valid
bit (FIFO and queue slots, link words, the ``tx`` beat with its keep, last
and error) and storage that only configuration writes (context stores,
control words, banks, operand registers) have no reset. The registers of
the reset handshake and its synchronizers have none either, since a cleared
stage would read as a handshake edge. They power up in any state. A core
state that is none of the four waits in ``CORE_DONE`` for the fabric side,
and the project's four-state simulation starts these registers from known
values of several seeds. The protocol models start every run idle, so
power-up from unknown values is covered by simulation alone.

3 Tile
======

3.1 Context pipeline
--------------------

A context decision takes four register stages, which meets the requirement of
at most four cycles from a raised flag to the first result under the chosen
context. The table gives the work and the long wire of each stage.

========  ============================================  ==========================
Stage     Work                                          Long wire
========  ============================================  ==========================
S0        element datapath, result and flag registered  none
S1        twelve flags and the link flags reach the     flags across both arms
          STC, which registers the next context
S2        the context pointer reaches every store's     pointer fanout around the
          read mux, and each element registers its      notch
          configuration word
S3        first result under the new context            none
========  ============================================  ==========================

The STC and the clock root sit at the notch's inner corner, where the three
quadrants meet, so the flag and pointer wires are at most about one bounding
box width of Manhattan length.

3.2 Link buffers
----------------

The input link is registered next to its pins and feeds an input buffer. The
output buffer takes row 2's words and drives the output link from registers.
The feed rule (interface specification, section 1.5) lets a word enter row 0
only when the output buffer has room for it and for every word in flight, so
a streaming context never waits inside a packet while ``out_ready`` is high.

3.3 Clock gating
----------------

The tile's clock passes one root gate next to the ``clk`` pin. Its enable is
``clk_en`` from the top's dispatch node, or the tile's reset. Below it sit
one gate for each element (mask bit or reset), one for each context word of
each store (its write enable), and one for each bank word (its write
enable). Every gate's test enable is ``scan_en``.

4 Cluster top
=============

4.1 Data flow
-------------

Two asynchronous FIFOs of eight 256-bit beats with Gray pointers carry the
stream into the core domain and back. The dispatcher, the sixteen per-tile
queues and the merger run in the core domain. Each tile has a dispatch node
with the pipeline registers of its two links, its registered reset, its
``clk_en`` logic and its ``cfg_error`` register.

4.2 Throughput
--------------

The fabric carries 256 bits x 500 MHz = 128 Gbit/s, or 150.6 bits per core
cycle. One tile link carries 64 bits x 850 MHz = 54.4 Gbit/s, and the eight
carry 435 Gbit/s. The workload is the header rewrite on 64-byte Ethernet
frames, the packet-rate worst case. With its descriptor a frame is 72 bytes,
three beats and nine words, so line rate is 166.7 million packets per second,
and each tile receives one packet every 24 fabric cycles (40.8 core cycles).

A long packet passes one link, so its rate falls towards 54.4 / 128 = 42.5%
of line rate. Line rate at 1,500 bytes would need about 860 bytes of queue per
tile. That does not fit the top, because the architecture sends whole packets
over one 64-bit link, and the rate for long frames is accepted as measured.

The table gives the sustained rate for each frame size, measured by the
cluster testbench's rate run (``+test=rate``) at commit ``1be8b41``. The run
is an RTL simulation at the core and fabric clocks of section 2, with frames
back to back and ``tx_ready`` high. Each window opens after the frames
before it have filled the rx FIFO and the queues to their steady state.

=============  =============  ==============  ==========  ===============
Frame (bytes)  Frames before  Frames counted  Rate (% of  Core cycles
                                              line rate)  a packet
=============  =============  ==============  ==========  ===============
64             24             120             100.0       5.1
128            96             64              65.4        13.0
1,500          2              8               41.3        197.5
9,000          1              4               40.2        1,194
=============  =============  ==============  ==========  ===============

At 128 bytes the results back up into the egress queues. The two slots of
a queue hold half a result, and the tile sends the second half only as the
merger frees the slots of the first. The outer tiles (0, 3, 4 and 7) have
one more register on each link, and their credit of two egress slots covers
eight of the nine cycles of their credit loop. A long result therefore
leaves an outer tile at eight words in nine core cycles, which keeps long
frames below 42.5%.

5 Floorplan
===========

5.1 Tile
--------

The tile is an L, a bounding box of W x H with a W/2 x H/2 notch at one
corner. The three remaining quadrants hold rows 0, 1 and 2, so data flows
from the input edge along one arm, through the corner quadrant, and out along
the other arm. Nothing of the tile (cells, wires, straps) lies in the notch,
where the top places the tile's dispatch node. All ports lie on the notch's
two inner edges. The tile routes signals on M2 to M6. Its grid is M1 and M2
rails with M5 and M6 straps that stop at the notch, and its supply pins are on
M6.

Utilization is 58% of the L area, measured on the routed tile as standard-cell
area without fill, taps and decap. The outline is fixed at RTL freeze from the
routed cell area, as section 9 derives.

5.2 Cluster
-----------

The tiles sit in two rows of four with channels of 10 um. Orientations are
chosen so that the notches of the four middle tiles meet around the centre
and form one pocket, which holds the hub and the four middle dispatch nodes.
The notches of the two outer tiles on each side face the centre line and form
a side pocket with their dispatch nodes. Over a tile the top has only M7,
which runs vertically, so every horizontal crossing uses a channel. The
``rx`` pins sit on the bottom edge and the ``tx`` and ``cfg_error`` pins on the
top edge, at the centre. The ``cfg_error`` registers of the outer nodes are
placed in the centre pocket with the hub, so that every port register of the
core domain shares the centre's part of the clock tree.

5.3 Power grid
--------------

The top has M7 straps over the whole cluster that land on the tiles' M6 pins
and on the top's own M5 and M6 straps in the pockets and channels. Wide M8 and
M9 straps carry power only, fed from bumps on a 50 um grid that alternate VDD
and VSS. The IR analysis takes the bumps as the only sources, each as points
on the straps under its pad.

6 Timing budgets
================

The setup uncertainty is 3% of each period (35.3 ps on ``clk``, 60 ps on
``fab_clk``, 300 ps in shift) and the hold uncertainty is 8 ps, with 5% OCV
derates on cells and nets. The fabric ports have 0.9 ns of outside delay on a
2.0 ns period, so ``rx`` and ``tx`` are registered at the pocket's edge.

Every tile input is registered close to its pin and every output comes from
a register. The tile keeps 0.45 ns of the period for an input path and
0.35 ns (30% of the period) for an output path, so the outside delay is
0.726 ns for an input and 0.826 ns for an output. The hold budget is
-0.04 ns, so the levels may be offset by 40 ps without hold buffers at the
boundary. An input word fans out to the four slot registers of the input
buffer, and with 0.35 ns the routed tile could not meet setup at SS and hold
at FF together on those paths (run tile-route-3). The top's side of an input
path is a register in the notch and a short wire, well inside 0.726 ns. The
top's clock tree is balanced against the routed tile's timing views. Every
crossing and asynchronous input is bounded by ``set_max_delay`` of 1.0 ns,
shorter than either period, so that no two Gray steps are in flight.

Two registers sample ``rst_n`` on the falling ``fab_clk`` edge, and the
second feeds the rising-edge handshake half a cycle later. Release 1.1's
constraints time ``fab_clk`` at a 50% duty cycle. The functional
constraints of the ECO 1 top let it fall at 1.1 ns, the 55% limit of
interface specification section 2.4, so those paths are timed with the
0.9 ns that they have at that limit.

7 Power and IR
==============

Full load is all eight tiles running the stress program, which changes
context every cycle on random data held in the memory elements. Idle is both
clocks running with no packets, every program started and waiting, and every
root gate off. Two tiles busy is two tiles running the stress program,
started by configuration, and six idle. The targets are these.

===========================================  ==========================
Target                                       Limit
===========================================  ==========================
Idle standard-cell power                     at most 15% of full load
Two of eight tiles busy                      at most 40% of full load
Flops behind clock gates                     at least 95%
Static IR drop per rail at 1.25 x full load  at most 3%
SLVT cells                                   at most 35%
===========================================  ==========================

Drop scales with current, so 3% at 1.25 times full-load power is 2.4% at
full-load power. It is shared as 0.6% in the tile and 1.8% in the top,
because the drops of the two levels add.

8 Test
======

Flops are swapped for SDFH scan flops after the floorplan and stitched by
location after global placement. The tile has four chains. At the top, the
tile chains are joined across tiles with a lockup latch at each crossing of
levels, fabric-domain flops get chains of their own, and no chain ends on a
synchronizer's first stage. Every clock gate's test enable is ``scan_en``.

9 RTL freeze
============

The RTL is frozen at commit ``020ebc7``. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and the change and
its reason are entered in ``runs/``.

The changes made after the freeze are listed below.

===========  ================================  ================================
Commit       Change                            Reason
===========  ================================  ================================
``65132c4``  ``drp_reset_control`` raises      A second short ``rst_n`` pulse
             ``core_up`` only as the core      that reached the core side as
             side enters ``CORE_RUN``, no      its reset sequence closed let
             longer in ``CORE_DONE``. Ports,   ``rx_ready`` rise for 1 to 4
             registers and every other         ``fab_clk`` cycles before the
             behaviour are unchanged.          pending sequence lowered it, and
                                               a beat taken then was dropped.
                                               No port may accept a transfer
                                               while the logic behind it is in
                                               reset. The RTL handshake model
                                               fails on the old RTL and passes
                                               on the new (protocol models,
                                               section 3.5).
``668e611``  ``drp_reset_control`` also        The cluster testbench run
             samples ``rst_n`` on the          ``reset_pulses`` still failed
             falling ``fab_clk`` edge, two     at 5 of 116 pairs on
             flip-flops whose last stage       ``65132c4``. A second ``rst_n``
             joins the rising-edge sample.     pulse of one ``clk`` period
                                               escaped the fabric side's
                                               sampler, and ``rx_ready`` rose
                                               4 ``fab_clk`` cycles after the
                                               pin fell. Every pulse of one
                                               ``clk`` period or more is now
                                               caught, and the run passes.
``0f670ae``  ECO 1 on release 1.1's routed     The formal power-up check fails
             top, as a patch of                on release 1.1
             ``drp_reset_control`` that        (``runs/reset_powerup.rst``).
             ``make eco1-src`` applies to a    From power-up values of the
             copy of the frozen RTL            handshake, which no pin resets,
             (``eco/eco1/10_rtl.patch``).      one side finishes a sequence
             While its pin sample is           that the other has not joined.
             asserted, each side is held in    An ``rx`` beat is accepted at
             its hold state with its request   5.2 ns while the core side is in
             raised. The core side clears      ``CORE_CLEAR``. A ``tx`` FIFO
             only on an acknowledge that       read at 12.1 ns uses core-side
             rises after it has seen the       pointers that still hold
             acknowledge low since its         power-up values. The core side
             release. The fabric side          leaves reset at 4.1 ns before
             acknowledges only after two       the fabric side has cleared. A
             rising edges that see ``rst_n``   power-on hold of both pins does
             released, and an ``rst_n`` pulse  not help, because a stale
             seen while it acknowledges sends  ``FAB_ACK`` and ``CORE_DONE``
             it back through ``FAB_HOLD``. No  pair wait for each other as long
             flip-flop, reset or port is       as a pin is held, and
             added, and the tile is            ``fab_hold`` then falls at 20.1
             unchanged. The steps, bounds and  ns before the core side has
             power-on rule are in interface    cleared. A pulse shorter than 8
             specification, section 2.4. A     edges can be released before a
             reset pulse, at power-on and      request or acknowledge of an
             after, must span at least 8       older sequence has passed the
             rising edges of its own clock,    other side's synchronizers. That
             and the RTL patch of this commit  side then takes it as fresh, the
             is kept.                          two sides run one sequence
                                               apart, and ``rx_ready`` can rise
                                               while the core side is in
                                               ``CORE_CLEAR``. Release 1.1's
                                               handshake has the same limit,
                                               and 8 edges is the figure of the
                                               power-on rule.
``bb7638e``  ECO 1's second RTL patch of       A packet with no payload must
             ``drp_dispatcher``, in            reach its tile as one word with
             ``30_empty_word.patch``. A first  ``in_keep`` 0 and ``in_data`` 0
             beat with fewer than two words    (interface specification,
             passes beat word 1 as 0 to the    section 2.2). Release 1.1 gave
             ingress queues, whose lane 0      that word the ``rx`` bytes after
             then holds the one word of a      the descriptor, which section
             packet with no payload. No        2.1 leaves free. A configuration
             flip-flop or port is added, and   tile read them as a record, so a
             the tile is unchanged.            HALT there halted it and an
                                               unknown kind set ``cfg_error``,
                                               and a program took them as
                                               data. The ECO's bench run
                                               ``config_empty`` fails without
                                               the patch and passes with it.
===========  ================================  ================================

ECO 1 leaves the RTL, benches and scripts of release 1.1 as they are, so
that ``make`` still rebuilds that release. Its patches are applied in name
order, without fuzz, to a copy of ``rtl/`` and ``tb/`` in
``build/eco1/src`` (``make eco1-src``).

The top's layouts up to run cluster-route-10 were made from the RTL before
``65132c4``. Run cluster-route-12 (commit ``b7ca364``) lays the top out
again from the changed RTL. Its scan chain of ``fab_clk`` flops holds the
two falling-edge flops. A falling-edge flop that follows a rising-edge one
on a chain adds no shift cycle, so the two lead chain 11 (commit
``ede6b4d``), and a shift passes through all twelve chains (``make
scan-cluster`` on run cluster-route-15). The sampler needs every ``rst_n``
pulse to last one ``clk`` period and ``fab_clk`` to keep a duty cycle
between 45% and 55%, and from ECO 1 on every reset pulse must span at
least 8 rising edges of its own clock (interface specification, section
2.4).

The tile's outline follows from the routed tile at 12 contexts (run
tile-route-4), whose standard cells, without fill and taps, cover
5,421.7 um2. At 58% of the L, which is three quarters of its W x W box,
the side follows as the table derives it.

=========================  ===================================  ================
Quantity                   Derivation                           Value
=========================  ===================================  ================
Area of the L              5,421.7 / 0.58                       9,347.8 um2
Side, exact                sqrt(9,347.8 x 4 / 3)                111.64 um
Side, on the row grid      next multiple of 2 rows (0.54 um)    111.78 um
Notch                      half the side                        55.89 um
=========================  ===================================  ================

The routed tile on this outline covers 57.8% of its L (run tile-route-5).
The cluster's die follows from the tile's box, two rows of four tiles,
channels of 184 sites (9.936 um) between columns and 36 rows (9.72 um)
between rows, and 8 rows (2.16 um) from the core to the die on every side,
as ``flow/cluster/floorplan.py`` computes it.

=========================  ===================================  ================
Quantity                   Derivation                           Value
=========================  ===================================  ================
Die width                  2 x 2.16 + 4 x 111.78 + 3 x 9.936    481.248 um
Die height                 2 x 2.16 + 2 x 111.78 + 9.72         237.600 um
Centre pocket              four notches with the channels       121.7 x 121.5 um
Side pockets               two notches with one channel         65.8 x 121.5 um
=========================  ===================================  ================
