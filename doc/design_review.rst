.. ==========================================================================
.. design_review.rst : findings against the plan and their coverage
.. ==========================================================================

=============================
Eskilstuna-DRP design review
=============================

1 Scope
=======

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across the partition boundary and the corners, the clock and
power plans, and the design's own hazards. Each finding below gives the
failing case, its severity, the fix taken into the specification or the
reason for none, and the test or run that covers it. Bench runs are named
``LEVEL:+test=NAME`` (for example ``cluster:rewrite``). Scripts are named by
their make target. A later change to the architecture gets the same review.

2 First review
==============

The first review found the cases below. R1 to R10 and R19 to R21 are serious.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - A result longer than its egress queue never completes there, the merger
       waits on that tile, and the rotation stops the cluster.
     - The merger starts a result when its last word is queued or the queue
       is full, and ``tx_valid`` may drop inside a result.
     - ``cluster:long`` (65, 110 and 9,000-byte results)
   * - R2
     - serious
     - Three-beat packets through a two-beat asynchronous queue per tile ran
       at about half of line rate, because each slot waits for the pointer
       round trip.
     - Two asynchronous FIFOs of eight beats, synchronous per-tile queues
       freed word by word and sized for a 72-byte packet.
     - ``cluster:rewrite``, ``bench_line_rate_pct`` at least 99.9
   * - R3
     - serious
     - A routing rewrite needs more edits per word than one merge per PE, and
       at ``CONTEXTS`` = 6 throughput would depend on the context count.
     - The PE merges up to eight bytes of its row's second word and has a
       carry link from the PE above. The rewrite program is one streaming
       context and one wait context.
     - ``tile:rewrite`` at ``CONTEXTS`` 12, and 6, 8 and 12 by ``make contexts``
   * - R4
     - serious
     - A guard that compares records only with the current and selected
       context let a reload of a looping context run half old and half new.
     - A start command sets the in-use set. Records for it are discarded with
       ``cfg_error``, a transition out of it halts, and bank preloads need a
       halted tile.
     - ``tile:config``
   * - R5
     - serious
     - The root gate opened only for traffic, so the tile's synchronous reset
       never clocked, ``busy`` was unknown at power-up and a half packet
       survived a reset.
     - Reset forces the root gate and every element gate on. The node holds
       ``clk_en`` through reset and four cycles after. ``in_ready`` and
       ``out_valid`` reset to 0.
     - ``tile:reset``, ``cluster:core_reset``, four-state simulation
       ``make xcheck``
   * - R6
     - serious
     - After a core reset alone the fabric keeps sending an interrupted
       packet, and its next payload word was decoded as a descriptor.
     - The fabric side's "inside a packet" bit survives the core reset, and
       beats are discarded through the next ``rx_last``.
     - ``cluster:core_reset`` (``rx`` stopped at beat 3 of 6)
   * - R7
     - serious
     - Halted tiles after a reset took no words, data ahead of the start
       packet filled their queues, and the merger waited for good.
     - Exactly one result per data packet. A halted tile answers with a
       one-word error result.
     - ``cluster:core_reset``, ``cluster:config``, ``tile:config``
   * - R8
     - serious
     - A 90 um tile at 58% reaches 70 to 80% once scan and the clock tree and
       repair are added.
     - Utilization is measured on the routed tile and the outline is fixed at
       RTL freeze to land at 58%.
     - ``make check-floorplan`` (placed tile); the routed tile at its frozen
       outline fills 57.8% of the L (run tile-route-5)
   * - R9
     - serious
     - Alternating VDD and VSS bumps on one 50 um grid double each bump's
       current, and point sources gave 1.8 to 3.7% at the top.
     - Bumps as points under their pads, wide M8 and M9 straps, and the
       limit split as 0.6% in the tile and 1.8% in the top.
     - ``ir`` check of both levels at full load: the tile 0.26% (run
       tile-route-5); the top 0.72% with its bumps as the only sources (run
       cluster-route-10)
   * - R10
     - serious
     - Registers on both sides of a short boundary wire left under 10 ps of
       hold margin at FF against 30 ps of skew at each level.
     - Tile port budgets of 0.45 ns (inputs) and 0.35 ns (outputs) for
       setup and -0.04 ns for hold, the top's tree balanced against the
       routed tile's views, flat FF hold from the first top placement.
     - ``make flat-timing`` at SS and FF: hold +9.9 ps at FF, and +77.8 ps
       into and +24.0 ps out of the tiles across the boundary (runs
       tile-route-5 and cluster-route-10)
   * - R11
     - minor
     - 95% gating leaves about 3,000 flops ungated, and the top's registers
       alone came to 3,300.
     - Every queue and FIFO slot is gated on its write, every link and
       pipeline register on its valid.
     - ``make metrics-tile``, ``make metrics-cluster``: 99.94% of the
       tile's flops and 99.51% of the cluster's are gated (runs tile-route-5
       and cluster-route-10)
   * - R12
     - minor
     - A crossing bound of one receiving period lets two Gray steps be in
       flight.
     - Every crossing and asynchronous input has ``set_max_delay`` of 1.0 ns.
     - ``sdc`` and ``constrained`` checks, ``cluster:rewrite``
   * - R13
     - minor
     - A one-cycle core reset pulse was seen in the fabric domain only about
       59% of the time.
     - Each pin reset crosses by request and acknowledge.
     - ``cluster:core_reset`` (one-cycle pulses at several phases, and
       second pulses as the first sequence closes)
   * - R14
     - minor
     - At ``CONTEXTS`` 6 or 12 some context numbers had no store and the
       record format changed width.
     - Context fields are four bits wide, and numbers of ``CONTEXTS`` or more
       are rejected with ``cfg_error``.
     - ``tile:config``, ``make contexts``
   * - R15
     - minor
     - The closing beat of a result cut by a reset could not be sent while
       its domain was held in reset.
     - The closing state is cleared only by ``fab_rst_n`` and is sent once
       ``tx_ready`` allows.
     - ``cluster:core_reset`` (``tx_ready`` low across the reset)
   * - R16
     - minor
     - A streaming context that tested only input availability pushed into a
       full output and lost a word.
     - The combined flag ``in_and_out``, and flags counted with the actions
       already chosen.
     - ``tile:gaps``, ``cluster:long``, ``cluster:programs`` (``in_avail``
       program)
   * - R17
     - minor
     - An element gated off in one context missed the fetch of the next
       context's word and ran it with an old one.
     - The configuration register is clocked under the fetched context's
       mask, the datapath under the executing one's.
     - ``tile:mask``
   * - R18
     - minor
     - With ``busy`` meaning "program loaded" every root gate stays open at
       idle.
     - ``busy`` is low when the tile loops in a wait context with empty
       buffers.
     - ``tile:idle``, ``cluster:idle``, ``make power-cluster``: idle power is
       4.56% of full load at the cluster (run cluster-route-10)
   * - R19
     - serious
     - A program stepping one context per word position needs nine or more
       contexts, cannot wait inside a packet and cannot see its end.
     - Words carry valid, ``last``, ``keep`` and their index. Edits match an
       index. The link feeds only with room for every word in flight. The
       ``in_last_taken`` flag.
     - ``tile:rewrite``, ``tile:gaps``, ``cluster:rewrite``
   * - R20
     - serious
     - ``busy`` registered from the present state let a one-word packet to a
       sleeping tile close its clock before the word was read.
     - ``busy`` is registered from the next state, and ``clk_en`` is held for
       four cycles after any link transfer.
     - ``cluster:sleep``, ``tile:clken``
   * - R21
     - serious
     - A long frame passes one 64-bit link with 64 bytes of queue, so the
       cluster reaches 53.5% of line rate at 128 bytes and 43.3% at 1,500.
     - No fix. Line rate at 1,500 bytes needs about 860 bytes of queue per
       tile, beyond the top's size, because whole packets travel on one
       64-bit link. The rate per frame size is stated.
     - ``cluster:long`` rate table
   * - R22
     - minor
     - A loop exiting on its own flag runs two iterations past it.
     - The two delay slots are part of the programming model, and element
       flags fire at a programmable count.
     - ``tile:delay``
   * - R23
     - minor
     - A reload of a waiting program always dropped the wait context, and
       only reset cleared ``cfg_error``.
     - A halted tile accepts every record, commands clear ``cfg_error``, and
       the guard reads registered state.
     - ``tile:config``
   * - R24
     - minor
     - One idle cycle at each change of tile in the merger gave 66.7% of line
       rate on two-beat results.
     - The merger moves to the next tile without an idle cycle.
     - ``cluster:rewrite``
   * - R25
     - minor
     - Two busy tiles cannot come from data traffic, because the rotation
       reaches all eight.
     - Two tiles run the stress program, started by configuration, and six
       are idle.
     - ``cluster:two_tiles``, ``make power-ratios``

