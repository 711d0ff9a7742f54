.. ==========================================================================
.. reset_powerup.rst : reset pulses from every power-up state
.. ==========================================================================

======================================
Reset pulses from every power-up state
======================================

1 Check
=======

The reset handshake of ``drp_reset_control`` and its synchronizers hold 24
registers without reset, and the two falling-edge samplers of ``rst_n`` have
none either. The four-state simulation of the top seeds them from a few
seeds. The formal check in ``formal/reset_powerup`` starts instead from every
value of every register of ``drp_reset_control``, ``drp_fabric_rx`` and
``drp_fabric_tx``, those with a reset included, and lets one legal pulse
arrive on each pin at any time. It reads the RTL files unchanged.
``make formal-powerup-1.1`` runs its tasks through ``run_powerup.sh``, which
takes the build folder as its argument (``build/powerup`` by default), runs
three tasks at a time and fails unless every task ends as the next table
expects. Section 10 gives the proofs of ECO 1, which ``make powerup`` runs.

The tasks are listed in the next table.

==============  ==============================================  ==========  ========
Task            Property                                        Engine      Expected
==============  ==============================================  ==========  ========
settle          reset state reached and kept (section 3)        PDR         pass
rx              no ``rx`` beat in a reset, packet bits          BMC, 400    miss
tx              no ``tx`` FIFO read before both sides clear     BMC, 400    miss
order           clear order of section 2.4                      BMC, 400    miss
ports_warm      ``rx`` and ``tx`` as above, from reset state    PDR         pass
short_pulse     settle, ``rst_n`` pulse of 0.4 ns allowed       BMC, 400    fail
fab_pin_cut     settle, fabric pin sample tied to 0             BMC, 400    fail
cover           both orders and an overlap reach the end        cover, 300  pass
rx_hold         ``rx`` after a power-on hold (section 9)        BMC, 400    pass
tx_hold         ``tx`` after a power-on hold                    BMC, 400    miss
order_hold      ``order`` after a power-on hold                 BMC, 400    miss
rx_hold_again   ``rx``, hold and one more pulse on each pin     BMC, 400    miss
rx_hold_short   ``rx_hold`` with a hold of four edges           BMC, 400    fail
==============  ==============================================  ==========  ========

A miss is a check that fails on the RTL and stays in, listed in section 5
(section 9 for the hold tasks).
Every run that must fail has to stop on the assertion line that the script
names, so a failure for another reason is not taken as expected.

2 Model
=======

One solver step is 0.1 ns. Each ``clk`` period is 11 or 12 steps, chosen
freely at every cycle, so every phase drift of a 1.176 ns clock against
``fab_clk`` is covered (rounding the edges of a 1.176 ns clock to the step
gives exactly such periods). ``fab_clk`` has a period of 20 steps and is high
for 9, 10 or 11 of them, chosen at every cycle, which is the duty cycle of
45% to 55% that interface specification section 2.4 asks for. Both phases
start free.

The registers of the design have no initial value. The multiclock flow
takes each register's input at the step before its clock edge, so a pin
that changes in the step of an edge is sampled after it, and the free clock
periods let a sampler see a changing signal on either side of an edge.
No further metastability is modelled.

Each pin gives at most one low pulse, at any step, possibly from step 0, and
then stays high. An ``rst_n`` pulse lasts 11 steps or more and spans a
rising ``clk`` edge, which is the specification's one ``clk`` period on the step grid.
A ``fab_rst_n`` pulse lasts 20 steps or more. Pulses may overlap or come in
either order, and a pulse may be of any length.

The FIFOs and the core datapath are left out. The ``rx`` FIFO's level, the
``tx`` FIFO's empty flag and its last bit are free inputs, so every content
is covered, including some that the core datapath may never produce.
``rx_valid`` and ``tx_ready`` are free, except that the link partner sends
and takes nothing from the assertion of ``fab_rst_n`` until ``rx_ready`` is
seen at 0 (section 2.4). The kit's clock gate is replaced by a latch model
(``clock_gate_model.sv``), which only clocks the ``tx`` data register.

3 Reset window and reset state
==============================

A window opens when either pin is asserted. It closes when both pins are
high, every stage of the three pin samplers and of the falling-edge sampler
is 1, both sides run, and since the last assertion each side has been held
(``core_reset`` or ``fab_hold`` at one of its clock edges) and cleared
(``core_clear`` or ``fab_clear`` at one of its edges) with no port transfer
after the clear. A side is clean once it has cleared at an edge at which it
was held, or after one, since the window opened, because a pulse that joins
a running sequence clears nothing again (section 2.4). A transfer is an ``rx``
beat accepted, or a ``tx`` FIFO read while the two sides are not both clean.
The sides run in the states and outputs of the next table.

===========  ==================================================================
Side         Running state
===========  ==================================================================
core         ``CORE_RUN``, ``core_pending`` 0, ``core_request`` 0,
             ``core_reset`` 0, ``core_up`` 1, ``core_clear`` 0
