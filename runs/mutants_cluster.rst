.. ==========================================================================
.. mutants_cluster.rst : surviving mutants of the cluster bench
.. ==========================================================================

======================================
Surviving mutants of the cluster bench
======================================

1 Run
=====

The sign-off's mutant check of run cluster-route-10 (``mutants/mutants.csv``
in the top's sign-off folder) left nine survivors: 6, 16, 22 and 27 of the
draw over all modules, and 91, 92, 93, 98 and 100 of the draw in control
logic. The check still met its bars, with 26 of 30 and 15 of 20 caught. Each
survivor has a directed test that catches it or a proof that it changes no
output. Seven are caught by tests and two are proved equal, so none of them
is left open. The draw and the design were left as they are.

The check repeated on the RTL after the reset handshake changes of
``65132c4`` and ``668e611`` (section 7) left one new survivor, 15, in the
reset control. It changes the reset control's outputs, and its only effect
found at the cluster's ports is an earlier rise of ``rx_ready``, which no
stated rule bounded then (section 8). The interface specification now
bounds that rise, and the ``reset_pulses`` run catches the survivor
(section 11).

2 Method
========

A test is shown to catch a survivor on a scratch copy of the RTL outside the
repository. The mutation is written by hand into the one instance that the
sign-off names, through a parameter that is set for that tile or node only.
The testbench is built with the simulator as the sign-off builds it, and the
run is repeated as the mutant's command file repeats it
(``+verilator+seed+1 +verilator+rand+reset+1``) and also from a start of
zeros. Where the run passes on the sign-off's own mutated netlist with no
mutant on, it was also repeated there with ``+signoff_mutant`` set, which
shows that the hand-made mutant is the sign-off's.

The change text of ``mutants.csv`` names one signal, but in the sign-off's
netlist the mutated cell can feed several registers. Each hand-made mutant
therefore follows the netlist's fan-out of the mutated cell. For survivor 93
this was found only after a first proof that mutated ``execute_context``
alone (commit ``7403b2b``), which does not cover the sign-off's mutant.

A proof uses ``scripts/mutants/prove_equal.py``. It copies the named RTL
files twice, applies the mutation to the second copy, pairs the registers of
the two copies by name, and proves every pair and every output equal with the
equivalence passes of the open synthesis tool (``equiv_simple`` and
``equiv_induct``). A signal that the mutation changes on purpose is left
unpaired, so that only its effect on registers and outputs is judged. The
kit's clock gate is taken as its enable function. A proof holds for every
input, ``scan_en`` included, unless a wrapper narrows the inputs. Every
proof was also seen to fail on a bad input.

3 Results
=========

The table gives each survivor with its answer and the commit that holds the
answer.

=======  ========  ===============================================  ==================  =========
Mutant   Draw      Change (instance)                                Answer              Commit
=======  ========  ===============================================  ==================  =========
6        all       ``transition_error`` without its                 proved equal        ``7403b2b``
                   ``~program_change`` term (tile 1)
16       all       ``waiting_next`` held at 1, so the tile's clock  ``config`` run      ``8368c61``
                   enable stays on (node 7)
22       all       first stage of the fabric side's rising-edge     ``reset_pulses``    ``fbbb319``
                   sample of ``rst_n`` stuck at 1                   run (``668e611``),
                                                                    ``core_reset`` run  ``fb11748``
                                                                    (older RTL)
27       all       ``fetch_select`` reset to context 4 instead of   ``core_reset`` run  ``7c967df``
                   none (tile 3)
91       control   ``node_reset`` stuck at 0 in the clock enable    proved equal for    ``7403b2b``
                   and wake logic (node 4)                          resets of two
                                                                    cycles or more
92       control   byte enable 6 of bank word 2 stuck on (tile 0,   ``config`` run      ``8368c61``
                   ME 11)
93       control   ``execute_valid``, ``execute_mask`` and          ``config`` run      ``937ff0a``
                   ``execute_context`` load on a command cycle
                   (tile 4)
