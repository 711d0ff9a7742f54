.. ==========================================================================
.. eco1_reset_sim.rst : ECO 1 reset handshake in simulation
.. ==========================================================================

===================================
ECO 1 reset handshake in simulation
===================================

1 Runs
======

The reset handshake of ECO 1 is simulated at the cluster's pins in three
ways. The power-up bench (``tests/fourstate/drp_cluster_powerup_tb.sv``)
simulates the whole top in four states. It starts the handshake, the fabric
ports and both FIFOs' pointers from values drawn from a seed, or from X,
and powers the cluster on by the rule of interface specification, section
2.4.1. Its close runs then give pairs of legal pulses. The same bench
replays the failing traces of the record "Reset pulses from every power-up
state". The cluster testbench of the patched copy, which the sign-off
runs, is changed by ``eco/eco1/20_bench.patch`` (section 5). A legal pulse
spans at least 8 rising edges of its own clock, as section 2.4 has stated
since commit ``7b23d53``.

Every run reads either release 1.1's RTL (``rtl/``) or the copy that
``make eco1-src`` writes with the RTL patch of commit ``0f670ae``, and the
benches of commit ``0cd1cf1``. The targets are given in the next table,
with their times on this machine.

=========================================  ===========================================  ========
Target                                     Runs                                         Time
=========================================  ===========================================  ========
``make powerup-sim``                       24 seeded and 4 X starts, 3 close runs of    22 s
                                           200 trials, 3 at a time
``make powerup-sim POWERUP_MODE=long``     200 seeded and 20 X starts, 4 at a time,     89 s
                                           without close runs
the same, close runs only                  12 close runs of 3,000 trials, 4 at a time   175 s
``make powerup-traces``                    6 traces on both sources, each also from     30 s
                                           its registers under the rule for 4 seeds
sign-off ``--only bench,mutants``          12 runs of the cluster testbench, then the   67 s,
                                           mutant check, 4 at a time                    832 s
=========================================  ===========================================  ========

``POWERUP_SRC`` names the sources (the patched copy by default), and
``POWERUP_SRC=$(ROOT)`` runs release 1.1. The sign-off run was made from a
copy of the project at commit ``0cd1cf1`` whose ``build/eco1/src`` is the
patched copy, because the checkout's build folder holds release 1.1's build.

2 Power-on
==========

The power-on rule is drawn anew for every seed: the clock phases, the
``fab_clk`` duty cycle between 45% and 55%, holds of 8 to 20 ``clk`` edges
and 8 to 16 ``fab_clk`` edges, the pin released first, and a gap of up to
8 ns before the other. The checks of each run are listed in the next table.

========  ====================================================================
Check     Miss
========  ====================================================================
ports     from the third rising ``fab_clk`` edge, ``rx_ready`` or
          ``tx_valid`` not 0 before the first rise, a rise outside the release
          figures of section 2.4.1, or after the rise a port or the handshake
          leaving the reset state within 64 edges
rx        an ``rx`` beat accepted before the sequence has ended
tx        a ``tx`` FIFO read before both sides have cleared
order     the core side clearing while the fabric side does not hold, or a
          side leaving reset before both sides have cleared
========  ====================================================================

The results of ``make powerup-sim POWERUP_MODE=long POWERUP_CLOSE_SEEDS=``
are given in the next table, for the patched copy on commit ``0cd1cf1`` and
for release 1.1 on commit ``c38d56a``. The rise is taken from the later
release.

=============  ==============  ============  =================================
Sources        Runs            Passed        First rise of ``rx_ready``
=============  ==============  ============  =================================
patched copy   200 seeded, 20  all           20.078 to 26.007 ns
               from X
release 1.1    200 seeded, 20  none          12.078 to 37.112 ns
               from X
=============  ==============  ============  =================================

Every run on the patched copy rises within the figures of section 2.4.1.
Release 1.1 follows the steps of section 2.4.3, so every run misses those
figures (149 too early, 71 too late). Seeds 114, 127 and 166 also fail the
order check on release 1.1, and seed 166 the tx check, the misses of the
power-up record under a hold.

3 Close pulses
==============

After the power-on sequence has settled, each trial gives a legal pulse and
then a second one, asserted 0 to 15 ns after the first is released. Trial
N uses the pin pairing N mod 4. Each pulse is held through 8 rising edges of
its own clock and released up to 5 ns later. The gap, a start of up to 4 ns
and the duty cycle (every fourth trial at 45% or 55%) are drawn too. No
single sequence ends sooner than 17.88 ns after its release, so the second
pulse always finds the first sequence running. A trial misses when any of
the following holds.

