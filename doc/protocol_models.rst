.. ==========================================================================
.. protocol_models.rst : Murphi models of dispatch, merge and reset
.. ==========================================================================

=====================================
Eskilstuna-DRP protocol models
=====================================

Three Murphi models check the cluster's packet protocol and its reset
handshake. The message model follows packets from ``rx`` through the
dispatcher, the tile queues and the merger to ``tx``, with a core reset at any
moment. The crossing model follows a fabric-led reset handshake and the
pointers of both asynchronous FIFOs edge by edge, with ``clk`` and ``fab_clk``
interleaved in every order. The RTL handshake model does the same for the
core-led handshake that the RTL implements, register by register. All three
are explicit-state models for ``rumur``. The script
``model/murphi/run_models.sh`` generates each checker, compiles it with
``cc -O2 -mcx16``, runs it on four threads for at most ten minutes, and
exits with status 1 when a run does not end as listed in section 6. ``make
model`` runs it, outside CI.

1 Message model
===============

1.1 Contents
------------

``model/murphi/cluster_messages.m`` holds the fabric source and the fabric
side of ``rx``, the rx FIFO, the dispatcher, one ingress queue and one egress
queue per tile, the tiles, the merger, the tx FIFO, the fabric side of ``tx``
with its output register, and the core reset. Every component is a set of
atomic steps, so steps of different components interleave freely.

The tile is an abstract server. It takes one word a step, answers every data
packet with exactly one result, and may at any word stop echoing (a halted
tile or a program fault) and close the result with one error word when the
packet's last word arrives. A configuration packet gives no result.

A core reset drops every word in the core domain and both FIFOs, resets the
tiles and sets both rotations to tile 0. The fabric-side bits ``rx_inside``,
``rx_discard``, ``tx_inside``, ``tx_close`` and the tx output register
survive it. While the reset is asserted, ``rx`` accepts only beats of an
interrupted packet, which it discards.

The model is run at the smallest size at which requests collide. Its sizes
are these.

===========================  =============  ==========
Item                         Model          Design
===========================  =============  ==========
Tiles                        2              8
Words per beat               2              4
Ingress queue, words         2              sized in the specification
Egress queue, words          2              8
rx and tx FIFO, beats        1              8
Data packet, words           1 to 4         up to 9 kbytes
Configuration packet, words  4 (two beats)  any
Other kind, words            4 (two beats)  any
Core resets per run          1              any
===========================  =============  ==========

A data packet of four words (descriptor and three payload words) gives a
result of three words, one more than the egress queue holds. The descriptor
fills word 0 of the first beat, so the zero-payload packet (one word with
``keep`` 0 at the tile) is included.

1.2 Checks
----------

Data packets are anonymous except one, which the source may mark at any
point. Because any packet can be the marked one, a check on the marked packet
holds for every packet. The checks are these.

================================  ============================================
Check                             Fails when
================================  ============================================
Result whole and once             a word of the marked result is missing,
                                  repeated or out of place, or the result
                                  appears twice or after its packet was
                                  dropped by a reset
Order                             a result comes from another tile than the
                                  rotation gives, counted from tile 0 after
                                  each reset
One packet per result             a beat holds words of two packets, or a
                                  beat inside a result is not full
Tile delivery                     a tile receives a packet that it was not
                                  named for, or data and configuration in
                                  another order than at ``rx``
Descriptor                        a payload beat is decoded as a descriptor,
                                  or a descriptor arrives inside a packet
Closing beat                      it is sent with no result open, or a result
                                  stays open when the next one starts
Rotations                         the dispatch rotation differs from the
                                  reference rotation while no packet is in
                                  the dispatcher
Deadlock                          no step is enabled
================================  ============================================

The source stops only when ``rx_ready`` is 0, so a blocked path always ends
in a state without enabled steps. The reset can fire once per run, so no
state before it is ever stuck. The same states are reached again after a
reset at the start of a run, and there deadlock is checked.

1.3 Left out
------------

The model leaves out the following.

- Three or more tiles, a second core reset in one run, and the fabric reset
  (the crossing model covers two resets of either pin).
- Tile programs, commands, ``cfg_error``, data values, ``keep`` bits and
  ``tx_error``. A halted tile and a program fault are both the
  nondeterministic cut of section 1.1.
- A configuration packet with no payload or of one beat.
- ``clk_en``, ``busy`` and the one-cycle delay of each tile's reset in its
  dispatch node.
- Timing and throughput. A livelock is not checked, only deadlock.

2 Crossing model
================

2.1 Handshake
-------------

