.. ==========================================================================
.. tile_route_5.rst : the tile at its frozen outline, with sign-off
.. ==========================================================================

==========================
Run tile-route-5
==========================

1 Run
=====

``make tile-final tile-views`` with 8 threads, then ``signoff run
signoff/drp_tile.toml --record -j 4``, on commit ``020ebc7`` (tile RTL and
scripts as there). The outline is the frozen one: 111.78 um, from the routed
cell area of run tile-route-4 at 58% of the L, as derived in
``flow/common/floorplan.py``. The tile's scan reorder also stops its walk
from a scan output at a buffer that feeds anything else, which changes
nothing in this tile.

2 Results
=========

The flow's final report and the sign-off run give these figures.

========================  ==============  ==================================
Figure                    Value           Source
========================  ==============  ==================================
Setup WNS, func, SS       +40.7 ps        sign-off, ``slack``
Hold WNS, func, FF        +9.7 ps         sign-off, ``slack``
Setup WNS, shift, SS      +4.326 ns       sign-off, ``slack``
Utilization of the L      57.8%           flow, ``area_final.txt``
Standard-cell area        5,412.8 um2     sign-off figures
Placed cells              28,969          sign-off figures
Clock latency, skew       185 ps, 30 ps   sign-off figures, SS
Static IR drop            0.26%           sign-off, ``ir`` (limit 0.6%)
Power, stress workload    5.91 mW         sign-off, ``power``, TT
DRC, router violations    0, 0            sign-off, ``drc``
========================  ==============  ==================================

The verdict is SIGNOFF PASS. The run printed the lines below, given here
without the lines of the items that passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 34 s
           note: the design has 25846 of the 52000 cells planned
   PASS  structure    6 of 6 items passed, 36 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  lvs          7 of 7 items passed, 118 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        5 of 5 items passed, 223 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  crossings    2 of 2 items passed, 262 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  grid         7 of 7 items passed, 346 s
   PASS  rtl          5 of 5 items passed, 489 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  routing      5 of 5 items passed, 594 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  electrical   13 of 13 items passed, 640 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 641 s
   PASS  corners      11 of 11 items passed, 642 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        30 of 30 items passed, 643 s
   PASS  coverage     3 of 3 items passed, 770 s
   PASS  exceptions   3 of 3 items passed, 835 s
   PASS  constrained  19 of 19 items passed, 835 s
   PASS  clocks       10 of 10 items passed, 835 s
   PASS  sdc          20 of 20 items passed, 835 s
   PASS  bench        15 of 15 items passed, 865 s
   PASS  power        3 of 3 items passed, 882 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 952 s
           note: static, with ideal supplies: VDD over its 21 pin shapes on M6; VSS over its 21 pin shapes on M6
   PASS  drc          3 of 3 items passed, 1075 s
           note: the deck ran on 36 of the die's 144 windows; --seed draws others
           note: 18410 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 1080 s
   PASS  mutants      2 of 2 items passed, 1135 s
           note: survivor 97 (control): rtl/tile/drp_cfg_loader.sv:122: 'kind == RECORD_START' inverted, in the logic of u_link_in.halt_command
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_line_rate_pct=100 bench_cycles=5486 synth_cells=25851 die_area_um2=12495 core_area_um2=12254 cell_area_um2=5412.8 wire_length_um=2.2397e+05 power_mw=5.9064 period_ns=1.176 setup_slack_ns=0.040653 hold_slack_ns=0.009689 timed_endpoints=38004 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS drp_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

3 Findings
==========

Every check passes. The notes say what the checks left out: LVS traced
metal and vias to the cells' pins (the kit has no LVS deck), the DRC deck
ran on 36 of 144 windows, equivalence was proved with ``scan_en`` at 0, the
IR analysis fed the grid at the tile's own supply pins, and one control
mutant survives without a proof. It is a HALT record whose unused bits look
like a START, which changes only a register that the next START clears.