98       control   merger's ``active`` inverted in ``can_read``     ``rate`` run        ``7c967df``
100      control   ME enable stuck at 1 (tile 5, ME 11)             ``config`` run      ``8368c61``
15       all       ``core_pending_next`` stuck at 0, so a pin       ``reset_pulses``    ``7bce584``
                   sampled in ``CORE_DONE`` is not kept pending     run, latency bound
                   (repeated check on ``7c967df``)                  of ``rx_ready``
=======  ========  ===============================================  ==================  =========

4 Tests
=======

The ``config`` case ends, before it resumes every tile, with four directed
steps. Tile 0 loads a program whose stream context puts out the word that
ME 11 reads at bank word 2, after BANK records that write the upper half of
that word and then the lower half. Tiles 5 and 7 load a program whose stream
context puts out the word that ME 11 reads at its LFSR, enabled on tile 5 in
the stream context only and on tile 7 in the wait context as well. The same
one-beat packet then follows a start several times, with different idle times
in between. The LFSR steps only in clocked cycles of a context that enables
the ME, and the clock enable rules fix those cycles, so every packet of a
tile must give the same result. The model does not count clocked cycles, so
these results are compared with each other by a new testbench step, not with
the model. Last, tile 4 runs a program of one context that feeds, starts the
program and chooses itself, with ME 11 read in STRIDE mode, and is started
again while it runs, so that the start finds its own entry context fetched.
The STRIDE pointer must go back to its base on the entry.

The first failing line of each run on the hand-made mutant in a copy of
``5d694f4`` (all-ones start, case files of ``937ff0a``) is the following. The
sign-off's mutated netlist gave the same lines.

.. code-block:: text

   92:  [10389000] ERROR tx beat 693 (result 144, segment 0) differs
   100: [12535000] ERROR result 157 (0000000000000000171717171717171720202020202020201717171717171717) differs from result 149 (0000000000000000202020202020202017171717171717171414141414141414), the same packet after the same start
   16:  [12535000] ERROR result 175 (00000000000000001a1a1a1a1a1a1a1a14141414141414141d1d1d1d1d1d1d1d) differs from result 167 (0000000000000000111111111111111111111111111111111d1d1d1d1d1d1d1d), the same packet after the same start
   93:  [11411000] ERROR tx beat 804 (result 204, segment 0) differs

Survivor 22 stops the fabric side's rising-edge sample of ``rst_n``. It sits
in the reset handshake that was being changed, so it was judged on three
RTL versions. On ``5d694f4`` and ``65132c4`` the fabric side has no other
sample of the pin, and learns of a core pulse only through the core side.
For those the ``core_reset`` case ends with a calibrating pulse and 16 pairs
of ``rst_n`` pulses whose second pulse lasts two clk periods, longer than a
``fab_clk`` period, stepped across the close of the first sequence with the
next packet held at ``rx`` (the ``reset_pulses`` step). The fabric side's
sampler must catch every such pulse, so ``rx_ready`` must not rise more than
three ``fab_clk`` cycles after it. From ``668e611`` on, the fabric side also
samples the pin on the falling ``fab_clk`` edge. That sample alone comes half
a period later, and the ``reset_pulses`` run catches the survivor there,
while ``core_reset`` no longer does. The first failing lines are these.

.. code-block:: text

   22 (5d694f4, core_reset):    [14221000] ERROR rx_ready rose 4 cycles after a reset pin fell and fell again before the last reset sequence ended, 2 beats taken
   22 (65132c4, core_reset):    [14541000] ERROR rx_ready rose 4 cycles after a reset pin fell and fell again before the last reset sequence ended, 1 beats taken
   22 (668e611, reset_pulses):  [509000] ERROR rx_ready rose 4 cycles after a reset pin fell and fell again before the last reset sequence ended, 1 beats taken

The ``core_reset`` case ends with a step on tile 3. Its program feeds in
a stream context in which PE 8 merges all eight bytes of ME 11's read word
into every word while ME 11 is masked. ME 11 is enabled, in FIXED mode at
base 5, only in a context that follows the stream, and context 4, outside
the in-use set, enables it at base 6. The second packet after the start
therefore reads bank word 5. A core reset follows, and then a START and
the same packet again. A halted tile fetches no context, so the reset
leaves ME 11's configuration register at base 5 and the two results must
be equal. Survivor 27 makes the halted tile fetch context 4, which loads
base 6. The model leaves a masked ME's read word open, so these results
are compared with each other.

