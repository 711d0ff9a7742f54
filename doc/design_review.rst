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
   :widths: 5 7 32 26 18 12

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - serious
     - A result longer than its egress queue never completes there, the merger
       waits on that tile, and the rotation stops the cluster.
     - The merger starts a result when its last word is queued or the queue
       is full, and ``tx_valid`` may drop inside a result.
     - ``cluster:long`` (65, 110 and 9,000-byte results)
     - passes (bench, run release-1)
   * - R2
     - serious
     - Three-beat packets through a two-beat asynchronous queue per tile ran
       at about half of line rate, because each slot waits for the pointer
       round trip.
     - Two asynchronous FIFOs of eight beats, synchronous per-tile queues
       freed word by word and sized for a 72-byte packet.
     - ``cluster:rewrite``, ``bench_line_rate_pct`` at least 99.9
     - 100% (run release-1)
   * - R3
     - serious
     - A routing rewrite needs more edits per word than one merge per PE, and
       at ``CONTEXTS`` = 6 throughput would depend on the context count.
     - The PE merges up to eight bytes of its row's second word and has a
       carry link from the PE above. The rewrite program is one streaming
       context and one wait context.
     - ``tile:rewrite`` at ``CONTEXTS`` 12, and 6, 8 and 12 by ``make contexts``
     - passes (bench, run release-1), and ``make contexts`` 100% at 6, 8 and
       12 (``b52c07f``)
   * - R4
     - serious
     - A guard that compares records only with the current and selected
       context let a reload of a looping context run half old and half new.
     - A start command sets the in-use set. Records for it are discarded with
       ``cfg_error``, a transition out of it halts, and bank preloads need a
       halted tile.
     - ``tile:config``
     - passes (bench, run release-1)
   * - R5
     - serious
     - The root gate opened only for traffic, so the tile's synchronous reset
       never clocked, ``busy`` was unknown at power-up and a half packet
       survived a reset.
     - Reset forces the root gate and every element gate on. The node holds
       ``clk_en`` through reset and four cycles after. ``in_ready`` and
       ``out_valid`` reset to 0.
     - ``tile:reset``, ``cluster:core_reset``, four-state simulation
       (``make fourstate-tile``, ``make fourstate-cluster``)
     - passes (bench, four-state of both levels, run release-1)
   * - R6
     - serious
     - After a core reset alone the fabric keeps sending an interrupted
       packet, and its next payload word was decoded as a descriptor.
     - The fabric side's "inside a packet" bit survives the core reset, and
       beats are discarded through the next ``rx_last``.
     - ``cluster:core_reset`` (``rx`` stopped at beat 3 of 6)
     - passes (bench, run release-1)
   * - R7
     - serious
     - Halted tiles after a reset took no words, data ahead of the start
       packet filled their queues, and the merger waited for good.
     - Exactly one result per data packet. A halted tile answers with a
       one-word error result.
     - ``cluster:core_reset``, ``cluster:config``, ``tile:config``
     - passes (bench, run release-1)
   * - R8
     - serious
     - A 90 um tile at 58% reaches 70 to 80% once scan and the clock tree and
       repair are added.
     - Utilization is measured on the routed tile and the outline is fixed at
       RTL freeze to land at 58%.
     - ``make check-floorplan`` (placed tile), ``make metrics-tile``
       (routed tile)
     - 57.8% of the L (run tile-route-8)
   * - R9
     - serious
     - Alternating VDD and VSS bumps on one 50 um grid double each bump's
       current, and point sources gave 1.8 to 3.7% at the top.
     - Bumps as points under their pads, wide M8 and M9 straps, and the
       limit split as 0.6% in the tile and 1.8% in the top.
     - ``ir`` check of both levels at full load, the top with its bumps as
       the only sources, and ``make reports`` per rail at 1.25 times full
       load
     - tile 0.26% and top 0.72%, and per rail at 1.25 times 1.07% and
       1.11% (run release-1)
   * - R10
     - serious
     - Registers on both sides of a short boundary wire left under 10 ps of
       hold margin at FF against 30 ps of skew at each level.
     - Tile port budgets of 0.45 ns (inputs) and 0.35 ns (outputs) for
       setup and -0.04 ns for hold, the top's tree balanced against the
       routed tile's views, flat FF hold from the first top placement.
     - ``make flat-timing`` at SS and FF, both modes
     - hold +7.0 ps at FF, +64.2 ps into and +18.3 ps out of the tiles
       (run release-1)
   * - R11
     - minor
     - 95% gating leaves about 3,000 flops ungated, and the top's registers
       alone came to 3,300.
     - Every queue and FIFO slot is gated on its write, every link and
       pipeline register on its valid.
     - ``make metrics-tile``, ``make metrics-cluster``
     - 99.94% (tile) and 99.51% (cluster) gated (run release-1)
   * - R12
     - minor
     - A crossing bound of one receiving period lets two Gray steps be in
       flight.
     - Every crossing and asynchronous input has ``set_max_delay`` of 1.0 ns.
     - ``sdc`` and ``constrained`` checks, ``cluster:rewrite``
     - passes (``sdc`` and ``constrained``, run release-1)
   * - R13
     - minor
     - A one-cycle core reset pulse was seen in the fabric domain only about
       59% of the time.
     - Each pin reset crosses by request and acknowledge.
     - ``cluster:core_reset`` (one-cycle pulses at several phases),
       ``cluster:reset_pulses`` (second pulses of both pins around the
       close of the first sequence)
     - passes (bench, run release-1)
   * - R14
     - minor
     - At ``CONTEXTS`` 6 or 12 some context numbers had no store and the
       record format changed width.
     - Context fields are four bits wide, and numbers of ``CONTEXTS`` or more
       are rejected with ``cfg_error``.
     - ``tile:config``, ``make contexts``
     - passes (bench, run release-1), and ``make contexts`` as R3
   * - R15
     - minor
     - The closing beat of a result cut by a reset could not be sent while
       its domain was held in reset.
     - The closing state is cleared only by ``fab_rst_n`` and is sent once
       ``tx_ready`` allows.
     - ``cluster:core_reset`` (``tx_ready`` low across the reset)
     - passes (bench, run release-1)
   * - R16
     - minor
     - A streaming context that tested only input availability pushed into a
       full output and lost a word.
     - The combined flag ``in_and_out``, and flags counted with the actions
       already chosen.
     - ``tile:gaps``, ``cluster:long``, ``cluster:programs`` (``in_avail``
       program)
     - passes (bench, run release-1)
   * - R17
     - minor
     - An element gated off in one context missed the fetch of the next
       context's word and ran it with an old one.
     - The configuration register is clocked under the fetched context's
       mask, the datapath under the executing one's.
     - ``tile:mask``
     - passes (bench, run release-1)
   * - R18
     - minor
     - With ``busy`` meaning "program loaded" every root gate stays open at
       idle.
     - ``busy`` is low when the tile loops in a wait context with empty
       buffers.
     - ``tile:idle``, ``cluster:idle``, ``make power-cluster``
     - idle 4.71% of 56.09 mW (run release-1)
   * - R19
     - serious
     - A program stepping one context per word position needs nine or more
       contexts, cannot wait inside a packet and cannot see its end.
     - Words carry valid, ``last``, ``keep`` and their index. Edits match an
       index. The link feeds only with room for every word in flight. The
       ``in_last_taken`` flag.
     - ``tile:rewrite``, ``tile:gaps``, ``cluster:rewrite``
     - passes (bench, run release-1)
   * - R20
     - serious
     - ``busy`` registered from the present state let a one-word packet to a
       sleeping tile close its clock before the word was read.
     - ``busy`` is registered from the next state, and ``clk_en`` is held for
       four cycles after any link transfer.
     - ``cluster:sleep``, ``tile:clken``
     - passes (bench, run release-1)
   * - R21
     - serious
     - A long frame passes one 64-bit link with 64 bytes of queue, so the
       cluster reaches 53.5% of line rate at 128 bytes and 43.3% at 1,500.
     - No fix. Line rate at 1,500 bytes needs about 860 bytes of queue per
       tile, beyond the top's size, because whole packets travel on one
       64-bit link. The rate per frame size is stated.
     - ``cluster:rate``
     - as stated in the design specification, section 4.2 (commit
       ``1be8b41``)
   * - R22
     - minor
     - A loop exiting on its own flag runs two iterations past it.
     - The two delay slots are part of the programming model, and element
       flags fire at a programmable count.
     - ``tile:delay``
     - passes (bench, run release-1)
   * - R23
     - minor
     - A reload of a waiting program always dropped the wait context, and
       only reset cleared ``cfg_error``.
     - A halted tile accepts every record, commands clear ``cfg_error``, and
       the guard reads registered state.
     - ``tile:config``
     - passes (bench, run release-1)
   * - R24
     - minor
     - One idle cycle at each change of tile in the merger gave 66.7% of line
       rate on two-beat results.
     - The merger moves to the next tile without an idle cycle.
     - ``cluster:rewrite``
     - passes (bench, run release-1)
   * - R25
     - minor
     - Two busy tiles cannot come from data traffic, because the rotation
       reaches all eight.
     - Two tiles run the stress program, started by configuration, and six
       are idle.
     - ``cluster:two_tiles``, ``make power-cluster``
     - two tiles 20.65% of full load (run release-1)

