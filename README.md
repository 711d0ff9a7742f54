# Eskilstuna-DRP

Eskilstuna-DRP is one cluster of a network adapter's offload array, built for
ASAP7 at 850 MHz. The cluster top, `drp_cluster`, takes a 256-bit packet
stream from the adapter fabric at 500 MHz, dispatches whole packets in
rotation to eight copies of the hardened tile `drp_tile` over 64-bit links,
and merges the results back in packet order. A tile is a 3 x 4 array of nine
byte processing elements and three memory elements, each holding twelve
configuration words (`CONTEXTS`), with a state-transition controller that
picks the next context every cycle. Configuration travels in-band on the
stream.

![Routed tile](doc/pictures/drp_tile_routed.png)

The routed tile: an L of 111.78 um with its notch (upper right) empty, where
the top places the tile's dispatch node. The routed top, with the tiles
drawn as their views, is in
[doc/pictures/drp_cluster_routed.png](doc/pictures/drp_cluster_routed.png).

## State

The design is **not signed off**. The tile passes the whole sign-off run
(SIGNOFF PASS, run tile-route-5). The top is routed to GDS with no router
violation, and its whole sign-off run (run cluster-route-10) passes 28
checks, among them timing at every corner in both modes, the clock tree,
the port buffers, DRC and LVS as the command runs them for ASAP7. Its
verdict is SIGNOFF OPEN. The two items left open are faults of the
command, which takes each tile as its bounding box, and they stand in
`signoff/pending` with that reason. The RTL is frozen (specification,
section 9).

The table gives each target with its measured figure and the run that made
it. Commits are those of this repository.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cluster line rate, 64-byte frames | at least 99.9% | 100% | cluster bench `+test=rewrite`, `2e2a983` |
| Tile setup WNS at SS, func | at least 0 | +0.041 ns | sign-off of run tile-route-5, `020ebc7` |
| Tile hold WNS at FF, func | at least 0 | +0.010 ns | sign-off of run tile-route-5, `020ebc7` |
| Top setup WNS, worst corner and mode | at least 0 | +0.022 ns | sign-off of run cluster-route-10, `db6abe2` |
| Top hold WNS, worst corner and mode | at least 0 | +0.006 ns | sign-off of run cluster-route-10 |
| Tile cells, first synthesis | about 26,000 | 25,851 at `CONTEXTS` 12 | sign-off of run tile-route-5 |
| Top cells, synthesis | about 14,000 | 26,378 (tile as black box) | `make early-cluster`, `a6fd79e` |
| Utilization of the L, routed tile | 58% | 57.8% | run tile-route-5, `020ebc7` |
| Static IR drop, tile at full load | at most 0.6% (tile's share) | 0.26% | sign-off of run tile-route-5 |
| Static IR drop, top at full load | at most 1.8% (top's share) | 0.72%, bumps as the only sources | sign-off of run cluster-route-10 |
| Cells of the cluster, all levels | about 222,000 | 233,147 | sign-off of run cluster-route-10 |
| Port registers' clock arrival, top | within 5% of the period of the mean | 23.2 ps from the mean against 58.8 ps at SS | sign-off of run cluster-route-10 |
| SLVT share of cells | at most 35% | 3.70% (tile), 3.58% (cluster with its tiles) | `make metrics-tile`, `metrics-cluster` on runs tile-route-5 (`fe7cf93`) and cluster-route-10 (`b52c07f`) |
| Flops behind clock gates | at least 95% | 99.94% (tile), 99.51% (cluster) | same |
| Idle power | at most 15% of full load | 4.56% of 57.21 mW (cluster), 1.95% (tile) | `make power-cluster`, `power-tile`, same runs |
| Two tiles busy | at most 40% of full load | 20.43% | `make power-cluster`, same runs |
| Flat timing, top and eight tiles | at least 0 | setup +0.038 ns (SS), hold +0.010 ns (FF), both modes met | `make flat-timing` on run cluster-route-10, `b52c07f` |

Long frames pass one 64-bit tile link, so their rate falls: the cluster bench
measures 70.8% of line rate at 128 bytes, 41.3% at 1,500 and 40.9% at 9,000
(`+test=rate`). Line rate at 1,500 bytes would need about 860 bytes of queue
per tile, which the architecture of whole packets on one link does not allow.

## Closed and open

Closed, with the run that shows it:

- The tile passes every check of the sign-off command at its frozen outline
  (run tile-route-5, `runs/tile_route_5.rst`), including gate-level
  simulation, equivalence, crossings, both modes at SS and FF, IR, DRC and
  LVS as the command runs them for ASAP7.
- Both benches pass with coverage and mutants: the tile's twelve runs with
  100% of lines and branches, 30 of 30 random and 19 of 20 control mutants
  caught (`make bench-tile`, `06439b2`); the cluster's eleven runs with
  99.1% of lines and 99.2% of branches, 26 of 30 random and 15 of 20
  control mutants caught (`make bench-cluster`, `2e2a983`).
- The top's sign-off run passes equivalence with synthesis and with the RTL,
  gate-level simulation, mutants, coverage, crossings, setup and hold at SS,
  TT and FF in both modes, the clock tree and the port registers' arrival,
  a buffer at every port, the constraints, power, IR with the bumps as the
  only sources, routing, DRC on 236 of 1,176 windows, LVS as the command
  runs it, and the levels check on the tile's passing run (run
  cluster-route-10, `runs/signoff_cluster_2.rst`).
- The top and its eight tiles meet setup and hold flat, each tile with its
  own parasitics (`make flat-timing`).
- No cell of the top lies on any tile's L (`make overlap-cluster`, 0 of
  165,795 cells on run cluster-route-10).