3 Second review
===============

A second reading of the plan found the cases below. Each was turned into a
rule of the interface specification and a directed test.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - S1
     - serious
     - A result left open without ``out_last`` was closed only when the tile
       took its next packet, while the merger waited on that tile, so a long
       packet to the next tile filled every queue and hung the cluster.
     - Every fed word leaves the tile once and ``out_last`` travels with the
       input's ``last``, so a result cannot stay open once its last word is
       fed. A halt with a packet partly fed discards the rest and closes the
       result with one error word.
     - ``tile:config`` (halt mid-packet), ``cluster:config``
   * - S2
     - serious
     - The two delay slots after ``last`` fed words of the next packet under
       the old context, so they left ahead of the packet's own tail.
     - Feeding is blocked after a word with ``last`` until a context marked
       ``start`` executes.
     - ``tile:delay`` (back-to-back packets after an output stall)
   * - S3
     - serious
     - A halt or start command acted while the previous packet's tail was
       still in the rows, and a start exposed contexts still in fetch and
       execute to new records.
     - Commands wait until every earlier data word has left and no result is
       open. A start discards the old program's chosen contexts.
     - ``tile:config`` (two-pass program followed by halt and start)
   * - S4
     - serious
     - A core reset moved the ``tx`` FIFO's write pointer three Gray bits at
       once while the fabric side still compared pointers, so a stale beat
       could leave as a good packet.
     - The core side holds its pointers until the fabric side acknowledges
       that it has stopped, and both sides clear before either is released.
     - protocol model of the reset handshake, ``cluster:core_reset``
   * - S5
     - serious
     - A masked row kept its output valid bit set, so the last word of a
       stream was emitted again in every following cycle.
     - Valid bits are clocked in every cycle, outside the mask gates, and
       cleared when there is no word.
     - ``tile:mask``