The ``rate`` run now also fails when frames of 1,500 bytes or more reach
less than 90% of one tile link's share of the fabric, which is 64 bits per
``clk`` cycle against 256 bits per ``fab_clk`` cycle (42.5% at 850 and
500 MHz). The bar is 38.27%. Survivor 98 lets a result start at its first
complete beat, but in mid-result reads a beat only once the other slot of
the egress queue is complete too. The dispatch node lets the tile write a
slot only on a credit that returns, through registers, after the merger
frees that slot, so the tile then waits for a credit round trip before
nearly every beat. The rates of the ``rate`` run on the hand-made mutant
in a copy of ``7c967df`` are these.

===========  ===========  ===========
Frame        RTL          Survivor 98
===========  ===========  ===========
64 bytes     100.00%      100.00%
128 bytes    70.80%       49.08%
1,500 bytes  41.33%       22.55%
9,000 bytes  40.89%       22.24%
===========  ===========  ===========

The first failing lines of the two runs on the hand-made mutants in copies
of ``7c967df`` follow. Mutant 27 was set for tile 3 alone. Both starts gave
the same line, and so did the sign-off's mutated netlist with
``+signoff_mutant=27`` and ``+signoff_mutant=98``, rebuilt with the
testbench of ``7c967df`` (there at 16589000 and 7239000 ps).