- Scan chains are stitched at both levels, the top's twelve chains joined
  across tiles through lockup latches, and a shift passes through every
  chain of both routed netlists (`make scan-tile`, `make scan-cluster`).
- No control output stays unknown after reset in the four-state runs of
  both levels (`make fourstate-tile`, `make fourstate-cluster`), with the
  reset handshake's registers, which have no reset by design, started from
  ten seeds.
- The protocol models of dispatch, merge and the reset handshake pass, and
  each planted fault fails (`make model`, `d5d730d`).

Open (`signoff/pending`):

- The command's macro and placement checks take each tile as its bounding
  box, so the top's cells in the notches, which the floorplan requires,
  count as overlaps. These two rows are faults of the command (their
  reasons start with `tool:`), tried again on run cluster-route-10 with the
  same result. The project's own check (`make overlap-cluster`) stands in
  for them and finds no cell on any tile's L.

Open, not in the command's checks:

- A second short `rst_n` pulse that lands as the first reset sequence closes
  can raise `rx_ready` for 1 to 4 fabric cycles before the second sequence
  lowers it again, and a beat taken then is dropped. No bench run fails on
  it, because every run must pass for the mutant check; the RTL is not
  changed, and the integration notes give the rule to follow.
- Four cluster mutants survive; three are argued equivalent or within the
  interface's timing, none is proved.
- The four-state run of the top seeds the 24 registers of the reset
  handshake, which have no reset; power-up from unknown values is covered by
  those seeds alone.
- Hold at FF in the top's sign-off run is 13 ps below the flow's own
  figure on paths into the side pockets, whose clock leaves are long (run
  cluster-route-9); the flow's repair on the routed database keeps 20 ps of
  hold in hand for that reason, and the cause of the gap is not traced.

## Use

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels, the tile's flow through global placement, the
equivalence of the placed tile with its RTL, the sign-off command's early
checks on both levels, and the floorplan check, and closes with a line
`checks: N passed, M failed`.

Other targets:

| Target | Result |
|---|---|
| `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-def` | the tile's flow through global placement, into `build/drp_tile` |
| `make tile-cts`, `tile-grt`, `tile-route`, `tile-final` | the tile's clock tree, routing and GDS |
| `make tile-views`, `tile-abstract`, `tile-picture` | the tile's LEF and Liberty views, and its pictures |
| `make -f tools/cluster.mk cluster-final cluster-views` | the top to GDS on the tile's views, and its own views |
| `make signoff` | both levels built, the sign-off command on each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of both levels in `build/handoff` |
| `make scan-tile`, `scan-cluster` | a shift through every scan chain of the routed netlists |
| `make fourstate-tile`, `fourstate-cluster` | a four-state simulation in which no control output stays unknown after reset |
| `make flat-timing` | the top and its eight tiles timed flat, each tile with its own parasitics |
| `make metrics-tile`, `metrics-cluster` | gated flops, SLVT share, utilization, clock skew and insertion |
| `make power-tile`, `power-cluster` | idle and two-tile power against full load |
| `make check-floorplan` | the placed tile against its floorplan and scan targets |
| `make equiv-tile` | the placed tile proved equal to its RTL |
| `make contexts` | the tile's rewrite bench at `CONTEXTS` 6, 8 and 12 |
| `make model` | the protocol models (needs the Debian package `rumur`) |

`build/` should be a link to a folder outside the checkout, for example under
`/var/cache`.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD's `sta`, Verilator
and Python 3. The synthesis, layout, simulation and equivalence programs,
their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its pipeline,
  floorplan, clocking, budgets and RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, formats and behaviour at the
  ports of both levels
- [doc/programs.rst](doc/programs.rst): the tile's programming model and the
  reference programs
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models and
  what they found
- [doc/layout.rst](doc/layout.rst): the tile's layout
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  test or run that covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/runs.rst): the table of runs and their records

The figures above come from the runs named in the table, on the commits
given there, up to `b52c07f`.