fabric       ``FAB_RUN``, ``restart`` 0, ``fab_request`` 0, ``fab_ack`` 0,
             ``fab_hold`` 0, ``fab_clear`` 0, ``fab_reset`` 0,
             ``fab_enable_next`` 1, ``core_pin_seen_q`` 0
===========  ==================================================================

The reset state is both running states with the handshake synchronizers at
rest, which holds ``{fab_ack, fab_request}`` at 00 in both stages on the core
side and ``{core_request, core_up}`` at 01 in both stages on the fabric
side.

The checks of each task are given in the next table. The ``rx`` grace is
the three rising ``fab_clk`` edges after the window's first assertion within
which section 2.4 lets ``rx_ready`` fall. The ``tx`` grace is six edges
after each assertion, within which section 2.4 lets the fabric side present
beats of an open result.

============  ================================================================
Task          Assertion
============  ================================================================
rx            no ``rx_valid && rx_ready`` in a window after the ``rx`` grace,
              and at the close of a window that holds a ``fab_rst_n``
              assertion both ``rx`` packet bits at 0
tx            no ``tx`` FIFO read (``read_enable`` at a ``fab_clk`` edge) in
              a window after the ``tx`` grace while the two sides are not
              both clean
order         after the ``rx`` grace, ``core_clear`` only with ``fab_hold``,
              and neither ``core_reset`` nor ``fab_hold`` falls before both
              sides have cleared since the window opened
settle        once a window has closed, both sides run until the next
              assertion, and once both pins have pulsed and have been high
              for 30 rising ``fab_clk`` edges (60 ns) no window is open and
              the design is in the reset state
============  ================================================================

The bound of 60 ns is looser than the 41.3 ns that section 2.4 gives for two
pulses from the later release (3 ``clk`` + 3 ``fab_clk`` to the latest step
5, then 10 ``clk`` + 10 ``fab_clk``). That figure is not checked here.

4 Results
=========

The runs of the next table are ``POWERUP_TIME_LIMIT=2400
formal/reset_powerup/run_powerup.sh /var/cache/drp/h_powerup/final4``,
which is what ``make formal-powerup-1.1`` runs with another build folder
and a time limit of 40 minutes instead of 90, on the RTL and scripts of commit
``a00995d``. Times are wall-clock seconds, with three tasks at a time on one
thread each. The step is that of the first failed assertion, or for
``cover`` the steps at which its three covers (an overlap, ``rst_n`` first,
``fab_rst_n`` first) were reached, each with a closed window after both
pulses.

============  =========  =============  ========
Task          Result     Step           Time
============  =========  =============  ========
settle        time-out   none           2,400 s
rx            fails      52 (5.2 ns)    7 s
tx            fails      121 (12.1 ns)  9 s
order         fails      41 (4.1 ns)    3 s
ports_warm    time-out   none           2,400 s
short_pulse   fails      25 (2.5 ns)    3 s
fab_pin_cut   fails      61 (6.1 ns)    17 s
cover         reached    135, 135, 155  593 s
============  =========  =============  ========

Neither ``settle`` nor ``ports_warm`` ended within the limit. PDR was
stopped after 2,400 s on each with neither a proof nor a counterexample, and
the script ended with exit status 1 ("2 run(s) did not end as expected").
So the reset state is not shown to be reached from every power-up state,
and the ports are not shown closed from the reset state. Earlier runs of
``ports_warm`` on ``fec32c7`` and ``521a37f`` found counterexamples after
687 s and 1,883 s, both on ``tx`` reads that the handshake allows, which led
to the changes of ``e4bbc3b`` and ``a00995d``. Earlier runs of ``settle`` on
``fec32c7`` and ``521a37f`` were stopped after 20 and 43 minutes without a
result, when the monitor changed. A k-induction run of ``settle`` (smtbmc
with Yices, depth 100, in a scratch copy of ``fec32c7``) failed its
induction step, as expected for a bound of 600 steps.

5 Listed misses
===============

All three misses come from power-up values of the handshake and its
synchronizers, with which one side finishes a sequence that the other side
has not joined. The RTL was not changed.