3 Second review
===============

A second reading of the plan found the cases below. Each was turned into a
rule of the interface specification and a directed test.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 26 18 12

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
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
     - passes (bench, run release-1)
   * - S2
     - serious
     - The two delay slots after ``last`` fed words of the next packet under
       the old context, so they left ahead of the packet's own tail.
     - Feeding is blocked after a word with ``last`` until a context marked
       ``start`` executes.
     - ``tile:delay`` (back-to-back packets after an output stall)
     - passes (bench, run release-1)
   * - S3
     - serious
     - A halt or start command acted while the previous packet's tail was
       still in the rows, and a start exposed contexts still in fetch and
       execute to new records.
     - Commands wait until every earlier data word has left and no result is
       open. A start discards the old program's chosen contexts.
     - ``tile:config`` (two-pass program followed by halt and start)
     - passes (bench, run release-1)
   * - S4
     - serious
     - A core reset moved the ``tx`` FIFO's write pointer three Gray bits at
       once while the fabric side still compared pointers, so a stale beat
       could leave as a good packet.
     - The core side holds its pointers until the fabric side acknowledges
       that it has stopped, and both sides clear before either is released.
     - protocol model of the reset handshake, ``cluster:core_reset``
     - passes (bench, run release-1, and ``make model``, ``9ae88ee``)
   * - S5
     - serious
     - A masked row kept its output valid bit set, so the last word of a
       stream was emitted again in every following cycle.
     - Valid bits are clocked in every cycle, outside the mask gates, and
       cleared when there is no word.
     - ``tile:mask``
     - passes (bench, run release-1)