.. code-block:: text

   27 (core_reset): [17007000] ERROR result 479 (00000000000000003f3f3f3f3f3f3f3f3f3f3f3f3f3f3f3f3f3f3f3f3f3f3f3f) differs from result 475 (00000000000000003a3a3a3a3a3a3a3a3a3a3a3a3a3a3a3a3a3a3a3a3a3a3a3a), the same packet after the same start
   98 (rate):       [7245000] ERROR rx rate 22.55% on 1500-byte frames, below 38.27% (90% of one link's share)

Both runs pass on the unmodified RTL of ``7c967df`` from both starts and on
the sign-off's mutated netlist with no mutant on. The twelve runs of the
sign-off's bench pass on ``7c967df`` in 27.7 s of simulation
(``signoff run signoff/drp_cluster.toml --only lock,design,bench``).

For 92 the result shows byte 6 of the word as ``a5``, the byte that the
lower-half write carries, where ``5a`` was written. The ``config`` run passes
on the unmutated RTL of ``5d694f4``, ``65132c4`` and ``668e611`` and on the
sign-off's netlist with no mutant on. Survivors 16, 92, 93 and 100 were also
caught on ``65132c4``, whose tile and dispatch RTL is that of ``668e611``.

5 Proofs
========

Two survivors change no output. The commands are run from the project's
root, and each takes its work folder as ``--work``.

Survivor 6 changes ``transition_error`` only in a cycle in which a command
acts, and every use of it gives the command priority or already holds
``~program_change``.

.. code-block:: text

   python3 scripts/mutants/prove_equal.py --top drp_tile --unmatched transition_error \
     --unmatched u_stc.transition_error --unmatched u_loader.transition_error --work WORK \
     --mutate rtl/tile/drp_stc.sv "  assign transition_error = running & ~next_legal & ~program_change;" \
       "  assign transition_error = running & ~next_legal & 1'b1;" \
     rtl/common/drp_clock_gate.sv rtl/common/drp_sync.sv rtl/tile/drp_alu.sv rtl/tile/drp_bank.sv \
     rtl/tile/drp_cfg_loader.sv rtl/tile/drp_context_store.sv rtl/tile/drp_event_counter.sv \
     rtl/tile/drp_link_in.sv rtl/tile/drp_link_out.sv rtl/tile/drp_me.sv rtl/tile/drp_pe.sv \
     rtl/tile/drp_row.sv rtl/tile/drp_stc.sv rtl/tile/drp_tile.sv

   Of those cells 37402 are proven and 0 are unproven.
   PROVED (about 100 s)

Survivor 91 is the sign-off's netlist read as RTL. There the node's sync
resets use ``rst_n_q`` itself, and only the clock enable register and the
wake counter's next value still take ``node_reset``, so the mutation goes
into those two places alone. The clock enable then differs only after a core
reset of one cycle, which the handshake of the interface specification
(section 2.4) never gives, because the core side leaves reset only after the
fabric side's answer has crossed a two-stage synchronizer. The wrapper
``scripts/mutants/node_long_reset.sv`` gives the node every sequence of
resets of two cycles or more. Tile 4's node has two stages.

.. code-block:: text

   python3 scripts/mutants/prove_equal.py --top node_long_reset --param STAGES=2 --seq 4 \
     --unmatched u_node.wake_count_next --work WORK \
     --mutate rtl/cluster/drp_dispatch_node.sv "    if (node_reset || in_transfer || out_transfer) begin" \
       "    if (1'b0 || in_transfer || out_transfer) begin" \
     --mutate rtl/cluster/drp_dispatch_node.sv "      clk_en_q   <= 1'b1;" \
       "      clk_en_q   <= reset || (wake_count_next != 3'd0) || tile_busy || tile_out_valid || waiting_next;" \
     rtl/common/drp_clock_gate.sv rtl/cluster/drp_dispatch_node.sv scripts/mutants/node_long_reset.sv

   Of those cells 1295 are proven and 0 are unproven.
   PROVED

That a core reset lasts two cycles or more is proved on the reset control by
``scripts/mutants/core_reset_length.sby``, run in ``scripts/mutants`` with
``sby -f core_reset_length.sby``. It holds once the registers' power-up
values have passed, for any behaviour of the fabric side, whose handshake
bits are cut to free values. On the RTL of ``65132c4`` and of ``668e611`` it
gives ``successful proof by k-induction``.

The bad inputs that each proof was seen to fail on are these.

=========  =======================================================  ==========
Proof      Bad input                                                Unproven
=========  =======================================================  ==========
6          ``transition_error`` paired                              3
6          ``running & next_legal & ~program_change``               4
91         the bare node, whose resets may last one cycle           2
script     ``execute_context`` of the STC paired after a change     4
script     ``execute_context <= fetch_context ^ 4'd1``              1
reset      ``core_reset_q`` fed from ``core_pin`` alone             fails
=========  =======================================================  ==========

6 Earlier reading of 27 and 98
==============================

An earlier version of this record left 27 and 98 open. For 27 it said that
the change shows only as the read word of an ME that the running context
does not enable, which the model leaves undefined. The interface
specification does define that word. ``S`` is the row's ME read word
whatever the ME's mask (sections 1.3 and 1.4), its address comes from the
ME's configuration register, and that register is loaded only in a cycle
in which a context is fetched under its mask (section 1.5). A PE that
merges ``S`` carries the stray load to ``tx``, so the mutant is not
equivalent and no proof was attempted.

For 98 it said that only ``tx_valid`` timing moves. The beats and their
order are indeed unchanged, but the rate of long frames falls to about
half, below the figure that the design specification (section 4.2) gives
for long packets, which fall towards one link's share of 42.5%.

7 Repeated check
================

The sign-off's mutant check was repeated on the sources of ``7c967df`` with
the command below. It caught 28 of 30 mutants of the draw over all modules
and 19 of 20 of the draw in control logic, survivor 27 in the ``core_reset``
run and survivor 98 in the ``rate`` run. The draw is that of run
cluster-route-10, with one line number moved by the later RTL. Survivors 6
and 91 are left, which section 5 proves equal, and a new survivor 15 in the
reset control.

.. code-block:: text

   signoff run signoff/drp_cluster.toml --only lock,design,bench,coverage,mutants --out OUT -j 3

   PASS  mutants      2 of 2 items passed, 1071 s
   15,all,survived,,"rtl/cluster/drp_reset_control.sv:110: 'core_pending || (core_pin && (core_state == CORE_DONE))' stuck at 0 in ..., in the logic of u_reset_control.core_pending_next"

Survivor 15 was caught by the ``core_reset`` run on run cluster-route-10's
RTL. It also passes that run's case files of ``fb11748`` on the RTL of
``7c967df``, so it escapes because of the reset control changes of
``65132c4`` and ``668e611``, not because of the new steps. Section 8 gives
what was found.

8 Survivor 15
=============

Survivor 15 ties ``core_pending_next`` to 0. A pin that the core side samples
in ``CORE_DONE``, while the fabric side's acknowledge is still seen, is then
forgotten once its sample falls. ``core_reset`` falls with it, and the core
side starts another sequence only on the fabric side's own request.

The miter ``scripts/mutants/core_pending_miter.sby`` holds two copies of
``drp_reset_control``, run in ``scripts/mutants`` with ``sby -f
core_pending_miter.sby TASK``. The second copy has ``core_pending_next`` tied
to 0, which covers both of its loads (``core_pending`` and ``core_reset_q``).
Both clocks are modelled on a solver step of 0.2 ns, ``clk`` at 1.2 ns and
``fab_clk`` at 2.0 ns with free phases. Every level of ``rst_n``, low or
high, lasts one ``clk`` period or more, ``fab_rst_n`` is held low for two
``fab_clk`` periods, and both copies power up with every register at 0. The
check is bounded (BMC to 200 steps, 40 ns), not inductive. The table gives
the four tasks on the RTL of ``7c967df`` with the script of ``942fe39``.

=======  ==============================  ==================================  ======
Task     Outputs compared                Result                              Time
=======  ==============================  ==================================  ======
mutant   all six                         fails at step 55, ``core_reset``    5 s
fabric   the four fabric-side outputs    fails at step 94, ``fab_clear``     13 s
ready    ``fab_enable_next``             fails at step 94                    11 s
same     all six, both copies the RTL    passes, no difference in 200 steps  672 s
=======  ==============================  ==================================  ======

In the ``mutant`` trace ``rst_n`` is low for 4 ns, high for 1.6 ns and low
again for 1.4 ns. The core side's sampler catches the high level, so the
second pulse reaches it as it enters ``CORE_DONE``. The fabric side's joined
sample shows the pin released only while both of its samplers see it high,
which they never do at once here, so it shows one pulse. The RTL holds
``core_reset`` at 1 until its pending sequence runs, and the mutant drops it
one ``clk`` cycle after the pin's sample has fallen. In the ``fabric`` trace
the fabric side leaves ``FAB_ACK`` just before its sample shows a second
pulse of 1.6 ns, and sees the pulse from ``FAB_RUN``. The mutant's core side
then enters ``CORE_RUN`` with ``core_up`` 1 until the fabric side's request
arrives, so its second sequence, and ``fab_clear`` with it, comes later.

The ``ready`` trace has the pattern of the ``mutant`` trace, with a high
level of 1.2 ns. The fabric side sets no ``restart``, because it saw one
pulse, and leaves ``FAB_ACK``. The RTL enters ``CORE_HOLD`` on its pending
pulse and runs a second sequence, while the mutant enters ``CORE_RUN``. The
mutant's ``fab_enable_next`` rises at step 94, 10.4 ns after ``rst_n``
rose, while the RTL's stays 0 in its second sequence. The trace also lowers
both pins again at steps 84 and 89, which reach neither enable by step 94.

The effect at the ports is therefore an earlier rise of ``rx_ready``, by the
length of the second sequence that the RTL runs, after two ``rst_n`` pulses
of legal length whose gap the fabric side's samplers join. No beat can be
taken before that rise, because ``rx_ready`` is 0 until then in both
designs, and after it the core domain is empty and out of reset in both.
This is reasoning from the traces and the RTL, not a run at the ports.
Interface specification section 2.4 asks that ``rx_ready`` stay 0 until
every reset sequence has finished, a second pulse that arrives while the
first sequence closes included, but gives no length of a sequence, so the
bench cannot tell from the ports that the second sequence was skipped. A
step could compare the time from the second pulse's rise to the rise of
``rx_ready`` with the sequence time that the calibrating pulse of
``reset_pulses`` measures, but that bound is taken from the design's own
timing, not from a stated rule, and the step was not written. No proof of
equal outputs is possible, because the outputs differ. Neither a catching
test nor a proof could be done, and survivor 15 stays open.

The RTL handshake model's run ``rtl_pending_lost`` (``MUTATION=11``, the same
change) also fails, after 77,623 states in 3 s, on "handshake idle with a
caught pulse not cleared", a check inside the model. Its trace takes a
second pulse shorter than 1 ns, which falls between the fabric side's
sampling edges and is shorter than the pulse of one cycle that the
interface specification asks for.