``rx``. At power-up the core side is in ``CORE_DONE`` and reaches
``CORE_RUN`` at 0.1 ns with ``core_up`` 1, and the fabric side is in
``FAB_ACK`` with its ``core_up`` sample at 1 and both of its ``rst_n``
samples (``core_pin_seen`` and ``core_pin_seen_q``) at 1. ``rst_n`` is low
from 0 to 1.1 ns and ``fab_rst_n`` from 2.0 to 4.0 ns. The core side shows
its pin at 1.2 ns and enters ``CORE_HOLD`` at 2.3 ns and ``CORE_CLEAR`` at
4.7 ns. The fabric side's falling-edge sample shows ``rst_n`` from 2.1 to
4.1 ns, but ``core_pin_seen_q`` holds 1 at every rising edge, so no restart
is set. At 5.2 ns neither the core request nor the ``fab_rst_n`` sample has
reached the fabric side's state logic, so it leaves ``FAB_ACK`` and
``rx_ready`` rises on the stale ``core_up`` sample. It stays 1 for one
``fab_clk`` cycle, and a beat is accepted while the core side is in
``CORE_CLEAR``. Section 2.4 can also be read to make the partner wait for a
fall of ``rx_ready`` after ``fab_rst_n``. A scratch copy of the check of
``521a37f`` with that rule fails the ``rx`` task at 5.2 ns as well, because
``rx_ready`` falls in the step in which ``fab_rst_n`` is asserted in its
trace.

``tx``. At power-up the core side is in ``CORE_DONE`` with ``core_reset``
0 and its acknowledge sample at 1, its pin synchronizer holds a 0 that shows
as a short ``rst_n`` pulse although ``rst_n`` stays high, and the fabric
side is in ``FAB_HOLD`` with a request of 1 in its synchronizer. Only
``fab_rst_n`` is pulsed, from 0 to 2.0 ns. The fabric side passes to
``FAB_ACK`` at 0.1 ns on the stale request and clears its pointers there,
leaves ``FAB_ACK`` at 6.1 ns once its pin sample has fallen, and drops
``fab_hold``. The core side keeps the phantom pulse pending in
``CORE_DONE``, with ``core_reset`` 1 from 1.9 ns, and enters ``CORE_HOLD``
only at 8.6 ns, after the acknowledge sample falls. It has not cleared by
12.1 ns, when the fabric side reads the ``tx`` FIFO, whose core-side
pointers still hold power-up values.

``order``. At power-up the core side is in ``CORE_CLEAR`` with its pin
sample at 1 and the fabric side in ``FAB_RUN``. ``fab_rst_n`` is low from 0
to past the end of the trace and ``rst_n`` from 0.1 to 1.2 ns. The core side
leaves ``CORE_CLEAR`` at 4.1 ns, at the first edge after its pin sample
falls, and drops ``core_reset`` in ``CORE_DONE``, while the fabric side has
only just entered ``FAB_HOLD`` and has not cleared. By the RTL, the core
side then enters ``CORE_HOLD`` again on the fabric request, so the end
state is not affected (the trace ends at the failure). Section 2.4's rule
that neither side leaves reset before both are cleared does not hold from
this power-up state.

6 Bad inputs
============

``short_pulse`` allows an ``rst_n`` pulse of 0.4 ns that need not span a
``clk`` edge. In its trace the pulse (0 to 0.4 ns) is missed by every
sampler, a sequence run by power-up values closes the window at 2.2 ns, and
a stale core request takes the fabric side out of ``FAB_RUN`` at 2.5 ns.
``fab_pin_cut`` ties the fabric side's pin sample (``fab_pin``) to 0 after
elaboration, so a ``fab_rst_n`` pulse does nothing. Its trace has only a
``fab_rst_n`` pulse (0 to 2.0 ns), power-up values run a sequence that
closes the window at 5.7 ns, and a stale core request takes the fabric side
out of ``FAB_RUN`` at 6.1 ns. Both fail on the assertion that both sides
keep running after a window has closed. The script itself was seen to fail
on a time-out on ``fec32c7``, where ``POWERUP_ONLY=settle
POWERUP_TIME_LIMIT=5`` ended with ``settle`` as ``time-out`` and exit
status 1.

7 Not covered
=============

- Metastability beyond the choice of side that the free clock periods give.
- Clock ratios other than about 1.176 to 2.0 ns, and clocks that stop.
- ``rst_n`` pulses between 1.176 ns and 1.1 ns on the step grid are taken
  as 11 steps with a ``clk`` edge, not as their real length.
- More than one pulse on a pin, so the pending and restart paths are
  reached only through power-up values and the second pin.
- The FIFO pointers and the core datapath. The clear order is checked on
  the handshake's outputs, not on the pointers, and a beat read from the
  ``tx`` FIFO is not followed into the output or the core.
- ``tx_valid`` after ``fab_rst_n``. A check that it stays 0 failed on a beat
  loaded before a second assertion, which section 2.4 allows, and was
  dropped rather than refined.
- The latency bounds of section 2.4.
- The netlist. The check reads the RTL only.
- CI does not run these tasks.

8 Weaknesses
============

- The window, its close and the clean sides are this check's own reading of
  section 2.4, not a rule stated there. The ``tx`` criterion was relaxed
  four times (commits ``e4bbc3b``, ``521a37f`` and ``a00995d``) after traces
  that the handshake allows, two of them from ``ports_warm``, so a fault
  that only shows in those corners would pass.
- The ``tx`` miss rests on power-up values of the ``tx`` FIFO's core-side
  pointers, which the check leaves free through the empty flag. The ``rx``
  and ``order`` misses need no FIFO value.