- ``rx_ready`` is not 0 at the third rising ``fab_clk`` edge after either
  assertion.
- ``rx_ready`` rises, outside the three edges after an assertion, while the
  core side is not in ``CORE_RUN``, or falls outside them.
- A rise inside the second pulse's three edges comes before the first
  pulse's own earliest figure.
- ``rx_ready`` rises more than once outside those edges.
- The last rise is outside the earliest and latest figures of the two
  releases (section 2.4).
- The handshake has not settled in the reset state within 120 edges.
- ``tx_valid`` is not 0, or the order check of section 2 fails.

The close runs of ``make powerup-sim POWERUP_MODE=long`` on the patched copy
(commit ``0cd1cf1``) passed all 36,000 trials, 9,000 on each pairing,
with no extra rise. The last rise came at least 2.170 ns after its earliest
bound and 2.183 ns before its latest.

With ``POWERUP_CLOSE_ARGS=+powerup_close_short`` each pulse lasts one period
of its clock plus up to 5 ns, which section 2.4 no longer allows. The same
runs then miss as the next table gives.

============================  ======  ======  ===========  =====================
First then second pin         Trials  Missed  Extra rises  Gaps of missed trials
============================  ======  ======  ===========  =====================
``rst_n``, ``rst_n``           9,000     117          185  3.274 to 6.189 ns
``rst_n``, ``fab_rst_n``       9,000   2,882        1,717  2.061 to 14.999 ns
``fab_rst_n``, ``rst_n``       9,000     110          132  2.632 to 9.473 ns
``fab_rst_n``, ``fab_rst_n``   9,000   2,564        1,577  0.456 to 14.994 ns
============================  ======  ======  ===========  =====================

The first missed trial of seed 1 printed these lines.

.. code-block:: text

   powerup: miss order at 1176.953 ns in trial 19: core side clears while the fabric side does not hold
   powerup: miss close at 1183.546 ns: trial 19 (fab_rst_n then fab_rst_n, gap 8.349 ns): rx_ready rises with the core side in state 1, not CORE_RUN
   powerup: miss close at 1187.546 ns: trial 19 (fab_rst_n then fab_rst_n, gap 8.349 ns): rx_ready falls with no pulse in its grace
   powerup: miss close at 1221.596 ns: trial 19 (fab_rst_n then fab_rst_n, gap 8.349 ns): rx_ready rises 1 extra times

In the trace of that trial ``fab_rst_n`` is low from 1153.673 to 1157.364
ns and again from 1165.713 to 1168.864 ns. The fabric side leaves
``FAB_HOLD`` at 1175.496 ns, while the core side has already started
another sequence at 1174.601 ns and clears from 1175.777 ns with
``fab_hold`` at 0. The two sides then stay one sequence apart.
``rx_ready`` rises at 1183.496 ns with the core side in ``CORE_HOLD``,
falls at 1187.496 ns, and rises for good at 1211.496 ns after one more
sequence. These runs found the fault of short pulses that section 2.4 now
describes. The RTL patch was not changed, and the pulse rule was raised to
8 edges instead.

4 Replayed traces
=================

A case file in ``tests/cases/powerup`` holds one counterexample of the
reset power-up check: the values of the 99 seeded registers at step 0 and
every change of the clocks, pins and link inputs, in steps of 0.1 ns.
``tests/fourstate/powerup_case.py`` writes it from the trace. The check
leaves the FIFOs out, so the case starts the ``tx`` FIFO with four words,
which its read side already shows. Each trace is also started from its
register values under the power-on rule for four seeds. The results of
``make powerup-traces`` on commit ``0cd1cf1`` are given in the next table,
as rx, tx, order and settle.

===================  ==============  ============  ============  ==========
Trace                Record          Release 1.1   Patched copy  Under the
                                                                 rule
===================  ==============  ============  ============  ==========
``single_rx``        rx, 5.2 ns      fail, pass,   fail, pass,   4 of 4
                                     fail, pass    fail, pass
``single_tx``        tx, 12.1 ns     pass, fail,   pass, pass,   4 of 4
                                     fail, pass    pass, pass
``single_order``     order, 4.1 ns   pass, pass,   pass, pass,   4 of 4
                                     fail, pass    pass, pass