``model/murphi/reset_crossing.m`` is written cycle by cycle and contains a
fabric-led handshake, which set the rules of section 4. The RTL implements
the core-led handshake of section 3 instead. Each pin only sets its own side's
request and resets its own datapath at once. The pointers of the FIFOs have
no reset and are cleared only by the handshake, so no pointer ever jumps
while the other side compares it. The fabric side drives the handshake.

The core side has the following states.

=============  ==============================================================
State          Action
=============  ==============================================================
``C_RUN``      The core datapath runs while ``core_request`` is 0. When
               ``fabric_hold`` is seen, the rx read and tx write pointers are
               cleared, the datapath is reset, ``core_request`` is cleared
               and ``core_cleared`` is set (``C_CLEARED``).
``C_CLEARED``  When ``fabric_hold`` is seen low and ``rst_n`` has passed its
               synchronizer, ``core_cleared`` and ``core_request`` are
               cleared (``C_RUN``).
=============  ==============================================================

The fabric side has the following states.

==========  ================================================================
State       Action
==========  ================================================================
``F_RUN``   The fabric datapath runs while ``fabric_request`` is 0. When
            ``core_request`` is seen or ``fabric_request`` is set,
            ``fabric_hold``, ``tx_close`` and, if ``rx_inside`` is set,
            ``rx_discard`` are set (``F_STOP``).
``F_STOP``  When ``core_cleared`` is seen, the rx write and tx read pointers
            are cleared, ``fabric_request`` and ``fabric_hold`` are cleared
            (``F_DONE``).
``F_DONE``  When ``core_cleared`` is seen low, the side goes back to
            ``F_STOP`` if ``fabric_request`` is set, else to ``F_RUN`` once
            ``fab_rst_n`` has passed its synchronizer.
==========  ================================================================

``rst_n`` sets ``core_request`` and ``fab_rst_n`` sets ``fabric_request``,
both asynchronously. ``fab_rst_n`` also clears ``rx_inside``,
``rx_discard``, ``tx_inside``, ``tx_close`` and the tx output register. The
state registers and the control synchronizers are reset only while both pins
are asserted, which sets both requests (power-up). The three control bits
cross through two flip-flops each. Each side holds its synchronizers of the
other side's pointers at zero while it is in reset, which for the core side
means ``C_CLEARED`` or ``core_request`` set, and for the fabric side a state
other than ``F_RUN`` or ``fabric_request`` set.

``rx_ready`` is ``rx_discard``, or else 1 in ``F_RUN`` with
``fabric_request`` 0 and room in the FIFO. The tx FIFO is read into the
output register only in the same condition and while ``tx_close`` is 0.

2.2 Checks
----------

Each slot of both FIFOs carries a reference bit that is set by a write and
cleared by a read, and all slots are flushed when both pointers of a FIFO
are zero after a clear. The checks are these.

======================================  ======================================
Check                                   Fails when
======================================  ======================================
No stale beat                           a beat is read from a slot that holds
                                        no unread beat of the current
                                        session, at either side
No overwrite                            a beat is written over an unread one
Safe clear                              a pointer is cleared while the other
                                        side runs
Both sides cleared                      a side leaves reset before both
                                        sides have cleared their pointers
                                        while both were in reset, unless a
                                        newer request is already pending
Pins                                    a datapath runs while its pin is
                                        asserted
``rx_ready``                            the fabric side runs while the core
                                        side waits in ``C_CLEARED``
rx packets                              the core side reads a packet cut or
                                        joined to another
tx results                              a tx result is cut or joined, or the
                                        closing beat comes with no result open
Progress                                both sides are not out of reset
                                        ``ROUNDS`` rounds after the last pin
                                        edge
======================================  ======================================

A round ends when both clocks have ticked since the last one. A control
synchronizer may take one extra cycle for each change (metastability).

2.3 Sizes and left out
----------------------

The FIFOs are two beats deep, with pointers of one address bit and one wrap
bit, and a run has up to two pin assertions of any length on either pin. The
progress check runs with the datapaths idle, because the handshake does not
depend on them, and the safety checks run without the round counter. Both
cuts keep each run under five minutes.

The model leaves out the following.

- The Gray code bit by bit and metastability on pointer synchronizers. A
  pointer steps by one or is cleared, and every clear is checked against a
  held synchronizer.
- FIFO depth 8. The pointer at 5 of depth 8 is the pointer at 1 of depth 2
  with the wrap bit set.
- Packet contents and tiles. A metastable control bit that stays unresolved
  for more than one extra cycle.

3 RTL handshake model
=====================

3.1 Contents
------------