- The bad inputs fail on the assertion that both sides keep running, not on
  the bound of 60 ns.

9 Power-on hold
===============

9.1 Rule
--------

Every miss of section 5 starts with a pin that pulses briefly right at
power-up, while a chip normally holds both resets from power-on. The
``_hold`` tasks add that rule to the model of section 2. Both pins are low
from step 0, and each stays low through N rising edges of its own clock
(``POWER_ON_EDGES``). The hold counts as the pin's one pulse. With
``POWER_ON_AGAIN`` set, as in ``rx_hold_again``, each pin may give one more
pulse of the kind section 2 allows after its release. The window, the grace
and the checks are those of section 3, so the hold opens a window at step 0.
With N = 8 ``rst_n`` is low for at least 7.9 ns and ``fab_rst_n`` for at
least 14.2 ns, and either may stay low for longer.

The tasks are listed in the next table. All run BMC with ABC's ``bmc3`` to
400 steps, because the SMT engine of the other tasks is far slower under the
hold. On ``rx`` with N = 4 and one more pulse allowed, it had reached
step 168 without a failure after 314 s, where ``bmc3`` found the failure at
step 201 in 28 s.

==============  =====  ==============  ==========  ========
Task            N      Further pulse   Checks      Expected
==============  =====  ==============  ==========  ========
rx_hold         8      none            ``rx``      pass
tx_hold         8      none            ``tx``      miss
order_hold      8      none            ``order``   miss
rx_hold_again   8      one a pin       ``rx``      miss
rx_hold_short   4      none            ``rx``      fail
==============  =====  ==============  ==========  ========

9.2 Results
-----------

The runs of the next table are ``POWERUP_ONLY="rx_hold tx_hold order_hold
rx_hold_again rx_hold_short" POWERUP_JOBS=2 POWERUP_TIME_LIMIT=2700
formal/reset_powerup/run_powerup.sh /var/cache/drp/h_poweron/hold`` on
commit ``820a8fa``, two tasks at a time on one thread each.

==============  ====================  =============  ========
Task            Result                Step           Time
==============  ====================  =============  ========
rx_hold         time-out              none to 358    2,700 s
tx_hold         fails                 221 (22.1 ns)  6 s
order_hold      fails                 201 (20.1 ns)  67 s
rx_hold_again   fails                 281 (28.1 ns)  168 s
rx_hold_short   fails                 201 (20.1 ns)  39 s
==============  ====================  =============  ========

``rx_hold`` had reached step 358 without a failure when the script stopped
it at its limit of 2,700 s, so it is undecided at 400 steps, and the script
ended with exit status 1 for that reason alone. Each step took more than
30 s near the end. A PDR run of the same task from a scratch ``.sby`` was
stopped after 1,200 s without a result.

Other hold lengths were run from scratch ``.sby`` files with the same script
lines and the environment of ``820a8fa``, one task at a time. The next table
gives the step of the first failed assertion, or the bound reached without
one, with the run's time. The run with N = 6 was stopped before its bound.
Runs marked SMT used ``smtbmc yices``, the others ``abc bmc3``.

===  =============  =====================  ================  ================
N    Further pulse  ``rx``                 ``tx``            ``order``
===  =============  =====================  ================  ================
4    one a pin      201, 28 s              141, 14 s (SMT)   67, 8 s (SMT)
4    none           201, 29 s              not run           not run
6    none           none to 297, 1,451 s   not run           not run
8    one a pin      281, 160 s             221, 5 s          201, 44 s
16   one a pin      none to 400, 195 s     381, 334 s (SMT)  361, 262 s
16   one a pin      441 of 600, 280 s      not run           not run
16   none           none to 400, 177 s     not run           not run
===  =============  =====================  ================  ================

The ``order`` run with N = 4 fails on the fall of ``core_reset`` before both
sides have cleared, after ``rst_n`` is released at 4.1 ns and pulses again
at 5.1 ns. All other ``order`` runs fail on the fall of ``fab_hold``. With
N = 16 the ``fab_rst_n`` hold alone lasts at least 30.2 ns, so a bound of
400 steps checks little after the release. The run to 600 steps finds the
``rx_hold_again`` pattern there.

No hold length that was tried removes the ``tx`` and ``order`` misses, and
no length can, because the power-up state that section 9.3 gives for them is
kept for as long as either pin is held. With one more pulse allowed, ``rx``
fails at every length tried. Without one it fails at N = 4, passes to
400 steps at N = 16, where that bound checks little after the release, and
at N = 8 had no failure up to step 358, short of the bound. So no power-on
rule of this kind was found that removes the misses, and the counterexamples
stay in as listed misses.

9.3 Listed misses under the hold
--------------------------------

