# Eskilstuna-DRP

Eskilstuna-DRP is one cluster of a network adapter's offload array, built for
ASAP7 at 850 MHz. The cluster top, `drp_cluster`, takes a 256-bit packet
stream from the adapter fabric at 500 MHz, dispatches whole packets in
rotation to eight copies of the hardened tile `drp_tile` over 64-bit links,
and merges the results back in packet order. A tile is a 3 x 4 array of nine
byte processing elements and three memory elements, each holding
`CONTEXTS` configuration words, with a state-transition controller that picks
the next context every cycle. Configuration travels in-band on the stream.

![Placed tile](doc/pictures/drp_tile_placed.png)

The picture shows the tile at global placement: an L with its notch (upper
right) empty, where the top places the tile's dispatch node.

## State

The design is **not signed off**. The RTL and testbenches of both levels are
complete, and the tile is placed at 850 MHz. Neither level is routed yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup WNS at SS, global placement | at least -0.059 ns | +0.038 ns | `make tile-def` |
| Cluster line rate, 64-byte frames | at least 99.9% | see below | `cluster:+test=rewrite` |
| Tile cells at first synthesis | about 26,000 | 22,135 (`CONTEXTS` 8) | `make tile-synth` |
| Utilization of the L, placed tile | 58% routed | 54.0% | `make tile-def` |
| SLVT share of tile cells | at most 35% | 3.9% | `make tile-def` |
| Flops behind clock gates | at least 95% | not measured yet | |
| Idle power | at most 15% of full load | not measured yet | |
| Two tiles busy | at most 40% of full load | not measured yet | |
| Static IR drop at 1.25 x full load | at most 3% per rail | not measured yet | |

## Use

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench and mutant checks on both
levels, the tile's flow through global placement, the equivalence of the
placed tile with its RTL, the sign-off command's early checks, and the
floorplan check, and closes with a line `checks: N passed, M failed`.

Other targets:

| Target | Result |
|---|---|
| `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-def` | the tile's flow stage by stage, into `build/drp_tile` |
| `make check-floorplan` | the placed tile against its floorplan and scan targets |
| `make equiv-tile` | the placed tile proved equal to its RTL |
| `make contexts` | the rewrite bench at `CONTEXTS` 6 and 12 |
| `make model` | the protocol models (needs the Debian package `rumur`) |

`build/` should be a link to a folder outside the checkout, for example under
`/var/cache`.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator and Python 3. The
synthesis, layout, equivalence and simulation programs, their versions and the
step that each runs are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its pipeline,
  floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats and behaviour at the
  ports of both levels
- [doc/programs.rst](doc/programs.rst): the tile's programming model and the
  reference programs
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  test or run that covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of runs and their records