``model/murphi/reset_handshake_rtl.m`` follows ``drp_reset_control``,
``drp_fabric_rx``, ``drp_fabric_tx`` and ``drp_async_fifo`` register by
register. Each rule is one rising edge of ``clk``, one rising or falling
edge of ``fab_clk``, or one pin edge. The falling edge clocks only the
second sampler of ``rst_n`` on the fabric side, and the two edges of
``fab_clk`` alternate. The core side leads the handshake with the following
states.

==============  ============================================================
State           Action
==============  ============================================================
``CORE_RUN``    ``core_up`` is 1. Runs until its pin, a pending pulse or
                ``fab_request`` is seen, then ``CORE_HOLD``.
``CORE_HOLD``   ``core_request`` and ``core_reset`` are 1. When ``fab_ack``
                is seen, the rx read and tx write pointers are cleared
                (``CORE_CLEAR``).
``CORE_CLEAR``  Keeps clearing until the pin is released (``CORE_DONE``).
``CORE_DONE``   ``core_reset`` follows the pin only, and ``core_up`` stays 0.
                When ``fab_ack`` is seen low, goes to ``CORE_HOLD`` on a new
                start, else to ``CORE_RUN``. A pin seen here is kept in
                ``core_pending``, which holds ``core_reset`` at 1.
==============  ============================================================

The fabric side has the following states.

============  ==============================================================
State         Action
============  ==============================================================
``FAB_RUN``   Runs until its pin, ``core_request`` or its own sample of
              ``rst_n`` (from either edge) is seen, then ``FAB_HOLD``.
``FAB_HOLD``  ``fab_request`` and ``fab_hold`` are 1. When ``core_request``
              is seen, the rx write and tx read pointers are cleared
              (``FAB_ACK``).
``FAB_ACK``   Keeps clearing. When ``core_request``, its pin and its sample
              of ``rst_n`` are all low, goes to ``FAB_HOLD`` if ``restart``
              is set (a new sample of ``rst_n`` came during ``FAB_ACK``),
              else to ``FAB_RUN``.
============  ==============================================================

``rx_ready`` is the port register, loaded with ``fab_enable_next``
(``FAB_RUN`` next, ``core_up`` seen, the pin not seen) and room in the FIFO
or a packet being discarded. Every synchronizer has two stages, and its
first stage may keep its old value for one extra edge after its input
changes. This holds for the four handshake bits always, and for the four
pin samplers when ``PIN_LATE`` is set. The pointer synchronizers of a side
are held at zero while ``core_reset`` or ``fab_hold`` is 1. A FIFO is empty
when the read pointer equals the synchronized write pointer, and full when
the write pointer less the synchronized read pointer is at least the depth.
A clear has priority over a step.

A run has up to two pin assertions, of either pin, and each may come in any
state of either side, the closing ones included. ``rst_n`` pulses may be of
any length, even shorter than a period of either clock. ``fab_rst_n`` is
held until its own sampler has caught it. The link partner is reset with it,
so it sends and takes nothing while ``fab_rst_n`` is asserted or in its
sampler, which covers the interface's rule that nothing passes while
``fab_rst_n`` is low. The core datapath is abstract. It reads the rx FIFO
whenever it is not empty, in reset as well (the dispatcher does), and writes
the tx FIFO whenever it is not full and the merger is not in reset. After a
clear it writes only once it has read a beat or is back in ``CORE_RUN``,
because the tiles are reset and have nothing to answer. Every run starts
with both sides idle and both FIFOs empty.

3.2 Checks
----------

A pulse counts once one of its samplers has caught it. Each slot carries a
reference bit as in section 2.2, and an rx beat written while
``core_reset`` is 1 is marked dropped. The checks are these.

======================================  ======================================
Check                                   Fails when
======================================  ======================================
No stale beat                           the core side takes a slot with no
                                        beat of the current session while
                                        ``core_reset`` is 0, or the fabric
                                        side loads one into the tx output
                                        register
No overwrite                            a beat is written over an unread one
Safe clear                              a clear moves a pointer while the
                                        other side's synchronizer of it is
                                        not held
``rx_ready``                            ``rx_ready`` is 1 while a reset is
                                        pending or running, that is while a
                                        caught pulse has not yet seen the
                                        pointers of both sides cleared, the
                                        core side is in reset or has a pulse
                                        pending, or the fabric side is out of
                                        ``FAB_RUN`` or has ``restart`` set
Both sides cleared                      the handshake is idle while a caught
                                        pulse has not seen the pointers of
                                        both sides at zero with both held
rx packets, tx results                  as in section 2.2, and the fabric
                                        packet bit differs from the link