``tx_hold`` and ``order_hold``. At power-up the core side is in
``CORE_DONE`` with its acknowledge sample at 1, and the fabric side is in
``FAB_HOLD`` (``tx_hold``) or ``FAB_ACK`` (``order_hold``) with a request of
1 in its synchronizer. The fabric side acknowledges the stale request at
0.1 ns. From then on the core side waits in ``CORE_DONE`` for the
acknowledge to drop, with the pin pulse pending, and the fabric side waits
in ``FAB_ACK`` for its pin to be released. ``core_pin_seen_q`` is 1 once the
fabric side acknowledges, so no restart is set. The pair keeps this state
for as long as either pin is held, and ``core_clear`` is never asserted.
After the release the fabric side leaves ``FAB_ACK`` at 20.1 ns and drops
``fab_hold`` before the core side has cleared, which ``order_hold`` fails
on, and reads the ``tx`` FIFO at 22.1 ns, which ``tx_hold`` fails on. The
core side starts its pending sequence only after the acknowledge has
dropped. The same power-up state fails at N = 16 at 36.1 ns (``order``) and
38.1 ns (``tx``), so a longer hold only moves the failure later.

``rx_hold_again``. At power-up the core side is in ``CORE_CLEAR`` and the
fabric side is in ``FAB_HOLD`` with a stale request sample, which it
acknowledges at 0.1 ns. ``rst_n`` is released at 9.9 ns and pulses again
from 10.7 to 11.8 ns, which joins the running sequence. The fabric side
leaves ``FAB_ACK`` at 20.1 ns and the core side reaches ``CORE_RUN`` at
22.4 ns. A ``fab_rst_n`` pulse from 25.6 to 27.6 ns falls before the window
of the hold has closed, so it gets no grace of its own. ``rx_ready`` was 0
when it was asserted, so the link partner model may send at once, and
``rx_ready`` rises at 28.1 ns on the hold's ``core_up``, in the same step in
which the fabric side's pin sample shows the new pulse. A beat is accepted
there. The same pattern fails at N = 4 (20.1 ns) and N = 16 (44.1 ns, bound
600). A scratch copy of the environment in which the partner also stays
quiet for three rising ``fab_clk`` edges after the assertion of
``fab_rst_n`` fails at the same step with N = 8 (155 s), on an ``rst_n``
pulse from 25.0 to 26.1 ns instead, with ``rx_ready`` rising at 28.1 ns
while the core side is in ``CORE_HOLD``. Section 2.4 bounds only a rise
later than three ``fab_clk`` cycles after an assertion, so this miss rests
on the check's single grace per window, which a pulse before the hold's
window has closed does not renew.

9.4 Bad input
-------------

``rx_hold_short`` is ``rx_hold`` with a hold of four edges. In its trace the
fabric side starts in ``FAB_ACK`` and leaves it at 2.1 ns on stale samples,
before its pin sample shows the hold. The core side enters ``CORE_CLEAR`` at
3.6 ns on that acknowledge. After the release of ``rst_n`` it drops its
request from 7.0 to 8.1 ns on its way through ``CORE_DONE`` back to
``CORE_HOLD``. The fabric side, in ``FAB_ACK`` again since 8.1 ns, takes
that as the end of the sequence and leaves it at 12.1 ns. ``rx_ready`` rises
for one cycle at 20.1 ns on ``core_up`` while the core side is already in a
second sequence, and a beat is accepted. So the assertion of ``rx_hold`` can
fail under the hold rule, and its result at N = 8 depends on the hold's
length.

9.5 Not covered
---------------

- A proof. Every result is bounded, at 400 steps (40 ns) unless stated,
  and a hold that ends late leaves its sequence unchecked beyond the bound.
- ``settle`` under the hold. BMC to 800 steps with N = 8 and no further
  pulse (scratch ``.sby``, ``abc bmc3``) found no failure up to step 741
  (640 s), which covers the first assertion of ``settle``. The second
  applies only from step 742, 30 ``fab_clk`` edges after the earliest
  release of ``fab_rst_n``, and the run was stopped after 1,073 s without
  passing that step.
- A further pulse that comes only after the hold's window has closed, and
  holds of different lengths on the two pins.
- A cover of the hold tasks. Their environment is shown to reach a beat
  accepted after the hold by ``rx_hold_again`` and ``rx_hold_short``, which
  share it.
- Hold lengths other than 4, 6, 8 and 16 edges.

9.6 Weaknesses
--------------

- The other hold lengths and the partner variant were run from scratch
  ``.sby`` files outside the repository, so ``make formal-powerup-1.1``
  does not repeat them.
- Which ``order`` assertion fails first is the solver's choice of trace.
  Another version of ABC may stop on the fall of ``core_reset`` instead of
  ``fab_hold``, which the script would report as an unexpected end.
- ``rx_hold_short`` is a shorter hold, not a planted fault. It shows that
  the ``rx`` assertion can fail under the hold rule, not that every fault of
  the handshake is caught.
- The hold counts rising edges that sample the pin low, so its length in
  nanoseconds depends on the clock phase at step 0.