4 Closure
=========

A reading of the design at commit ``385c3d5``, before its whole run from a
clean checkout, found the cases C1 to C7, and the integration runs of that
run found C8 to C10 (``runs/final_1.rst``). Each is fixed at its cause or
stated as open.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 26 18 12

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - C1
     - minor
     - The outline frozen at RTL freeze was stated in the specification but
       bounded by no limit.
     - Die area is a goal of both levels' limits, 12,495 um2 for the tile
       and 114,350 um2 for the top.
     - ``goals`` check of both levels, ``signoff lock``
     - 12,494.8 and 114,344.5 um2, both met (run release-1)
   * - C2
     - serious
     - A second short ``rst_n`` pulse at the close of the first reset
       sequence raised ``rx_ready`` for 1 to 4 ``fab_clk`` cycles, and a
       beat taken then was dropped.
     - ``core_up`` rises only in ``CORE_RUN`` (``65132c4``), and ``rst_n``
       is also sampled on the falling ``fab_clk`` edge (``668e611``).
     - ``cluster:reset_pulses`` (116 pulse pairs), the RTL handshake model
       (``make model``)
     - fails on ``5d694f4`` (6 pairs) and ``65132c4`` (5), passes from
       ``668e611`` and in run release-1
   * - C3
     - serious
     - Mutants survived the benches of both levels with only an argument
       against them.
     - Each survivor gets a directed test or a proof, and the design and
       the draw stay as they are.
     - ``runs/mutants_cluster.rst``, ``runs/mutants_tile.rst``
     - tile 30 of 30 and 20 of 20, cluster 28 of 30 and 19 of 20, with 6
       and 91 proved and 15 open (run release-1); cluster 29 of 30 and 19
       of 20, 15 caught (run release-1.1, V5)
   * - C4
     - minor
     - Hold at FF read 10 to 13 ps lower at sign-off than in the flow on
       the side pockets' paths, for no known reason.
     - The router spreads a wire's capacitance, while OpenRCX puts most of
       it at the far end. The top's final timing and its last hold pass use
       OpenRCX, as sign-off does.
     - ``runs/hold_correlation.rst``
     - flow +6.96 ps on sign-off's extraction, sign-off +7.0 ps at FF
       (run release-1)
   * - C5
     - minor
     - About 2,600 buffers served the static scan enable and about 2,100
       hold buffers the scan inputs, from flow settings.
     - The enable's tree is built by halving its loads, and chains follow
       the clock tree, latest clock first.
     - ``runs/cluster_cells.rst``, ``scripts/cell_classes.py``
     - 726 and 31 buffers, 41,351 cells in all (run release-1, hold
       repaired on sign-off's extraction alone from ``a5995a7``)
   * - C6
     - minor
     - The command's overlap and legality checks take each tile as its
       bounding box.
     - An abstract with the L on the OVERLAP layer left both counts
       unchanged, since the kit defines no such layer. The rows stay
       pending, and the project's own check also finds two Ls overlapping
       or an L past the die edge.
     - ``make overlap-cluster``, ``make overlap-cases`` (CI)
     - 0 of 165,595 cells on an L (run release-1), 4 of 4 cases as
       expected (run final-1)
   * - C7
     - serious
     - No whole run from a clean checkout had shown that both levels
       rebuild from committed files.
     - ``make signoff`` builds both levels in a clean clone and runs the
       command and the project's own checks on them.
     - runs final-1 and release-1
     - tile SIGNOFF PASS, top SIGNOFF OPEN on the two ``tool:`` rows
       (run release-1)
   * - C8
     - serious
     - The falling-edge flops of C2 sat inside chain 11, which then shifted
       in fewer cycles than it has flops.
     - Falling-edge flops lead their chain (``ede6b4d``).
     - ``make scan-cluster``
     - 12 of 12 chains shift (run release-1)
   * - C9
     - serious
     - A port that one buffer read before the port script ran lost that
       buffer to setup repair, and logic met the port.
     - A buffer found at a port is kept as placed (``55a2269``).
     - ``electrical`` check
     - passes (run release-1)
   * - C10
     - serious
     - A chain head behind a clock gate lay 79 ps after the port
       registers' mean at SS once routed.
     - Chain ends come from plain clock branches first (``b7ca364``).
     - ``clocks`` check
     - 3.2 ps against 58.8 allowed (run release-1)

5 Release 1.1
=============

The work for release 1.1 took up the items below, each with the run or
check that covers it. The release changed no RTL and no floorplan. Run
release-1.1 repeated the runs that sections 2 to 4 name for release-1, and
each gave the same result, apart from the cluster's mutants (V5).

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 26 18 12

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - V1
     - minor
     - The kit's technology LEF declares no OVERLAP layer, so a view that
       states the tile's L on it loses the shapes.
     - ``flow/common/overlap_tech.py`` writes a run-time copy with the layer
       added and nothing else changed, named in both sign-off
       configurations. The layouts do not read it.
     - the script's own comparison with the kit's file, ``runs/overlap_layer.rst``
     - the diff is the added layer alone; both levels' DEF and netlist equal
       release 1.0's (run release-1.1)
   * - V2
     - minor
     - The tile's sign-off view gave the L on routing layers only.
     - ``tile_view.py --block`` adds the two rectangles of the L on the
       OVERLAP layer. The layout keeps the cover view, whose placement
       the padding test would otherwise fail at every tile.
     - ``macros`` check (``lef/drp_tile``), ``runs/overlap_layer.rst``
     - passes; the layout log reads 31 layers (run release-1.1)
   * - V3
     - minor
     - The command's macro and legality checks take each tile as its
       bounding box.
     - Judged on release 1.0's routed top before the release run. Both rows
       stay, with both attempts and their counts in their reasons.
     - ``signoff run --only macros,placement``
     - ``placement:legal`` has no overlap and fails its padding test at each
       of the 8 tiles; ``macros:overlap`` stays at 121,406 (release-1's top,
       and run release-1.1)
   * - V4
     - minor
     - The project's overlap check stood in for both rows.
     - It stays in ``make signoff`` as the stand-in, since neither row
       passes, with its cases in CI.
     - ``make overlap-cluster``, ``make overlap-cases``
     - 0 of 165,595 cells on an L (run release-1.1); 4 of 4 cases as expected
       (CI on ``fec32c7``)
   * - V5
     - serious
     - Mutant 15 of the top survived, because no stated rule bounded the
       time from a reset to the rise of ``rx_ready``.
     - Interface specification section 2.4 states the earliest and latest
       rise for each pin and for two pulses, and the cluster bench checks
       both on every reset.
     - cluster bench ``reset_pulses``, ``core_reset``, ``fab_reset``;
       ``mutants`` check
     - 29 of 30 and 19 of 20 caught, 15 caught by ``reset_pulses`` (run
       release-1.1)
   * - V6
     - serious
     - The 24 registers of the reset handshake without reset were covered
       by ten simulation seeds alone.
     - A formal check starts from every register value and gives each pin
       one legal pulse, in any order. Its misses stay listed, and the RTL
       was not changed.
     - ``make powerup``, ``runs/reset_powerup.rst``
     - three misses (``rx``, ``tx``, ``order``) from power-up values; settling
       not proved; no power-on hold of 4 to 16 edges removes the ``tx`` and
       ``order`` misses; the target fails (``81133c1``)
   * - V7
     - minor
     - The README named release 1.0 by a tag that a clone of main does not
       hold.
     - The README and the run records name each release by its commit.
     - README, ``runs/release_1_1.rst``
     - release 1.0 is ``ee16deb``, release 1.1 is ``6ae63ba``
   * - V8
     - serious
     - Release 1.0's top sign-off was stopped for memory, and so were the
       first two attempts of release 1.1, with the top's own checks beside
       it.
     - ``make signoff`` runs the top's own checks first and its sign-off
       alone, and the release run took each step alone.
     - run release-1.1
     - ``make signoff`` 14 of 14 steps passed in 89 minutes; tile SIGNOFF
       PASS (27, release 28), top SIGNOFF OPEN on the two ``tool:`` rows
       (28, release FAIL with 29 passed) (run release-1.1)

6 ECO 1
=======

ECO 1 changes the reset handshake of release 1.1 (commit ``6ae63ba``) so
that each reset pin brings it to a known state, as a functional ECO on
release 1.1's routed top. Items I1 to I7 are the parts of the change,
E1 to E5 the findings of its review, and F1 and F2 findings of its runs,
each with the check or run that covers it. Release 1.2 (I7) has not been
made.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 26 18 12

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - I1
     - serious
     - Release 1.1's formal power-up check fails, because a held pin keeps
       a stale request and acknowledge pair and one side can finish a
       sequence that the other has not joined.
     - While its pin sample is asserted, each side is held in its hold
       state with its request, acknowledge, pending and restart bits in one
       state (``eco/eco1/10_rtl.patch``, commit ``0f670ae``). Only the input
       logic of 43 flops changes. Specification section 9 enters the change.
     - ``frozen``, ``equiv`` and ``rtl`` checks of
       ``signoff/drp_cluster_eco1.toml``; ``make scan-cluster-eco1``
     - pass; every flop keeps its name and cell (run eco1-3); 12 of 12
       chains shift (eco1-1)
   * - I2
     - serious
     - Section 2.4 and the ``reset`` crossing's reason said that each pin is
       asserted asynchronously, which the RTL does not do, and the section
       gave no power-on rule.
     - Section 2.4 states that the pins are sampled as data, the power-on
       rule, what the cluster guarantees under it, one pulse after power-up,
       and the re-derived steps and bounds. Both configurations give the
       crossing's reason as the RTL does. The bench of the patched copy
       checks the fall of ``rx_ready`` by the third rising ``fab_clk`` edge,
       the figure of the section, which the RTL meets.
     - ``crossings`` check; cluster bench of ``eco/eco1/20_bench.patch``
     - pass; bench 16 of 16 items (run eco1-3)
   * - I3
     - serious
     - The handshake must be proved from every power-up value, under the
       power-on rule and then any legal pulses.
     - Proofs by PDR in eleven groups, each with a planted fault
       (``make powerup``).
     - ``make powerup``, ``runs/reset_powerup.rst`` section 10
     - ``tx`` and ``settle_run`` proved; nine groups undecided after 60
       minutes, listed misses; the target fails
   * - I4
     - serious
     - The power-up behaviour must be simulated from random and unknown
       register values, and the traces of release 1.1's record replayed.
     - The project's power-up simulation in ``tests/fourstate``, and
       pin-level runs in the sign-off bench of the patched copy.
     - ``make powerup-sim``, ``make powerup-traces``; ``bench`` and
       ``mutants`` of the ECO configuration
     - 200 seeded and 20 X starts pass; the six traces fail on release 1.1
       and the three under the rule pass; mutants 29 of 30 and 19 of 20
       (``runs/eco1_reset_sim.rst``, run eco1-3)
   * - I5
     - serious
     - The ECO must change release 1.1's routed top only where the patch
       needs, and leave release 1.1 buildable.
     - ``make eco1`` inserts the new cones into the routed database, sweeps
       dead gates, places the new cells with every other cell locked, routes
       incrementally, fills and repairs. ``rtl/`` and the frozen scripts are
       unchanged.
     - ``goals`` and ``frozen`` of the ECO configuration;
       ``runs/eco_1.rst``
     - 285 cells added, 332 removed, none moved or resized, 899 nets
       rerouted, against 518, 690, 0, 0 and 4,746, with the empty-word
       patch (run eco1-5)
   * - I6
     - serious
     - The ECO must pass the sign-off and the project's own checks.
     - ``signoff/drp_cluster_eco1.toml`` with the top's locked limits, a
       ``[frozen]`` table and its own targets; ``make eco1-checks``.
     - run eco1-5; ``make eco1-checks`` on eco1-5
     - SIGNOFF OPEN with 30 passed, open only on the two ``tool:`` rows
       (section 8.5 of ``runs/eco_1.rst``); own checks pass
   * - I7
     - serious
     - Release 1.2 must be made from a clean checkout.
     - ``make signoff`` builds release 1.1, then the ECO, its checks and its
       sign-off.
     - none
     - not made
   * - E1
     - serious
     - Keeping "assertion without a clock" would need new asynchronous
       clears, non-scan cells and a test-mode port.
     - The hold acts through the existing pin samples. The power-on rule
       requires running clocks, and section 2.4 and the crossing's reason
       say that an assertion takes effect two to three edges later.
     - ``frozen`` check and scan shift on the ECO's layout; ``crossings``
     - pass (run eco1-3, ``make scan-cluster-eco1`` on eco1-1)
   * - E2
     - serious
     - With both pins low from power-on, ``tx_valid`` can show a power-up 1
       until the third rising ``fab_clk`` edge.
     - The guarantee starts at that edge, and before it the link partner's
       rule keeps any beat from being taken or sent.
     - power-up proofs judged from that edge; ``make powerup-sim``
     - ``tx`` proved; 200 seeded and 20 X starts pass
   * - E3
     - serious
     - Runs that seed registers by name can't be built by the command's gate
       simulation on flat netlists.
     - Seeded, X-start and replayed runs are in the project's power-up
       simulation, and the sign-off bench has pin-level runs only.
     - ``make powerup-sim``, ``make powerup-traces``; cluster bench of the
       patched copy
     - pass (``runs/eco1_reset_sim.rst``, run eco1-3)
   * - E4
     - serious
     - Not every proof task can fail on release 1.1.
     - ``rx``, ``tx`` and ``order`` are run on release 1.1, and every task
       also fails on a planted fault of the patched copy on its own
       assertion.
     - ``make powerup``, ``make formal-powerup-ci``
     - every fault run fails on its assertion; release 1.1 fails ``tx`` and
       the clear order, and ``rx`` was not seen to fail on it under pulses
       of 8 edges (stopped at step 306)
   * - E5
     - serious
     - The command's mutant draw can't be steered to the changed module.
     - The draw stays as it falls, and the planted faults of E4 show that
       the proofs catch faults in the changed logic.
     - ``mutants`` check of the ECO configuration
     - 29 of 30 and 19 of 20 caught; survivor 22 caught by a new bench phase
       (run eco1-3)
   * - F1
     - serious
     - Random close pulses of one period left the two sides one sequence
       apart, with ``rx_ready`` open while the core side cleared, on the
       patched copy and on release 1.1. Such a pulse is released before a
       request or acknowledge of an older sequence has passed the other
       side's synchronizers.
     - Every legal pulse, at power-on and after, spans at least 8 rising
       edges of its own clock (interface specification, section 2.4). The
       RTL patch is unchanged.
     - close runs of ``make powerup-sim POWERUP_MODE=long``, with one-period
       pulses as the bad input
     - 36,000 of 36,000 legal trials pass; 5,673 one-period trials miss
   * - F2
     - minor
     - The ECO's sign-off counts each tile's power from the tile's own run
       in the same build folder. Run eco1-3 had none, so it gave 6.91 mW of
       the top's cells alone against release 1.1's 54.14 mW, and the drop
       at that power.
     - The tile's own sign-off runs before the ECO's, as ``make signoff``
       orders them, and ``power``, ``ir`` and ``levels`` are run again.
     - ``power``, ``ir``, ``levels`` of the ECO configuration after the
       tile's run
     - ``levels`` passes; 54.16 mW; drop 0.63% (VDD) and
       0.72% (VSS), limit 1.8% (tile-route-10, then ``--only`` with
       ``--record``)