Progress                                both sides are not idle with every
                                        pulse cleared ``ROUNDS`` rounds after
                                        the last pin edge
======================================  ======================================

The ``rx_ready`` check makes one exception. A pulse caught while both sides
are out of reset leaves ``rx_ready`` free until the fabric side has sampled
it or left ``FAB_RUN``, because no synchronizer can tell the fabric side
sooner, and the interface specification (section 2.4) lets ``rx_ready``
fall up to three ``fab_clk`` cycles after either pin. A pulse caught while a
sequence is still open gets no exception, so ``rx_ready`` must stay 0 from
the first pulse until the last sequence has ended.

A pulse that arrives while the core side has cleared its pointers and taken
no beat since needs no new clear, because nothing is in flight.

3.3 Sizes and left out
----------------------

The FIFOs are two beats deep. The traffic runs carry beats on one FIFO each,
because the two FIFOs meet only in the handshake, and they leave out
metastability of the pin samplers. The progress runs and the fault runs
without traffic keep it, and start with the pointers at any value up to 3.
These cuts keep each run under ten minutes.

The model leaves out the following.

- The Gray code bit by bit and metastability on pointer synchronizers, and
  FIFO depth 8, as in section 2.3. A synchronizer that is not held can
  therefore not catch a cleared pointer in mid-change.
- A third pin assertion in one run.
- Power-up from unknown register values. Every run starts idle.
- The three-cycle bound on the fall of ``rx_ready`` after either pin,
  because the ratio of the clocks is not modelled. The cluster testbench
  run ``reset_pulses`` checks it.
- A bound on the closing beat. It is checked to come before the next
  result and never without a result open.

3.4 First fault: a pending pulse
--------------------------------

The first RTL failed the rx run on a stale beat taken by the core side. The
trace is the following.

1. Both sides idle, pointers at 0. ``rst_n`` falls and rises between two
   ``clk`` edges, and only the fabric side samples it. Beat A (first of a
   two-beat packet) is accepted, then beat B (its last) as the fabric side
   enters ``FAB_HOLD``.
2. The handshake runs. The fabric side clears its pointers (``FAB_ACK``),
   the core side sees ``fab_ack`` and clears its own (``CORE_CLEAR``).
3. A second short ``rst_n`` pulse is caught only by the core's sampler, at
   the edge where the core side enters ``CORE_DONE`` with ``core_up`` 1.
4. The fabric side sees ``core_request`` low and ``core_up`` high, enters
   ``FAB_RUN`` with ``rx_ready`` 1 and accepts beat C into slot 0.
5. The pulse reaches the core side in ``CORE_DONE`` while ``fab_ack`` is
   still seen high (its fall takes one extra cycle). ``core_pending`` is set
   and ``core_reset`` is 1 for one cycle, which holds the rx write pointer
   synchronizer at zero. The dispatcher reads slot 0 in reset and drops it,
   so its read pointer is 1.
6. ``core_reset`` falls while the core side is still in ``CORE_DONE``. The
   synchronizer shows 0 against the read pointer 1, so the FIFO is not
   empty, and the dispatcher takes slot 1 (beat B of the cleared session)
   as a valid beat. The next edge enters ``CORE_HOLD``.

``core_reset`` was raised by a pulse in ``CORE_DONE`` without a clear, and
fell before the pending handshake started. Any read pointer that is not
zero then met a synchronizer that restarts from zero. The RTL keeps
``core_reset`` high while a pulse is pending (``core_pending_next`` in the
term of ``core_reset_q``, model constant ``PENDING_RESET``). At the time
this removed the fault. Steps 3 and 4 are the fault of section 3.5, whose
fix also removes this one (section 3.6).

3.5 Second fault: a second pulse at the close
---------------------------------------------

The ``rx_ready`` check of the first model started only once the fabric side
had sampled that pulse itself, and so passed the RTL although ``rx_ready``
rose between two sequences. With the check of section 3.2, run
``rtl_up_in_done`` (the RTL before the fix, ``MUTATION=4``, without traffic)
stops within a second. The trace kept in
``tests/cases/murphi/rtl_up_in_done.trace`` (42,501 states searched) is the
following.

1. Both sides idle. A ``rst_n`` pulse is caught by both samplers. The core
   side enters ``CORE_HOLD``, the fabric side ``FAB_HOLD``, and
   ``rx_ready`` falls.
2. The fabric side sees ``core_request``, clears its pointers and enters
   ``FAB_ACK``. The core side sees ``fab_ack`` and clears its own
   (``CORE_CLEAR``).