- ``rx_hold`` is slow, and adds more than 45 minutes to
  ``make formal-powerup-1.1``.

10 ECO 1
========

10.1 Check
----------

ECO 1 changes ``drp_reset_control`` so that each side of the handshake is
held in one state while its pin sample is asserted, and interface
specification section 2.4.1 adds a power-on rule. The proofs of this section
start from every value of every register of ``drp_reset_control``,
``drp_fabric_rx`` and ``drp_fabric_tx`` under that rule, and then let each
pin give any number of further legal pulses. ``make powerup`` runs them
through ``formal/reset_powerup/run_proofs.sh``, which takes the build folder
as its argument (``build/powerup_eco1`` by default). The script applies the
patches of ``eco/eco1`` to its own copy of the frozen sources with
``eco/apply.sh``, so a new patch needs only a new run. It applies each
planted fault to a further copy of the patched sources, runs the tasks of
``powerup.sby`` with at most ``POWERUP_JOBS`` (3) at a time, each on one
thread and within ``POWERUP_TIME_LIMIT`` (3,600 s), and ends with exit
status 1 unless every run ends as expected. A time-out, an error or an
unknown end fails the run. Release 1.1's own tasks of sections 1 to 9 run
unchanged from ``make formal-powerup-1.1``.

10.2 Model
----------

The clocks, the step and the free FIFO flags are those of section 2, and
the window, the reset state and the checks those of section 3. The model
differs in the following points.

- Pulses. Every legal pulse, at power-on and after it, stays low through
  8 rising edges of its own clock that sample it low (``PULSE_EDGES``), as
  interface specification section 2.4 asks. This replaces the pulse
  lengths of section 2.
- Power-on. Both pins are low from step 0, as section 2.4.1 asks, and are
  released in either order. Each pin may then give any number of further
  legal pulses, with no least time between them.
- Partner. The link partner neither sends on ``rx`` nor takes from ``tx``
  from the assertion of ``fab_rst_n`` through the third rising ``fab_clk``
  edge after it, as section 2.4 states, instead of until ``rx_ready``
  is seen at 0.
- Grace. The ``rx`` grace restarts at every assertion, so ``rx_ready`` has
  three rising ``fab_clk`` edges to fall after each one, also within an
  open window. The order checks count their three edges from the window's
  first assertion. ``tx`` reads may go on for six edges after a later
  assertion and for three after power-on, which has no open result. Every
  check is therefore judged from the third rising ``fab_clk`` edge after
  power-on.
- Settle. The reset state must hold once both pins have been high for 30
  rising ``fab_clk`` edges (60 ns) after a pulse, which is looser than the
  28.23 ns that section 2.4 gives for the latest rise of ``rx_ready`` after
  the last release.
- Registers. ``clock_enables.py`` turns each design register into a
  register of the solver step that takes its input in the step before its
  clock edge, which is how the multiclock flow samples, without that flow's
  copies of every input and clock. The model has 97 registers instead of
  131.

The ``warm`` tasks start in the reset state with both pins high, and
``single_pulse`` from every value of every register with one legal pulse on
one pin, chosen at step 0, while the other pin stays high.

10.3 Tasks
----------

Each group of checks is proved as a task of its own, because PDR on the
tasks that held several assertions (``settle``, ``rx``, ``order`` and
``ports_warm``) was undecided after 3,600 s in run ``final2`` while ``tx``,
which holds one, was proved. The proofs are listed in the next table.

============  =============  ============================================
Task          Start          Assertions
============  =============  ============================================
settle_run    power-on rule  ``running_after_close``
settle_state  power-on rule  ``reset_state_reached``
rx            power-on rule  ``rx_closed``
rx_bits       power-on rule  ``packet_bits_clear``
tx            power-on rule  ``tx_closed``
order_clear   power-on rule  ``clear_under_hold``
order_leave   power-on rule  ``core_leaves_cleared``,
                             ``fabric_leaves_cleared``
warm_rx       reset state    ``rx_closed``
warm_tx       reset state    ``tx_closed``
warm_bits     reset state    ``packet_bits_clear``
single_pulse  one pulse      ``running_after_close``,
                             ``reset_state_reached``
============  =============  ============================================

Every task has a BMC twin with the same checks (``rx_bmc`` for ``rx``), on
which the runs that must fail are made. Those runs are listed in the next
table. Each must stop on one of the assertions of its task.

==================  ================  ======================================
Run                 Task              Sources
==================  ================  ======================================
reach_core_first    reach             patched copy, a close after ``rst_n``
                                      is released first at power-on
reach_fab_first     reach             patched copy, a close after
                                      ``fab_rst_n`` is released first
reach_core_warm     reach             patched copy from the reset state, a
                                      close after an ``rst_n`` pulse alone
reach_fab_warm      reach             patched copy from the reset state, a
                                      close after a ``fab_rst_n`` pulse
                                      alone