``hold_tx``          tx, 22.1 ns     pass, fail,   pass, pass,   4 of 4
                                     fail, pass    pass, pass
``hold_order``       order, 20.1 ns  pass, fail,   pass, pass,   4 of 4
                                     fail, pass    pass, pass
``hold_rx_again``    rx, 28.1 ns     fail, pass,   pass, pass,   4 of 4
                                     pass, pass    pass, pass
===================  ==============  ============  ============  ==========

Every trace fails its own check on release 1.1, and every trace under the
power-on rule passes on the patched copy, in its replay and from its
registers. Release 1.1 passes none of the 24 starts under the rule, mostly
on the bounds of section 2.4.1. ``hold_rx_again`` was written again from
the check's task ``rx_hold_again`` on commit ``941af77``, which failed at
step 281 after 249 s, as in the record.

The bench judges a beat at the edge that accepts it and a read at the edge
that takes it. The ``rx`` misses therefore show one ``fab_clk`` edge after
the record's step (7.2 and 30.1 ns), and the release of a side one edge
later (5.3 and 22.1 ns). The ``tx`` read of ``hold_tx`` shows at 26.1 ns,
not 22.1 ns, because the replayed FIFO's read side shows its words two
edges after ``fab_hold`` falls, where the check's empty flag is free.

The three ``single`` traces give pulses of one period or less from
power-up values, shorter than a legal pulse. They are outside the rule of
section 2.4.1 and the single pulse of section 2.4.2, so no result is
promised, and the target only reports their results on the patched copy.
``single_rx`` still fails rx and order there. Its ``rst_n`` pulse lasts
1.1 ns and is followed 0.9 ns later by a ``fab_rst_n`` pulse. The three
``single`` traces must fail on release 1.1, and the three ``hold`` traces,
which keep the rule, must pass all four results on the patched copy.

5 Sign-off bench
================

``eco/eco1/20_bench.patch`` changes the cluster testbench of the patched
copy only, at its pins, as listed in the next table.

====================  =======================================================
Item                  Change
====================  =======================================================
Power-on              both pins low from power-on for the fewest edges that
                      section 2.4.1 allows, released in the order and at the
                      duty cycle (45% or 55%) that the test's name selects,
                      so the twelve runs share the four cases
Power-on ports        ``rx_ready`` and ``tx_valid`` 0 from the third rising
                      ``fab_clk`` edge to the first rise, which must come
                      after both releases and within the release figures
Legal pulses          every pulse of the case files, written for pulses of
                      one period, is held until it spans 8 rising edges of
                      its own clock
Duty cycle            every reset step alternates between 45% and 55%
                      ``fab_clk`` high time, and traffic runs at 50%
Fall of ``rx_ready``  0 at the third rising ``fab_clk`` edge after the fall of
                      either pin, where release 1.1's bench allowed six after
                      ``rst_n``
Old ``tx`` beats      presented up to the third edge after ``rst_n`` falls,
                      where release 1.1's bench allowed six
Rise bounds           the earliest and latest figures of section 2.4 from the
                      releases
Release phase         at the end of ``core_reset`` and ``fab_reset``, six
                      pairs of pulses of that run's pin, released 0.2 and
                      1.8 ns after the same ``fab_clk`` edge with both clocks
                      in the same phase (294 ns apart), whose rises must
                      coincide
====================  =======================================================

The release phase rests on section 2.4, by which the fabric side
acknowledges exactly at the fourth rising edge after the release of
``rst_n`` and at the third after that of ``fab_rst_n``, wherever the
release falls in its cycle. Each pair moves by one ``fab_clk`` period
against ``clk``, because at some phases a later synchronizer absorbs a
shifted acknowledge.

The sign-off's bench check passed all 16 items, and every run printed
``BENCH PASS``. The patched RTL meets the fall of section 2.4 within three
``fab_clk`` cycles in every run, so the figure and the RTL agree. In
``reset_pulses`` 173 sequences were judged against the bounds, with 2.628 ns
to the earliest and 2.267 ns to the latest at the least. Every release-phase
pair rose at the same time (24 or 26 ns after the edge for ``rst_n``, 22 or
24 ns for ``fab_rst_n``). The runs take 109 s one after another when built
as the sign-off builds them, and 67 s in the sign-off's check, more than the
40 s that the sign-off asks of all runs together. ``core_reset`` and
``fab_reset`` also passed from six random starts each of the RTL
(``+verilator+rand+reset+2``), and ``core_reset`` passed in the simulator of
the power-up bench, with the same release-phase rises.