9 Not run
=========

The tests were shown on the survivors alone, each on one instance. The reset
length that the proof of survivor 91 takes is proved for the core side only
from the registers' state after power-up has passed. The new steps were not
run in gate-level simulation. For survivor 15, the sign-off's mutated
netlist was not simulated with ``+signoff_mutant=15``, the bench was not
changed or run, the miter was not run by k-induction or from power-up states
other than all zeros, and the protocol model was run for
``rtl_pending_lost`` alone (one thread, in a scratch folder).

10 Weaknesses
=============

- Section 1.8 of the interface specification lists the stores that keep
  their contents through reset and does not name the elements'
  configuration registers. The step for 27 takes reset to be no load of
  that register, since section 1.5 names the fetch as its only load.
- The specification gives 42.5% as the rate that long frames fall towards,
  with no tolerance. The 90% bar is the testbench's margin for the
  descriptor and the window's ends. The measured 41.33% and 40.89% clear
  it by about 3 points.
- The 128-byte rate, which the survivor also lowers (49.08% against
  70.80%), has no stated figure and is not checked. It also moves with
  the start of the run (70.95% from the random start).
- The model's result words for the step of 27 carry zeros where the masked
  ME's word goes, and only the equality of the two results is checked.
- The specification gave no length of a reset sequence, so the earlier
  rise of ``rx_ready`` that survivor 15 gives after two joined ``rst_n``
  pulses broke no checkable rule. Section 11 states that bound and catches
  the survivor.
