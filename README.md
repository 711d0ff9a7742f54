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

The routed tile: an L of 113.94 um with its notch (upper right) empty, where
the top places the tile's dispatch node.

## State

The design is **not signed off**, and the RTL is not frozen. The RTL,
reference models and testbenches of both levels are complete. The tile is
routed to GDS. The top is placed through global placement on the tile's
views. No whole sign-off run has been made at either level.

The table gives each target with its measured figure and the run that made
it. Commits are those of this repository.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cluster line rate, 64-byte frames | at least 99.9% | 100% | cluster bench `+test=rewrite`, `39f1ef5` |
| Tile setup WNS at SS, global placement | at least -0.059 ns | +0.077 ns | `make tile-def`, `8d78ad4` |
| Top setup WNS at SS, global placement | at least -0.059 ns | +0.065 ns (`clk`), +0.259 ns (`fab_clk`) | `make -f tools/cluster.mk cluster-report`, `b5845c8` |
| Tile setup WNS at SS, routed | at least 0 | -0.008 ns (flow report) | `make tile-final`, `8d78ad4` |
| Tile hold WNS at FF, routed | at least 0 | +0.011 ns (flow report) | `make tile-final`, `8d78ad4` |
| Tile cells, first synthesis | about 26,000 | 25,206 at `CONTEXTS` 12 | `make tile-synth`, `8d78ad4` |
| Top cells, first synthesis | about 14,000 | 26,378 (tile as black box) | `make early-cluster`, `a6fd79e` |
| Utilization of the L, routed tile | 58% | 55.9% | `make tile-final`, `8d78ad4` |
| SLVT share of tile cells | at most 35% | 3.0% (placed) | `make tile-def`, `8d78ad4` |
| Flops behind clock gates | at least 95% | not measured by a script yet | |
| Idle power | at most 15% of full load | not measured yet | |
| Two tiles busy | at most 40% of full load | not measured yet | |
| Static IR drop at 1.25 x full load | at most 3% per rail | not measured yet | |

Long frames pass one 64-bit tile link, so their rate falls: the cluster bench
measures 70.8% of line rate at 128 bytes, 41.3% at 1,500 and 40.9% at 9,000
(`+test=rate`, `39f1ef5`). Line rate at 1,500 bytes would need about 860
bytes of queue per tile, which the architecture of whole packets on one link
does not allow.

## Closed and open

Closed, with the run that shows it:

- Both benches pass on the sign-off command: the tile's twelve runs with
  100% of lines and branches covered and 30 of 30 random and 19 of 20
  control mutants caught (`make bench-tile`, `d67d74e`), and the cluster's
  eleven runs (`make bench-cluster`, `39f1ef5`).
- The placed tile is proved equal to its RTL with scan held off
  (`make equiv-tile`).
- The early constraint checks pass on the placed tile and on the top's
  synthesized netlist (`make early-tile`, `make early-cluster`).
- The placed tile meets its floorplan and scan targets
  (`make check-floorplan`).
- The protocol models of dispatch, merge and the reset handshake pass, and
  each planted fault fails (`make model`, `d5d730d`).

Open:

- The cluster's random-mutant bar: 23 of 30 caught against 26. It stands in
  `signoff/pending`.
- The routed tile misses setup by 8 ps on input-buffer registers behind the
  0.35 ns input budget (run tile-route-2).
- The top's own scan chains (8 to 11) are not stitched, and its clock tree,
  routing and IR analysis have not been run. A trial global route of the
  placed top overflows by 3,786 tracks where the `rx` bus meets the channel
  (run cluster-pl-1).
- The top places the tile by its own view of the L, because neither placer
  lets cells into a block's bounding box. Whether the sign-off command's
  macro check accepts that view is not known until a whole run.
- Equivalence is proved for the placed tile, not for the routed one.
- Gating share, idle and two-tile power, IR drop, flat timing across the
  levels, the scan shift simulation and the four-state simulation have no
  script yet.
- RTL freeze has not been declared.

## Use

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench and mutant checks on both
levels, the tile's flow through global placement, the equivalence of the
placed tile with its RTL, the sign-off command's early checks on both levels,
and the floorplan check, and closes with a line `checks: N passed, M failed`.
It took about 18 minutes in a clean clone.

Other targets:

| Target | Result |
|---|---|
| `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-def` | the tile's flow through global placement, into `build/drp_tile` |
| `make tile-cts`, `tile-grt`, `tile-route`, `tile-final` | the tile's clock tree, routing and GDS |
| `make tile-views`, `tile-abstract`, `tile-picture` | the tile's LEF and Liberty views, and its pictures |
| `make -f tools/cluster.mk cluster-report` | the top through global placement on the tile's views |
| `make check-floorplan` | the placed tile against its floorplan and scan targets |
| `make equiv-tile` | the placed tile proved equal to its RTL |
| `make contexts` | the rewrite bench at `CONTEXTS` 6 and 8 |
| `make model` | the protocol models (needs the Debian package `rumur`) |

`build/` should be a link to a folder outside the checkout, for example under
`/var/cache`.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator and Python 3. The
synthesis, layout and equivalence programs, their versions and the step that
each runs are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its pipeline,
  floorplan, clocking and budgets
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
given there, up to `b5845c8`.