The sign-off's mutant check met both bars, as the next table gives.

=======  ==========  ================================  =========================
Draw     Caught      Survivors                         Answer
=======  ==========  ================================  =========================
all      29 of 30    6, ``transition_error`` without   proved equal, record
                     its ``~program_change`` term      "Surviving mutants of the
                     (tile 1)                          cluster bench", section 5
control  19 of 20    91, ``node_reset`` stuck at 0     proved equal there for
         (1 proved   in the clock enable and wake      core resets of two cycles
         equal, 1    logic (node 4)                    or more
         set aside)
=======  ==========  ================================  =========================

Both survivors lie in logic that the ECO leaves unchanged. The proof for 91
rests on every core reset lasting two cycles or more, which
``scripts/mutants/core_reset_length.sby`` proves on the reset control. On
the patched copy it gave ``successful proof by k-induction`` in 1 s, and it
fails at step 4 when ``core_reset_q`` follows ``core_pin`` alone. Survivor
22, a first stage of the fabric side's rising-edge sample of ``rst_n``
stuck at 1, survived the sign-off's run with the bench patch of commit
``69e5804``. It moves the
acknowledge one edge earlier for a release while ``fab_clk`` is high, which
stays inside the bounds, and release 1.1's bench caught it only with pulses
of one period. The release phase of ``core_reset`` catches it, and did so
on a hand-made copy of the mutant (4 of 6 pairs 2 or 4 ns apart) and in the
sign-off's run of commit ``0cd1cf1``.

The four-state runs and the scan shift of the top were repeated on the
routed top of run eco1-1 with release 1.1's tile (``make
fourstate-cluster-eco1`` and ``make scan-cluster-eco1``, with
``SIM_ECO1_RESULTS`` naming that run's results). Both passed. The RTL and
the netlist from seeds 1 to 10 had every control output known by core cycle
3 and fabric cycle 1, and a shift passed through all 12 chains.

6 Bad inputs
============

Each check was seen to fail on the inputs of the next table.

==========================  ==================================================  ===========================
Check                       Bad input                                           Seen
==========================  ==================================================  ===========================
power-up ports, bounds      release 1.1, 200 seeded and 20 X starts             220 of 220 fail
power-up order and tx       release 1.1, seeds 114, 127, 166                    order 3, tx 1
reset state after the       scratch bench with an ``rst_n`` pulse 20 edges      fails at the next edge
  power-on rise             after the rise, seed 4
close checks                pulses of one period (``+powerup_close_short``)     5,673 of 36,000 trials
close third-edge fall       scratch bench with two edges, seed 2                fails at the first trials
close settle limit          scratch bench with a limit of 10 edges, seed 4      3 of 4 trials fail
replayed traces             release 1.1                                         6 of 6 fail their check
sign-off legal pulses       scratch bench with the cases' own widths            2 of 3 reset runs fail
sign-off fall at the third  scratch bench with two edges                        3 of 3 reset runs fail
  edge
sign-off latest bounds      scratch bench with each latest figure 5             3 of 3 runs fail
                            ``fab_clk`` cycles short
sign-off earliest bounds    release 1.1                                         12 of 12 runs fail
sign-off power-on ports     scratch bench judging from the first edge, random   15 of 32 fail
                            start (``idle``, 32 seeds)
sign-off release phase      survivor 22 made by hand                            ``core_reset`` fails
==========================  ==================================================  ===========================

Three checks of the close runs were not seen to fail: an unknown
``rx_ready``, ``tx_valid`` not 0, and a trial whose rises all fall inside
the three edges after an assertion.

7 Misses and open items
=======================

- ``single_rx`` fails rx and order on the patched copy, outside the rule
  (section 4).
- The runs of the cluster testbench take longer than the sign-off's 40 s.

8 Not covered
=============

- Netlists in the power-up bench and the replays, which read the RTL only,
  and the sign-off's gate-level runs of the bench.
- Clock ratios other than 1.176 to 2.0 ns, and metastability.
- Pulses more than 15 ns apart, more than two pulses in a trial, and close
  pulses from X starts.
- A new proof of survivors 6 and 91 on the patched copy. Their RTL is that
  of release 1.1, and only the reset-length proof was run again.