3. A second ``rst_n`` pulse is caught by the core's sampler at the edge at
   which the core side enters ``CORE_CLEAR``. It ends before the next
   ``fab_clk`` edge, so neither of the fabric side's samplers sees it.
4. At its next edge the core side still reads 0 from its sampler's second
   stage, and leaves ``CORE_CLEAR`` for ``CORE_DONE`` with ``core_request``
   0 and ``core_up`` 1. The fabric side samples both.
5. One ``clk`` edge later the core side, in ``CORE_DONE``, reads the pulse,
   sets ``core_pending`` and ``core_reset`` and drops ``core_up``.
6. Two rising ``fab_clk`` edges later the fabric side leaves ``FAB_ACK`` on
   the ``core_up`` that it sampled before, and raises ``rx_ready`` while the
   core side is in reset with a second sequence pending. ``rx_ready`` falls
   only when that sequence's ``core_request`` arrives.

With both edges of ``fab_clk`` sampled, the pulse of step 3 is shorter than
the one ``clk`` period that the integration notes require, but the fault
also occurs with a legal pulse on RTL that samples one edge only.

The cause is ``core_up`` rising as the core side entered ``CORE_DONE``. The
sequence is still open there, because a pin seen in ``CORE_DONE`` becomes
``core_pending`` and starts another sequence, yet ``core_up`` has already
told the fabric side that the core is up. The fall of ``core_up`` reaches the
fabric side through the same two stages as the fall of ``core_request``, so
it comes too late to stop the fabric side leaving ``FAB_ACK``.

The RTL now raises ``core_up`` only as the core side enters ``CORE_RUN``,
after it has seen ``fab_ack`` low. A pin seen from then on starts a new
sequence from ``CORE_RUN``, which the fabric side learns of as a new reset.
The fabric side still leaves ``FAB_ACK`` on ``core_request`` low, and holds
``rx_ready`` at 0 in ``FAB_RUN`` until ``core_up`` arrives. The terms that
kept ``core_up`` low on the pin or a pending pulse are implied by
``CORE_RUN`` and were dropped. The price is a later rise of ``rx_ready``
after every reset, by the time the core side takes to see ``fab_ack`` fall
and the fabric side to see ``core_up`` rise, and more rounds to idle
(section 3.6).

The cluster testbench run ``reset_pulses`` steps a second pulse across the
close of the first sequence with both clocks at their real periods. On the
change above it still failed at 5 of 116 pairs, each with a second
``rst_n`` pulse of one ``clk`` period. Such a pulse can fall between two
rising ``fab_clk`` edges and escape the fabric side's sampler, while the
core side catches it just after entering ``CORE_RUN``. The fabric side then
raises ``rx_ready`` on a ``core_up`` sampled before the pulse, four
``fab_clk`` cycles after the pin fell, and learns of the reset only from
the request, which takes two ``clk`` and two ``fab_clk`` stages more. No
change to the handshake can close that gap, so the fabric side now also
samples ``rst_n`` on the falling ``fab_clk`` edge. The edges are then 1 ns
apart, and every pulse of one ``clk`` period (1.176 ns) or more is caught.
The run passes on that RTL (``signoff run signoff/drp_cluster.toml --only
lock,design,bench``, commit ``668e611``).

This model has no ratio of the clocks, so a pulse caught by the core side
with both sides out of reset is exempt until the fabric side samples it,
however long that takes. The bench bounds that time at three ``fab_clk``
cycles, and only the bench forces the second sampler (run
``rtl_no_falling_sample`` in section 3.6).

3.6 Results
-----------

The table gives the runs of the model before this section's check on the
RTL before both changes, of this model on the ``core_up`` change alone
(commit ``65132c4``), and of this model with the falling edge on both
changes. All were made with ``MODEL_ONLY=rtl_ model/murphi/run_models.sh``
on four threads on one machine. The falling edge of ``fab_clk`` triples the
states of each run.

==============  =====================  =====================  =====================
Run             Before                 ``core_up`` change     Both changes
==============  =====================  =====================  =====================
rtl_rx          9,095,711 in 108 s     7,005,185 in 93 s      27,270,498 in 345 s
rtl_tx          10,127,937 in 150 s    8,126,575 in 110 s     31,531,985 in 409 s
rtl_progress    2,217,716 in 35 s      1,469,014 in 25 s      8,836,595 in 139 s
Rounds to idle  31 (30 fail)           34 (33 fail)           34 (33 fail)
==============  =====================  =====================  =====================

The other results are these.

- The tx run passes, including the pointers at 5 case (both tx pointers at
  1 with the wrap bit, a ``rst_n`` pulse of any length).
