.. ==========================================================================
.. protocol_models.rst : Murphi models of dispatch, merge and reset
.. ==========================================================================

=====================================
Eskilstuna-DRP protocol models
=====================================

Two Murphi models check the cluster's packet protocol before its RTL is
written. The message model follows packets from ``rx`` through the
dispatcher, the tile queues and the merger to ``tx``, with a core reset at any
moment. The crossing model follows the reset handshake and the pointers of
both asynchronous FIFOs edge by edge, with ``clk`` and ``fab_clk`` interleaved
in every order. Both are explicit-state models for ``rumur``. The script
``model/murphi/run_models.sh`` generates each checker, compiles it with
``cc -O2 -mcx16``, runs it on four threads for at most five minutes, and
exits with status 1 when a run does not end as listed in section 5. ``make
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

``model/murphi/reset_crossing.m`` is written cycle by cycle and contains the
handshake that the RTL must implement. Each pin only sets its own side's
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
both asynchronously. ``fab_rst_n`` also clears ``rx_inside``, ``rx_discard``,
``tx_inside``, ``tx_close`` and the tx output register. The state registers
and the control synchronizers are reset only while both pins are asserted,
which sets both requests (power-up). The three control bits cross through two
flip-flops each. Each side holds its synchronizers of the other side's
pointers at zero while it is in reset (core: ``C_CLEARED`` or
``core_request``; fabric: not ``F_RUN`` or ``fabric_request``).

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

3 Findings
==========

The models found the following faults, and each fixed a rule of the
specification.

1. The closing beat was decided when the core reset arrived. A two-beat
   result had its first beat taken and its last beat held in the output
   register with ``tx_ready`` low. After the reset the last beat was taken
   and a closing beat followed with no result open. Rule: a beat presented on
   ``tx`` stays presented and unchanged across a core reset until it is
   taken, and the closing beat is decided once the output register is empty.
2. One fabric-side bit per direction cannot tell a packet that is being
   discarded from one that is arriving normally, nor a result that streams
   with gaps from one that needs a closing beat. Rule: four bits
   (``rx_inside``, ``rx_discard``, ``tx_inside``, ``tx_close``), cleared only
   by ``fab_rst_n``.
3. A merger that starts a result only when its last word is queued deadlocks
   on a result longer than the egress queue, and so does an egress queue
   shorter than one beat. Rule: the merger starts a result when its last word
   is queued or the queue is full, sends a beat inside a result when it has
   four words or the last word, and the egress queue holds at least one beat.
4. A merge rotation left on tile 1 by the reset sent a later packet's result
   first. Rule: every reset sets both rotations to tile 0.
5. A configuration packet that advanced the rotation sent data to the wrong
   tile. Rule: configuration leaves the rotation where it is.
6. ``fab_rst_n`` reset the handshake registers and dropped ``fabric_hold``.
   The core side took the fall as the end of the handshake and left reset
   before the fabric side had cleared its pointers. The fabric side then took
   the old ``core_cleared`` as a new acknowledge and cleared its pointers
   while the core side ran. Rule: a single pin never resets handshake state,
   only both pins together.
7. A reset of both pins left the requests clear, and the core datapath ran
   with ``rst_n`` still asserted. Rule: both pins together set both
   requests.
8. A core pointer cleared by ``rst_n`` itself, with both tx pointers equal,
   made the fabric side present unwritten slots as a result. Rule: pointers
   have no pin reset and are cleared only by the handshake, with the other
   side stopped and its synchronizers held at zero.
9. An ``rst_n`` pulse while the core side waits in ``C_CLEARED`` sets
   ``core_request`` again. A core side that waits for the request to clear
   before it leaves ``C_CLEARED`` never leaves it. Rule: the request is
   cleared as the core side leaves ``C_CLEARED``, because that side has been
   in reset, with its pointers at zero, since the pulse.
10. The fabric side can learn of ``rst_n`` only through the synchronizer, so
    ``rx_ready`` can still be 1 in the first cycles after ``rst_n`` falls.
    Beats accepted then are dropped with the FIFO and the rest of their
    packet is discarded. Rule: ``rx_ready`` is 0 from the reset's arrival in
    the fabric domain (at most three ``fab_clk`` cycles after ``rst_n``
    falls) until both domains are out of reset.
11. A ``fab_rst_n`` pulse just after the fabric side cleared its pointers
    needs a second handshake. Both sides then leave reset within 24 rounds
    of the last pin edge, and 23 are not enough. Rule: both domains are out
    of reset at most 24 ``fab_clk`` cycles after the last reset pin rises.

4 Testbench cases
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
==  ======================================================  ====================

5 Runs
======

The following runs were made with ``model/murphi/run_models.sh`` on four
threads. A run other than a pass puts one known fault into its model and
must stop on the error given.

=========================  ==========  ======  ======================================
Run                        States      Time    End
=========================  ==========  ======  ======================================
messages                   20,174,158  165 s   pass
messages_late_start                            deadlock
messages_egress_short                          deadlock
messages_rx_discard                            payload beat decoded as a descriptor
messages_close_lost                            words of two packets in one result
messages_merge_rotation                        results out of rx order
messages_config_rotation                       rotations agree
messages_close_always                          closing beat outside a started result
crossing                   10,035,296  100 s   pass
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
=========================  ==========  ======  ======================================

A fault run stops within a few seconds. Its state count depends on the order
in which the threads meet the error, so it is not given.