short_pulse         warm checks       patched copy, pulses that no edge
                                      samples
fab_pin_cut         warm checks       patched copy, fabric pin sample cut
one_edge_pulses     every check       patched copy, pulses of one edge
release_rx          rx_bmc            release 1.1
release_tx          tx_bmc            release 1.1
release_order       order_leave_bmc   release 1.1
fault_*             twin of the task  patched copy with a planted fault
==================  ================  ======================================

A reach run has the negated cover as its assertion, so it fails where the
environment allows the trace, and a pass would mean a model that is too
narrow. ``short_pulse`` and ``fab_pin_cut`` start in the reset state with
the checks of the ``warm`` tasks. ``fab_pin_cut`` ties the fabric side's pin
sample (``u_control.fab_pin_n``) to released after elaboration.
``make formal-powerup-ci`` runs eight of the runs that must fail and end
within minutes: ``release_tx``, ``release_order``, ``fault_rx``,
``fault_tx``, ``fault_order_clear``, ``short_pulse``, ``one_edge_pulses``
and ``fab_pin_cut``. On commit ``24f1df4`` it took 208 s with
``POWERUP_JOBS=1``, and every run ended as expected.

10.4 Engines
------------

Every proof runs ABC's ``scorr`` and ``dc2`` and then ``pdr`` on one
thread, so it ends as a proof, a trace or a time-out after 3,600 s. A
time-out is a listed miss, never a pass. Runs that must fail use ABC's
``bmc3`` to 1,200 steps on one thread. ``pdr`` with its options ``-n -c``
stopped on an internal assertion of ABC (``ZPdr_ManDown``) on ``settle``
and on a planted fault, so it is not used.

10.5 Results
------------

The runs of this section were made on the RTL patch of commit ``0f670ae``,
with at most five solver runs at a time on one thread each. Times are wall-clock seconds, and the step is that of the
first failed assertion.

Run ``final2`` is ``make powerup POWERUP_BUILD=/var/cache/drp/F/final2
POWERUP_JOBS=5`` on the scripts of commit ``b4cc0f3``, with the tasks as
they stood before the split. Its results are given in the next table. The
runs of release 1.1 and of the planted faults were stopped there and made
again in run ``final3``.

==============  ==================  =============  ========
Task            Result              Step           Time
==============  ==================  =============  ========
settle          time-out            none           3,600 s
rx              time-out            none           3,600 s
tx              proved              none           1,909 s
order           time-out            none           3,600 s
ports_warm      time-out            none           3,600 s
single_pulse    time-out            none           3,601 s
==============  ==================  =============  ========