- Both sides are idle with every pulse cleared at most 34 rounds after the
  last pin edge, and 33 are not enough. A ``rst_n`` pulse seen during
  ``FAB_ACK`` sets ``restart``, and a second full handshake follows. This is
  more than the 24 ``fab_clk`` cycles of rule 11 in section 4.
- Each check that had not been seen to fail fails on a fault planted for
  it, and so does the stale rx beat, whose earlier fault run passes now.
  The faults are model constants that ``run_models.sh`` sets in a scratch
  copy of the model, and each run below stops on its check.

  ===================  =======================  ==========================
  Check                Run (``MUTATION``)       Fault
  ===================  =======================  ==========================
  No overwrite, rx     rtl_rx_full_late (9)     rx FIFO taken as full one
                                                beat late
  No overwrite, tx     rtl_tx_full_late (10)    tx FIFO taken as full one
                                                beat late
  Both sides cleared   rtl_pending_lost (11)    a pin seen in
                                                ``CORE_DONE`` is not kept
                                                pending
  Closing beat         rtl_close_always (12)    closing beat owed after
                                                every hold
  Fabric packet bit    rtl_packet_bit (13)      packet bit follows written
                                                beats only
  No stale beat, rx    rtl_rx_not_cleared (14)  core side never clears its
                                                rx read pointer
  ``rx_ready``         rtl_up_in_done (4)       ``core_up`` raised in
                                                ``CORE_DONE``
  ===================  =======================  ==========================

- Five parts of the RTL are not forced by any check of this model, and
  their runs, which keep each part out, pass.

  ================================  ======================  =================
  Part                              Run                     States, time
  ================================  ======================  =================
  Pointer synchronizers held, rx    rtl_rx_sync_not_held    22,574,508, 295 s
  Pointer synchronizers held, tx    rtl_tx_sync_not_held    41,639,437, 546 s
  ``restart``                       rtl_no_restart          5,464,082, 97 s
  Pending pulse in ``core_reset``   rtl_no_pending_reset    27,272,512, 376 s
  Falling-edge sample of ``rst_n``  rtl_no_falling_sample   6,075,008, 96 s
  ================================  ======================  =================

  No check can fail on the held synchronizers in this model. A pointer moves
  by one step or is cleared whole, and each side uses its copy of the other
  side's pointer only out of reset, or for reads that the dispatcher drops
  in reset. Each side stays in reset for at least two of its own edges after
  the other side's last clear, so even a Gray value caught in mid-clear
  would be flushed before it is used. ``restart`` and the pending term were
  forced only by the fault of section 3.5. With ``core_up`` raised in
  ``CORE_RUN`` the fabric side accepts nothing before the core side is back
  in ``CORE_RUN``, so the core side takes no beat between its clear and
  ``CORE_RUN``, and a pulse caught in that time finds nothing in flight.
  The falling-edge sample is forced by the bench run ``reset_pulses``, which
  times the clocks (section 3.5). The other four parts are kept, because a
  change after the freeze is held to the fault's cause.
- The part of ``core_up`` that earlier runs found unforced (``core_up`` low
  on a pending pulse) is gone, because ``CORE_RUN`` implies it.

4 Findings
==========

The models found the following faults, and each fixed a rule of the
specification.

1. The closing beat was decided when the core reset arrived. A two-beat
   result had its first beat taken and its last beat held in the output
   register with ``tx_ready`` low. After the reset the last beat was taken
   and a closing beat followed with no result open. The rule is that a beat
   presented on ``tx`` stays presented and unchanged across a core reset
   until it is taken, and the closing beat is decided once the output
   register is empty.
2. One fabric-side bit per direction cannot tell a packet that is being
   discarded from one that is arriving normally, nor a result that streams
   with gaps from one that needs a closing beat. The fabric side now keeps
   four bits (``rx_inside``, ``rx_discard``, ``tx_inside``, ``tx_close``),
   which only ``fab_rst_n`` clears.
3. A merger that starts a result only when its last word is queued deadlocks
   on a result longer than the egress queue, and so does an egress queue
   shorter than one beat. The rule is that the merger starts a result when
   its last word is queued or the queue is full, sends a beat inside a
   result when it has four words or the last word, and the egress queue
   holds at least one beat.
4. A merge rotation left on tile 1 by the reset sent a later packet's result
   first. The rule is that every reset sets both rotations to tile 0.
5. A configuration packet that advanced the rotation sent data to the wrong
   tile. The rule is that configuration leaves the rotation where it is.