- The miter's clocks are 1.2 and 2.0 ns in steps of 0.2 ns, not 1.176 ns,
  so phases that the real ratio gives between these steps were not searched.
  The search is bounded at 40 ns and starts from all registers at 0.
- The fabric side's two ``rst_n`` samplers show the pin released only when
  both have seen it high, so a high level of one ``clk`` period, which the
  core side always catches, can be missed there. The RTL then relies on
  ``core_pending`` alone to give the second pulse its sequence.

11 Latency bound for survivor 15
================================

Survivor 15 stayed open because no stated rule bounded the time from a
reset pulse to the rise of ``rx_ready`` (section 8). Section 2.4 of the
interface specification (commit ``3221ea3``) now derives that time from the
steps of the reset handshake. Each step that waits for the other domain or
a pin takes two to three cycles of its own clock, and the sums give the
earliest and latest rise after each pin's assertion and release. A second
pulse starts a sequence of its own once the first sequence has passed the
step that waits for that pin, which the specification bounds from the
first pulse's edges. The bound that the survivor breaks is the earliest
rise after such a second ``rst_n`` pulse, 7 ``clk`` + 6 ``fab_clk`` cycles
(20.23 ns) after its assertion.

The bench (commit ``7bce584``) judges, in every run, the rise of
``rx_ready`` that ends each group of reset pulses against the earliest and
latest bounds, computed from the pins' edges and the stated cycle counts.
The ``reset_pulses`` run gains ten pairs in which ``rst_n`` stays low for 10
to 16 ``clk`` periods, past the core side's clear, rises for 1.28 to 1.75 ns
and falls again for one to three ``clk`` periods. The fabric side's two
samplers usually join such a gap, so that only the core side's pending
pulse starts the second sequence. Survivor 15 drops that pulse and lets
``rx_ready`` rise 3 to 7 ns before the bound. The first failing lines on
the hand-made mutant (section 2) in a copy of ``7bce584``, from both starts,
are these. With the error limit raised in a scratch copy of the bench, 9 of
the 10 pairs fail. A trace of the tenth shows that the fabric side's
samplers saw the gap there and set its restart, so the fabric side ran the
second sequence and the survivor changed nothing at the ports.

.. code-block:: text

   15 (reset_pulses):  [11423000] ERROR rx_ready rose 14.664 ns after the last of 2 reset pins fell, before the earliest bound at 20.232 ns
   15 (random start):  [11463000] ERROR rx_ready rose 14.664 ns after the last of 2 reset pins fell, before the earliest bound at 20.232 ns

Each new check was also seen to fail on other scratch RTL, as the table
shows. The unmodified RTL passes all twelve runs from a zero and a random
start.