Run ``final3`` is ``run_proofs.sh`` with ``POWERUP_ONLY`` set to one or a
few runs in each of the folders ``/var/cache/drp/F/final3/*``, and for
``rx`` in ``/var/cache/drp/F/wA``, on the scripts of commits ``bcecbc4`` to
``24f1df4``, which differ only in the reach runs and in the fault of
``settle_run``.
The proofs that were started are given in the next table. ``settle_state``
and the three ``warm`` tasks were not started, because no proof could end
before this record was closed, so their combined tasks of run ``final2``
stand for them.

==============  ==================  ========
Task            Result              Time
==============  ==================  ========
settle_run      proved              131 s
rx              time-out            3,600 s
rx_bits         time-out            3,600 s
order_clear     time-out            3,600 s
order_leave     time-out            3,600 s
==============  ==================  ========

The reach runs reached their traces as the next table gives. A reach run
fails on its assertion when the trace exists, which is what is expected.

================  ======  ===============  ========
Run               Run of  Step             Time
================  ======  ===============  ========
reach_core_first  final2  341 (34.1 ns)    162 s
reach_fab_first   final2  361 (36.1 ns)    408 s
reach_core_warm   final3  281 (28.1 ns)    1,097 s
reach_fab_warm    final3  342 (34.2 ns)    213 s
================  ======  ===============  ========

10.6 Planted faults
-------------------

Each fault is a patch in ``formal/reset_powerup/faults``, applied without
fuzz to a copy of the patched sources. A fault that no longer applies to a
later patch stops the script. The faults and the runs that must fail on
them are given in the next table, with the results of run ``final3``.

==========================  =================================================
Fault                       Change
==========================  =================================================
``up_toggles``              ``core_up`` toggles in ``CORE_RUN`` instead of
                            staying high
``pending_kept``            ``core_pending`` is never cleared, so the core
                            side stays in ``CORE_HOLD``
``enable_ignores_state``    ``rx_ready`` is enabled on ``core_up`` alone, in
                            any fabric state
``packet_bit_kept``         ``fab_reset`` leaves the ``rx`` packet bit as it is
``read_ignores_hold``       the ``tx`` FIFO is read while the fabric side is
                            held
``ack_leaves_early``        the fabric side leaves ``FAB_ACK`` without waiting
                            for the core request to drop
==========================  =================================================

The runs on them are given in the next table.

==================  =========================  ===========  =========================  ======
Run                 Fault                      Step         Assertion                  Time
==================  =========================  ===========  =========================  ======
fault_settle_run    ``up_toggles``             343          ``running_after_close``    311 s
fault_settle_state  ``pending_kept``           742          ``reset_state_reached``    68 s
fault_single_pulse  ``pending_kept``           660          ``reset_state_reached``    1,118 s
fault_rx            ``enable_ignores_state``   361          ``rx_closed``              88 s
fault_warm_rx       ``enable_ignores_state``   42           ``rx_closed``              3 s
fault_rx_bits       ``packet_bit_kept``        341          ``packet_bits_clear``      322 s
fault_warm_bits     ``packet_bit_kept``        342          ``packet_bits_clear``      453 s
fault_tx            ``read_ignores_hold``      61           ``tx_closed``              4 s
fault_warm_tx       ``read_ignores_hold``      122          ``tx_closed``              5 s
fault_order_clear   ``ack_leaves_early``       221          ``clear_under_hold``       11 s
fault_order_leave   ``ack_leaves_early``       221          ``fabric_leaves_cleared``  17 s
==================  =========================  ===========  =========================  ======

10.7 Release 1.1 and bad inputs
-------------------------------

The runs on release 1.1's RTL and the bad inputs are given in the next
table. ``release_rx`` was stopped after 1,778 s in run ``final3`` with no
failure up to step 306, so ``rx`` is not seen to fail on release 1.1 under
the pulses of 8 edges (section 10.8).

===============  ======  ==========  =========================  ========
Run              Run of  Step        Assertion                  Time
===============  ======  ==========  =========================  ========
release_rx       final3  none        none, stopped at step 306  1,778 s
release_tx       final3  221         ``tx_closed``              8 s
release_order    final3  201         ``fabric_leaves_cleared``  125 s
short_pulse      final2  43          ``rx_closed``              3 s
fab_pin_cut      final2  43          ``rx_closed``              3 s
one_edge_pulses  final2  97          ``clear_under_hold``       9 s
===============  ======  ==========  =========================  ========

In ``one_edge_pulses`` every pulse, the one at power-on included, needs
only one edge, and the clear order fails 9.7 ns after power-on, which
section 2.4 does not guarantee for pulses shorter than 8 edges. The two
runs from the reset state fail on an ``rx`` beat accepted after the grace,
because the pulse is missed.

10.8 Listed misses
------------------

The proofs that did not decide are listed misses. None of them ended in a
trace, and no BMC bound of them on the patched copy under pulses of 8 edges
was run, so it is not known to what depth they hold. They are listed in the
next table with the run that stands for them.

==============  ===========================================  ===============
Task            Assertions                                   Run
==============  ===========================================  ===============
settle_state    ``reset_state_reached``                      ``settle`` of
                                                             ``final2``
rx              ``rx_closed``                                ``final3``
rx_bits         ``packet_bits_clear``                        ``final3``
order_clear     ``clear_under_hold``                         ``final3``
order_leave     ``core_leaves_cleared``,                     ``final3``
                ``fabric_leaves_cleared``
warm_rx         ``rx_closed`` from the reset state           ``ports_warm``
                                                             of ``final2``
warm_tx         ``tx_closed`` from the reset state           ``ports_warm``
                                                             of ``final2``
warm_bits       ``packet_bits_clear`` from the reset state   ``ports_warm``
                                                             of ``final2``
single_pulse    ``running_after_close``,                     ``final2``
                ``reset_state_reached`` after one pulse
==============  ===========================================  ===============

``release_rx`` is a further miss, among the runs that must fail. It had no
failure up to step 306 when it was stopped, so ``rx`` is not seen to fail
on release 1.1 once every pulse lasts 8 edges. Its other two groups,
``tx`` and the leave order, fail there as before.

10.9 Not covered
----------------

- Metastability and clock ratios, as in section 7.
- The FIFO pointers, the core datapath and the netlist, as in section 7.
- The latency bounds of section 2.4 other than the settle bound of 60 ns.
- Transfers and the clear order under a single pulse from power-up, which
  section 2.4.2 does not promise. Only the settle checks run in that case.
- Pulses shorter than 8 edges, which section 2.4 places outside the rule,
  except as the bad input ``one_edge_pulses``.

10.10 Weaknesses
----------------

- The window, its close and the clean sides are still this check's own
  reading of section 2.4, as in section 8.
- The planted faults are six changes of the reset control and the ports,
  each chosen to fail one group of checks. They show that each check can
  fail, not that every fault of the handshake is caught.
- ``short_pulse`` and ``fab_pin_cut`` start in the reset state, so they
  show that the pulse samples and the fabric pin sample matter there, not
  under the power-on rule.
- The runs of this record were made in several build folders, because the
  proofs were split while the first run was going (section 10.5).