6. ``fab_rst_n`` reset the handshake registers and dropped ``fabric_hold``.
   The core side took the fall as the end of the handshake and left reset
   before the fabric side had cleared its pointers. The fabric side then
   took the old ``core_cleared`` as a new acknowledge and cleared its
   pointers while the core side ran. The rule is that a single pin never
   resets handshake state, and only both pins together do.
7. A reset of both pins left the requests clear, and the core datapath ran
   with ``rst_n`` still asserted. The rule is that both pins together set
   both requests.
8. A core pointer cleared by ``rst_n`` itself, with both tx pointers equal,
   made the fabric side present unwritten slots as a result. The rule is
   that pointers have no pin reset and are cleared only by the handshake,
   with the other side stopped and its synchronizers held at zero.
9. An ``rst_n`` pulse while the core side waits in ``C_CLEARED`` sets
   ``core_request`` again. A core side that waits for the request to clear
   before it leaves ``C_CLEARED`` never leaves it. The rule is that the
   request is cleared as the core side leaves ``C_CLEARED``, because that
   side has been in reset, with its pointers at zero, since the pulse.
10. The fabric side can learn of ``rst_n`` only through the synchronizer, so
    ``rx_ready`` can still be 1 in the first cycles after ``rst_n`` falls.
    Beats accepted then are dropped with the FIFO and the rest of their
    packet is discarded. The rule is that ``rx_ready`` is 0 from the reset's
    arrival in the fabric domain (at most three ``fab_clk`` cycles after
    ``rst_n`` falls) until both domains are out of reset.
11. A ``fab_rst_n`` pulse just after the fabric side cleared its pointers
    needs a second handshake. Both sides then leave reset within 24 rounds
    of the last pin edge, and 23 are not enough. The rule is that both
    domains are out of reset at most 24 ``fab_clk`` cycles after the last
    reset pin rises.
12. ``core_up`` rose as the core side entered ``CORE_DONE``, where a pin
    seen still joins the sequence as a pending pulse. A second short
    ``rst_n`` pulse caught there let the fabric side raise ``rx_ready``
    between the two sequences. The rule is that the core side reports itself
    up only once it has seen the fabric side drop its acknowledge, and
    ``rx_ready`` stays 0 from the first pulse until both domains are out of
    reset after the last.

5 Testbench cases
=================

Each counterexample is a case for the cluster testbench. The cases are these.

==  ======================================================  ====================
#   Stimulus and expected result                            Run
==  ======================================================  ====================
1   Results of 9 words and of 9 kbytes on one tile, with    messages_late_start,
    ``tx_ready`` high and with ``tx_ready`` low for long    messages_egress_short
    stretches. Every result leaves whole, with gaps.
2   A 6-beat ``rx`` packet with ``rx_valid`` low after      messages_rx_discard,
    beat 3, a one-cycle ``rst_n`` pulse, then the rest of   crossing_no_discard
    the packet and two more packets. The rest is accepted
    and discarded, only the two packets give results.
3   A two-beat result with the first beat taken and         finding 1
    ``tx_ready`` low while the last is presented, a
    one-cycle ``rst_n`` pulse, then ``tx_ready`` high. The
    last beat is taken unchanged and no closing beat
    follows.
4   A three-beat result with one beat taken, ``tx_ready``   messages_close_lost
    low from before ``rst_n`` falls until after both
    domains leave reset, a new packet queued meanwhile.
    The held beat, then one closing beat (``tx_last``,
    ``tx_error``, ``tx_keep`` 0, ``tx_data`` 0), then the
    new result.
5   Three single-beat data packets, ``rst_n`` pulse after   messages_merge_rotation
    all their results, then eight short packets. Results
    in ``rx`` order, the first from tile 0.
6   Configuration packets naming tiles {1}, {0, 7} and      messages_config_rotation
    {2 to 5} between data packets, with ingress queues
    full. Data keeps the rotation, each tile sees its
    packets in ``rx`` order.
7   A data packet accepted and ``rst_n`` pulsed before      messages_close_always
    any of its result reaches ``tx``. No beat at ``tx``.
8   Five one-beat results taken, so both tx pointers are    crossing_pin_clears
    at 5 and the FIFO is empty, then a one-cycle ``rst_n``
    pulse. ``tx_valid`` stays 0 until a new result.
9   One-cycle pulses of ``rst_n`` and of ``fab_rst_n`` at   crossing_progress_bound,
    several phases of both clocks, and a ``fab_rst_n``      crossing_fabric_abort
    pulse just after the fabric side cleared its pointers.
    ``rx_ready`` is 0 from the reset's arrival until both
    domains are out of reset, at most 24 ``fab_clk``
    cycles after the last pin rises, and the first packet
    after it passes whole.