==========================================  ===========================================
Bad input                                   First failing check
==========================================  ===========================================
``core_up`` delayed by four ``clk`` cycles  latest bound (29.76 ns after one ``rst_n``)
``rx_ready`` never raised after the second  latest bound, then an open sequence at the
acknowledge                                 end of the run
``rx_ready`` never raised                   no reset sequence judged (a scratch case of
                                            two core resets and no traffic)
==========================================  ===========================================

The least margins on the RTL were 2.59 ns to the earliest and 2.35 ns to the
latest bound in ``reset_pulses`` (175 sequences from the random start),
2.82 and 2.27 ns in ``core_reset`` and 3.90 and 3.96 ns in ``fab_reset``.
Fifteen scratch variants of ``reset_pulses`` with other seeds, random pins,
widths and gaps (about 1,840 sequences, not committed) found no violation,
with least margins of 1.65 and 1.60 ns. One of them showed a beat offered
on ``rx`` after a second fabric pulse that fell between a ``fab_clk`` edge
and the bench's input skew, and the bench now blocks ``rx`` at once.

The sign-off's mutant check was repeated on ``7bce584`` with the command
below. The table compares it with the check of section 7.

.. code-block:: text

   signoff run signoff/drp_cluster.toml --only lock,design,bench,coverage,mutants -j 3 --out OUT

The check passed and caught survivor 15 in the ``reset_pulses`` run. Its
run on the sign-off's mutated netlist with ``+signoff_mutant=15`` gave the
same first line as the hand-made mutant from the random start. Survivors 6
and 91, which section 5 proves equal, are left, and no other mutant
survives. All sixteen bench items passed, with 99.13% of lines and 99.21%
of branches covered.

==================  ==================================  ==================================
Figure              Section 7 (``7c967df``)             This check (``7bce584``)
==================  ==================================  ==================================
Draw over all       28 of 30 caught                     29 of 30 caught
modules
Draw in control     19 of 20 caught                     19 of 20 caught
logic
Survivors           6, 15 and 91                        6 and 91
Survivor 15         survived                            caught, ``reset_pulses``
Time of the check   1071 s (``-j 3``)                   1055 s (``-j 3``)
==================  ==================================  ==================================

12 Not run and weaknesses
=========================

The new steps were not run in gate-level simulation, since the check's
``--only`` list leaves that out, and ``make check`` was not run. The bounds
were derived by hand from the RTL and checked by simulation, not proved,
and the miter of section 8 was not run against them. No clock ratio other
than the stated one was run. The protocol model was not changed or run.

- The figures hold at the stated frequencies only. Two orderings rest on
  the ratio of the clocks. The fabric side's own sample of ``rst_n`` puts
  it in ``FAB_HOLD`` as little as about 0.35 ns ahead of the earliest edge
  at which the core request can move it on, and the sample of a first
  ``rst_n`` pulse comes before the acknowledge, so one pulse sets no
  restart.
- The survivor is caught only where the fabric side joins the two pulses,
  in 9 of the 10 new pairs. A case holds at most 255 resets, so no more
  pairs fit into ``reset_pulses``.
- The rule for a second pulse with its own sequence is applied to the
  second pulse of a group alone. Third and later pulses are judged by their
  release bounds and by the first pulse's bound.
- The latest bound for two pulses, 10 ``clk`` + 10 ``fab_clk`` cycles after
  the later close, is loose. It reaches about 50 ns after the first
  assertion, against 29.76 ns for one ``rst_n`` pulse.
- The bench's clocks are ideal and ``fab_clk`` has a duty cycle of 50%, so
  the 45% to 55% that section 2.4 allows is not exercised. Edges that
  coincide resolve in the simulator's order, and the bench allows 1 ps of
  rounding at each bound.
- A ``fab_rst_n`` pulse that comes while the fabric side acknowledges joins
  the running sequence, while the core side, already past its clear, does
  not clear again. The specification states that behaviour, but whether it
  meets the rule that a pulse on either pin resets both sides of both FIFOs
  was not judged.
- Section 2.4 says that ``rx_ready`` falls within three ``fab_clk`` cycles
  of either pin's assertion, and the bench still allows six after
  ``rst_n``. That allowance was left as it was.