10  ``rst_n`` held low for 100 ``clk`` cycles with          crossing_early_release
    ``rx_valid`` high. From the third ``fab_clk`` cycle
    after ``rst_n`` falls, no beat is accepted (except
    the rest of an interrupted packet) until ``rst_n``
    has risen and both domains are out of reset.
11  A second ``rst_n`` pulse while the core side waits to   crossing_request_kept
    leave reset. Both domains leave reset and the next
    packet passes.
12  A two-beat packet, a ``rst_n`` pulse shorter than a     rtl_rx
    ``clk`` period during it, then a second ``rst_n``
    pulse of one ``clk`` cycle timed to reach the core
    side in ``CORE_DONE`` while ``fab_ack`` is still seen
    high, and a packet offered as ``rx_ready`` rises. The
    core side takes no beat until both domains are out of
    reset, and the next packet passes whole.
13  A ``rst_n`` pulse, then a second pulse shorter than a   rtl_up_in_done
    ``fab_clk`` period, timed to reach the core's sampler
    as the core side enters ``CORE_CLEAR``, with
    ``rx_valid`` held high. ``rx_ready`` stays 0 from the
    first pulse until both domains are out of reset after
    the second sequence, and the next packet passes whole.
==  ======================================================  ====================

6 Runs
======

The following runs were made with ``model/murphi/run_models.sh`` on four
threads. A run other than a pass puts one known fault into its model and
must stop on the error given. ``rtl_no_pending_reset``, ``rtl_no_restart``,
the two ``sync_not_held`` runs and ``rtl_no_falling_sample`` keep a part of
the RTL out and pass, because no check of this model forces that part
(section 3.6).

=========================  ==========  ======  ======================================
Run                        States      Time    End
=========================  ==========  ======  ======================================
messages                   20,174,158  154 s   pass
messages_late_start                            deadlock
messages_egress_short                          deadlock
messages_rx_discard                            payload beat decoded as a descriptor
messages_close_lost                            words of two packets in one result
messages_merge_rotation                        results out of rx order
messages_config_rotation                       rotations agree
messages_close_always                          closing beat outside a started result
crossing                   10,035,296  93 s    pass
crossing_progress          15,641      0 s     pass
crossing_progress_bound                        reset handshake does not finish
crossing_pin_clears                            stale tx beat presented
crossing_fabric_abort                          fabric pointers cleared while the core
                                               side runs
crossing_early_release                         core datapath runs only with its pin
                                               released
crossing_read_stopped                          stale tx beat presented, or tx result
                                               cut or joined
crossing_close_always                          closing beat outside a started result
crossing_request_kept                          reset handshake does not finish
crossing_no_discard                            rx packet cut or joined at the core
                                               side
rtl_rx                     27,270,498  345 s   pass
rtl_tx                     31,531,985  409 s   pass
rtl_progress               8,836,595   139 s   pass
rtl_progress_bound                             reset handshake does not finish
rtl_no_pending_reset       27,272,512  376 s   pass
rtl_no_restart             5,464,082   97 s    pass
rtl_early_core_clear                           core pointers cleared while the fabric
                                               side compares them
rtl_no_pin_sample                              rx_ready is 1 during a reset
rtl_load_while_held                            stale tx beat presented
rtl_no_discard                                 rx packet cut or joined at the core
                                               side
rtl_early_fabric_clear                         fabric pointers cleared while the core
                                               side compares them
rtl_up_in_done                                 rx_ready is 1 during a reset
rtl_rx_full_late                               rx beat overwritten
rtl_tx_full_late                               tx beat overwritten
rtl_pending_lost                               handshake idle with a caught pulse not
                                               cleared
rtl_close_always                               closing beat outside a started result
rtl_packet_bit                                 fabric packet bit matches the link
rtl_rx_not_cleared                             stale rx beat read by the core side
rtl_rx_sync_not_held       22,574,508  295 s   pass
rtl_tx_sync_not_held       41,639,437  546 s   pass
rtl_no_falling_sample      6,075,008   96 s    pass
=========================  ==========  ======  ======================================

The ``rtl_`` rows are from ``MODEL_ONLY=rtl_`` on both changes of section
3.5 (RTL of commit ``668e611``), with ``rtl_no_falling_sample`` run again
alone once its fault also took away the sampler's catches. The other rows
are older. Run again on commit ``a7d3ad8``, they gave the same states
(``messages`` in 124 s, ``crossing`` in 76 s), and every fault run ended as
listed.

A fault run stops within a few seconds. Its state count depends on the order
in which the threads meet the error, so it is not given.
