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

![Floorplan of the cluster](doc/pictures/drp_cluster_floorplan.png)

The picture shows the routed cluster of run cluster-route-16, with eight
tiles, each an L of 111.78 um, and the top's cells in the pockets that the
tiles' notches form. The routed tile and the routed top are in
[doc/pictures/drp_tile_routed.png](doc/pictures/drp_tile_routed.png) and
[doc/pictures/drp_cluster_routed.png](doc/pictures/drp_cluster_routed.png).

## Release 1.1

Release 1.1 is commit `6ae63ba`. On that commit run release-1.1 built both
levels from a clean checkout with an empty build folder, ran `make
signoff`, `make reports` and `make handoff` one at a time, and then
`signoff run --release` on each level (`runs/release_1_1.rst`). The records
of the run, and the power-on hold tasks of the formal reset check, were
added in the commits after it. The RTL, the floorplan and
the layout flow are those of release 1.0, and both levels' DEF and netlist
equal release 1.0's byte for byte. The release holds the RTL, the
testbenches, the constraints of both modes, the layout flow and the
scripts that rebuild the tile (run tile-route-9) and the top (run
cluster-route-16), and the records of every run. `make handoff` copies
from a build the databases, GDS, LEF, Liberty views at SS, TT and FF,
netlists, SPEF and SDC of both levels, with the power, IR and timing
reports and a manifest of 67 files.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `drp_tile` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed |
| `drp_cluster` | SIGNOFF OPEN, 28 passed, open placement and macros | SIGNOFF FAIL, 29 passed, failed placement and macros |

The tile is signed off. The top is not, because the command's placement
and macro checks take each tile as its bounding box, so the top's cells in
the notches count. The two rows stand in `signoff/pending` with reasons
that start with `tool:`, and a release run allows no open row, so the top's
release verdict is a failure on those two rows alone.

Changes from release 1.0:

- Sign-off reads a run-time copy of the kit's technology LEF that declares
  an OVERLAP layer (`make kit-lef`), and the tile's sign-off view states its
  L on that layer. The legality check then finds no overlap (17,066 in
  release 1.0) and fails only its padding test, once for each tile, and the
  macro check still counts 121,406 (`runs/overlap_layer.rst`).
- Interface specification section 2.4 states the earliest and latest rise
  of `rx_ready` after a reset, and the cluster bench checks both bounds on
  every reset. Mutant 15 is now caught, and the top's draw is 29 of 30 and
  19 of 20 (`runs/mutants_cluster.rst`, section 11).
- A formal check starts the reset handshake from every power-up value
  (`make formal-powerup-1.1`, `runs/reset_powerup.rst`). It finds three cases in which
  a side finishes a sequence that the other has not joined (listed below),
  and no hold of both pins at power-on removes two of them.
- `make signoff` runs the top's own checks before its sign-off, which now
  runs alone, because the kernel's out-of-memory killer stopped that
  sign-off in two attempts of the release run, with other checks beside it.
- Releases are named by their commit in this file and in `runs/`.

Release 1.0 is commit `ee16deb`, on which run release-1 ran
(`runs/release_1.rst`). Its records were added up to commit `9df313e`, and
it still builds from `ee16deb`. Its verdicts were SIGNOFF PASS for the tile
in both runs, and for the top SIGNOFF OPEN and a release failure on the
same two rows.

## ECO 1

ECO 1 is a functional ECO on release 1.1's routed top, with the tile and
its views of release 1.1. It makes three changes.

- The reset handshake is brought to a known state by each reset pin. While
  a pin's sample is asserted, its side of the handshake is held in its
  hold state with its request, acknowledge, pending and restart bits in one
  state, whatever they held at power-up. Interface specification section
  2.4 gives the power-on rule and what the cluster guarantees under it, and
  every reset pulse, at power-on and after, must span at least 8 rising
  edges of its own clock (`runs/eco1_reset_sim.rst` gives the reason).
- A packet with no payload reaches its tile as one word with `in_keep` 0
  and `in_data` 0, as interface specification section 2.2 states. Release
  1.1 gave that word the `rx` bytes after the descriptor, which a
  configuration tile could read as a HALT or another record.
- The functional constraints (`constraints/drp_cluster_eco1/func.sdc`)
  time `fab_clk` with its falling edge at 1.1 ns, its 55% duty limit, so
  the paths from the falling-edge samplers of `rst_n` to the rising-edge
  handshake have the 0.9 ns that they have there.

The RTL and bench changes are patches in `eco/eco1`, which `make eco1-src`
applies to a copy of the frozen sources, so `rtl/`, `tb/` and the frozen
scripts still rebuild release 1.1. `make eco1` synthesizes the patched
copy, brings the new cones of the 1,067 changed registers (43 of the
handshake and 1,024 lane registers of the ingress queues) into release
1.1's routed database, sweeps the dead gates, places the 127 new cells
with every other cell locked, routes the changed nets, fills and repairs
(`runs/eco_1.rst`, section 8).

![Routed top of ECO 1](doc/pictures/drp_cluster_eco1_routed.png)

The ECO's sign-off configuration, `signoff/drp_cluster_eco1.toml`, has
the top's locked limits, a `[frozen]` table against release 1.1's routed
top and the ECO's own targets, set before the layout run of each change.
Release 1.1's tile and top were rebuilt with `make` in an empty build
folder, and the tile's whole sign-off ran there (tile-route-11, SIGNOFF
PASS with 28 passed). `make eco1` then built the ECO (run eco1-4), and
again from its repair step after the repair was made to lock release
1.1's cells (run eco1-5). The ECO's whole configuration ran on eco1-5 at
commit `818d057` (`runs/eco_1.rst`, sections 8.3 and 8.5).

| Configuration | `signoff run` (run eco1-5) |
|---|---|
| `drp_cluster_eco1` | SIGNOFF OPEN, 30 passed, open placement and macros |

Every check of the command passed but `placement` and `macros`, which are
open on release 1.1's two `tool:` rows, restated under the ECO's name in
`signoff/pending`. The ECO is therefore not signed off, for the same
reason as release 1.1's top.

The table gives the ECO's figures beside release 1.1's. The sign-off
figures are from run eco1-5, and the own checks ran on its layout with the
copy of the sources that `make eco1` wrote.

| Figure | Release 1.1 | ECO 1 | Run |
|---|---|---|---|
| Cells added, removed, resized, moved (targets 518, 690, 0, 0) | | 285, 332, 0, 0 | `goals`, eco1-5 |
| Nets rerouted (target 4,746) | | 899 | `goals`, eco1-5 |
| Top setup WNS, worst corner and mode | +0.085 ns | +0.085 ns | sign-off, eco1-5 |
| Top hold WNS, worst corner and mode | +0.007 ns | +0.007 ns | sign-off, eco1-5 |
| Setup and hold of the falling-edge paths at SS, 55% duty | +0.506 ns, +0.033 ns | +0.206 ns, +0.033 ns | `make eco1-timing`, eco1-5 |
| Power at full load, top with its eight tiles | 54.14 mW | 54.23 mW | `power`, eco1-5 |
| Static IR drop of the top at full load, VDD and VSS (limit 1.8%) | 0.72% | 0.63%, 0.72% | `ir`, eco1-5 |
| Mutants caught, all and control | 29/30, 19/20 | 29/30, 20/20 | sign-off, eco1-5 |
| Bench lines and branches covered | 99.1%, 99.2% | 99.1%, 99.2% | sign-off, eco1-5 |
| DRC windows, markers outside the stock rules | 236, none | 236, none | sign-off, eco1-5 |
| Flat timing, top and eight tiles | +0.049 ns, +0.007 ns | +0.049 ns, +0.007 ns | `make flat-timing-eco1`, eco1-5 |
| Cells on a tile's L, legality of the top's cells | 0 of 165,595, pass | 0 of 165,412, pass | `make overlap-eco1`, `legal-eco1`, eco1-5 |
| Scan chains shifted | 12 of 12 | 12 of 12 | `make scan-cluster-eco1`, eco1-5 |
| Gated flops, SLVT share | 99.51%, 3.29% | 99.51%, 3.31% | `make metrics-eco1`, eco1-5 |
| Idle and two-tile power, of full load | 4.71%, 20.65% | 4.71%, 20.61% | `make reports-eco1`, eco1-5 |
| IR per rail at 1.25 x full load, VDD and VSS | 1.07%, 1.11% | 1.07%, 1.11% | `make reports-eco1`, eco1-5 |

Release 1.1's falling-edge figures are its layout timed under the ECO's
constraints. Under its own, at 50% duty, they are +0.606 ns and +0.033 ns.

The proofs of the handshake from every power-up value (`make powerup`,
`runs/reset_powerup.rst`, section 10) decided two of their eleven groups:
`tx` (no `tx` FIFO read before both sides have cleared) and `settle_run`
are proved. The groups `rx`, `rx_bits`, `order_clear`, `order_leave`,
`settle_state`, `warm_rx`, `warm_tx`, `warm_bits` and `single_pulse` did
not decide within 60 minutes and are listed misses, so `make powerup`
fails. Each group fails on its own planted fault, the bad inputs fail,
and release 1.1 fails `tx` and the clear order. It was not seen to fail
`rx` under pulses of 8 edges. The power-up simulation
(`runs/eco1_reset_sim.rst`) passes 200 seeded and 20 unknown starts under
the power-on rule and 36,000 trials of two legal pulses, and the six
replayed traces of release 1.1's record fail on release 1.1.

Release 1.2, the run of `make signoff`, `make reports`, `make handoff` and
`signoff run --release` from a clean checkout with the ECO included, has
not been made.

## State

Every figure in the table comes from run release-1.1 on commit `6ae63ba`
unless a row names another run. The section ECO 1 gives the figures of
the ECO's layout with the runs that gave them. The run was `make signoff` from a clean
checkout with an empty build folder, then `make reports` and `make
handoff`, each alone. Its layouts are runs tile-route-9 and
cluster-route-16, whose DEF and netlist equal those of release 1.0's
tile-route-9 and cluster-route-16. The table gives each target with its
measured figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cluster line rate, 64-byte frames | at least 99.9% | 100% | cluster bench `+test=rewrite`, sign-off of cluster-route-16 |
| Tile setup WNS at SS, func | at least 0 | +0.041 ns | sign-off of tile-route-9 |
| Tile hold WNS at FF, func | at least 0 | +0.010 ns | sign-off of tile-route-9 |
| Top setup WNS, worst corner and mode | at least 0 | +0.085 ns | sign-off of cluster-route-16 |
| Top hold WNS, worst corner and mode | at least 0 | +0.007 ns | sign-off of cluster-route-16 |
| Tile cells, synthesis and routed | about 26,000 | 25,851 at `CONTEXTS` 12, 28,969 routed | sign-off of tile-route-9 |
| Top cells, synthesis and routed | about 14,000 | 26,368, 41,351 routed | sign-off of cluster-route-16 |
| Cells of the cluster, all levels | about 222,000 | 233,131 logic cells at synthesis, 273,103 routed | sign-off of cluster-route-16, `make metrics-cluster` |
| Die area (frozen outline) | at most 12,495 and 114,350 um2 | 12,494.8 and 114,344.5 um2 | `goals` of both levels |
| Utilization of the L, routed tile | 58% | 57.8% | `make metrics-tile` |
| Static IR drop, tile at full load | at most 0.6% (tile's share) | 0.26% | sign-off of tile-route-9 |
| Static IR drop, top at full load | at most 1.8% (top's share) | 0.72%, bumps as the only sources | sign-off of cluster-route-16 |
| Static IR drop per rail at a tile's cells, 1.25 x full load | at most 3% | VDD 1.07%, VSS 1.11% | `make reports` |
| Port registers' clock arrival, top | within 5% of the period of the mean | 6.0 ps from the mean against 58.8 ps at SS | sign-off of cluster-route-16 |
| SLVT share of cells | at most 35% | 3.70% (tile), 3.29% (cluster with its tiles) | `make metrics-tile`, `metrics-cluster` |
| Flops behind clock gates | at least 95% | 99.94% (tile), 99.51% (cluster) | same |
| Idle power | at most 15% of full load | 4.71% of 56.09 mW (cluster), 1.97% (tile) | `make power-cluster`, `power-tile` |
| Two tiles busy | at most 40% of full load | 20.65% | `make power-cluster` |
| Flat timing, top and eight tiles | at least 0 | setup +0.049 ns (SS), hold +0.007 ns (FF), both modes | `make flat-timing` |
| Mutants caught, all and control | at least 85% and 70% | tile 30/30 and 20/20, cluster 29/30 and 19/20 | sign-off of both levels |

Long frames pass one 64-bit tile link, so their rate falls. Section 4.2
of the design specification gives the sustained rate for each frame size,
with the run that measured it and the reason.

## Closed and open

Closed, with the run that shows it:

- ECO 1 on release 1.1's routed top adds 285 cells, removes 332 and moves
  or resizes none, within the targets set before its layout runs, and
  keeps every flop, port, pin, the outline, the placement and the clock
  tree of release 1.1 (`frozen` and `goals`, run eco1-5). Its sign-off
  passes every check but the two `tool:` rows.
- In ECO 1 a packet with no payload reaches its tile with `in_data` 0,
  whatever the `rx` bytes after its descriptor hold. The ECO's bench run
  `config_empty` sends empty configuration packets with a HALT, ELEMENT,
  CONTROL, unknown or bad START record after the descriptor and empty data
  packets with nonzero bytes there, fails without the patch and passes
  with it (`runs/eco_1.rst`, section 8.1).
- ECO 1 is timed with `fab_clk` falling at its 55% duty limit, and the
  paths from the falling-edge samplers of `rst_n` meet setup and hold at
  SS, TT and FF (+0.206 ns and +0.033 ns at SS, `make eco1-timing`,
  eco1-5).
- The project's own checks pass on the ECO's layout: flat timing with the
  eight tiles, a shift through every scan chain, the four-state run,
  overlap and legality of the top's cells, gated flops and SLVT share, idle
  and two-tile power, and IR per rail at 1.25 times full load (`make
  eco1-checks`, eco1-5).
- In the ECO's patched copy no `tx` FIFO read comes before both sides of
  the reset handshake have cleared, from any power-up value under the
  power-on rule and then any legal pulses (`make powerup`, group `tx`,
  proved), and the handshake settles in its reset state (`settle_run`,
  proved).
- The tile passes every check of the sign-off command at its frozen
  outline, in a normal and in a release run (tile-route-9), including
  gate-level simulation, equivalence, crossings, both modes at SS and FF,
  IR, DRC and LVS as the command runs them for ASAP7.
- The top passes every check but the two `tool:` rows (cluster-route-16).
  These include equivalence with synthesis and with the RTL, gate-level
  simulation, the bench's twelve runs with 99.1% of lines and 99.2% of branches, mutants,
  crossings, setup and hold at SS, TT and FF in both modes, the clock tree
  and the port registers' arrival, a buffer at every port, the
  constraints, power, IR with the bumps as the only sources, routing, DRC
  on 236 of 1,176 windows, LVS as the command runs it, the levels check and
  the frozen outline's goals. The `lock` check passes at both levels.
- Mutant 15 of the top is caught. Interface specification section 2.4
  states the earliest and latest rise of `rx_ready` after a reset, and the
  cluster bench checks both bounds on every reset (`runs/mutants_cluster.rst`,
  section 11).
- The top's pocket rails reach the last M5 strap in the tiles' halo,
  which took the top's drop from 1.03% (cluster-route-12) to 0.72%.
- Hold is repaired on sign-off's extraction alone, which took the scan
  hold repair from 1,037 cells (cluster-route-12) to 31.
- The tile's SPEF, views and flat timing read OpenRCX's extraction, the
  one sign-off uses. The -6.3 ps of hold that the top's SS view session
  read came from the view constraints, which leave out the inputs'
  driving cells, and the session now also reports slack with the full
  constraints.
- A second short `rst_n` pulse at the close of a reset sequence no longer
  lets `rx_ready` rise. The RTL was changed after freeze (specification,
  section 9), and the cluster bench run `+test=reset_pulses` checks 116
  pulse pairs of both pins in every order. The RTL handshake model fails
  on the old RTL and passes on the new, and each of its checks was seen to
  fail on a planted fault (`make model`, `doc/protocol_models.rst`).
- Every mutant that survived the earlier runs has a directed test or a
  proof (`runs/mutants_cluster.rst`, `runs/mutants_tile.rst`).
- The top and its eight tiles meet setup and hold flat, each tile with its
  own parasitics (`make flat-timing`).
- No cell of the top lies on any tile's L, no two Ls overlap and no L
  passes the die edge (`make overlap-cluster`, 0 of 165,595 cells), and
  the check fails on each of its bad cases (`make overlap-cases`, in CI).
  With the OVERLAP layer declared, the overlap test of the command's
  legality check agrees and finds no cell on an L.
- The top's own cells pass OpenROAD's legality check, run with each
  tile's L as fixed blocks (`make legal-cluster`, run legal-1, and `make
  legal-eco1`, run legal-5). The check fails on any failure of any of its
  tests, and was seen to fail on 13 bad cases (`make legal-cases`, in CI)
  and on copies of both routed tops with cells moved onto others, off
  their rows and onto an L (`runs/legality.rst`).
- Scan chains are stitched at both levels, and a shift passes through
  every chain of both routed netlists (`make scan-tile`, `make
  scan-cluster`).
- No control output stays unknown after reset in the four-state runs of
  both levels (`make fourstate-tile`, `make fourstate-cluster`).
- The hand-off reports give power, IR per rail and timing in both modes
  from the final netlists, and `make handoff` copies both levels with a
  manifest (`runs/release_1_1.rst`).

Open in `signoff/pending`:

- The command's macro check takes each tile as its bounding box, so the
  top's cells in the notches, which the floorplan requires, count as
  overlaps (121,406 on cluster-route-16). Its legality check, with the
  tile's L stated on the OVERLAP layer that the run-time technology LEF
  declares, finds no overlap but fails its padding test once for each
  tile, because that test also scans a block's bounding box
  (`runs/overlap_layer.rst`). The project's own checks stand in: `make
  overlap-cluster` for the macro row, and `make legal-cluster` with `make
  overlap-cluster` for the rest of the legality item. The rows stand for
  release 1.1 and for ECO 1 alike.

Open, not in the command's checks:

- Release 1.2 has not been made: the run of `make signoff`, `make
  reports`, `make handoff` and `signoff run --release` on the tile and the
  ECO's configuration from a clean checkout.
- Nine of the eleven groups of ECO 1's power-up proofs (`rx`, `rx_bits`,
  `order_clear`, `order_leave`, `settle_state`, `warm_rx`, `warm_tx`,
  `warm_bits`, `single_pulse`) did not decide within 60 minutes at one
  thread each, so `make powerup` fails. They are listed misses, with no
  trace found, and no bound on the patched copy was run
  (`runs/reset_powerup.rst`, section 10.8). Release 1.1 was not seen to
  fail `rx` under pulses of 8 edges.
- Release 1.1 keeps two faults that ECO 1 mends: a packet with no
  payload reaches its tile with the `rx` bytes after the descriptor as its
  data word, and the falling-edge paths of the fabric side are timed at a
  50% duty cycle only.
- The four outer tiles (0, 3, 4 and 7) pass a long result at eight words
  in nine core cycles, because their two egress slots cover eight of the
  nine cycles of their longer credit loop, so 9,000-byte frames run at
  40.2% of line rate against 41.3% at 1,500 (design specification, section
  4.2).
- The tile's reference model sets `cfg_error` when a START or HALT acts in
  the cycle in which a program decides a transition out of its in-use set,
  where the RTL does not (interface specification, section 3). No run
  reaches that cycle, and mutant 6, which changes the RTL only there, is
  proved equal by the project's own script.
- No bench case drives nonzero bytes outside `rx_keep` in a partial last
  beat, which section 2.1 allows.
- A comment in release 1.1's `drp_fabric_tx.sv` still states the fabric's
  old quiet window after `fab_rst_n`. The frozen RTL is kept as it is, and
  interface specification section 2.4 gives the rule.
- In release 1.1, from some power-up values of the reset handshake's
  registers, which have no reset, one pulse on each pin lets one side
  finish a sequence that the other has not joined. Release 1.1's formal
  check (`make formal-powerup-1.1`) finds an `rx` beat accepted and a `tx`
  FIFO read before both sides have cleared, and a side leaving reset
  before the other has cleared (`runs/reset_powerup.rst`, section 5). A
  hold of both pins from power-on for 4 to 16 edges of their clocks leaves
  the `tx` read and the early leave from reset in place. ECO 1 is the fix
  (section ECO 1 above), and release 1.1 keeps the fault.
- Mutants 6 and 91 of the top are proved equal by the project's own
  scripts, which the command does not read.
- Every reset pulse must span at least 8 rising edges of its own clock,
  at power-on and after, and `fab_clk` must keep a duty cycle between 45%
  and 55% (interface specification, section 2.4). A shorter pulse can be
  released before a request or acknowledge of an older sequence has passed
  the other side's synchronizers, and leave the sides one sequence apart,
  in release 1.1 and in ECO 1 alike (`runs/eco1_reset_sim.rst`, 5,673 of
  36,000 close trials with one-period pulses). The stated bounds on the
  rise of `rx_ready` hold at 850 and 500 MHz only.
- Release 1.1's cluster bench allows six `fab_clk` cycles for the fall of
  `rx_ready` after `rst_n`, against the three of section 2.4. The bench of
  the ECO 1 copy checks three, which the RTL meets.
- DRC at the top runs on a drawn sample of 236 of its 1,176 windows.

## Use

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels and on the ECO 1 configuration (with the patched
copy of the sources), the tile's flow through global placement, the
equivalence of the placed tile with its RTL, the sign-off command's early
checks on both levels, the floorplan check, the overlap and legality checks' own cases,
the short power-up simulation of ECO 1 and the ECO 1 power-up proofs that
fit in CI. It closes with a line `checks: N passed, M failed`.

The other targets are these.

| Target | Result |
|---|---|
| `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-def` | the tile's flow through global placement, into `build/drp_tile` |
| `make tile-cts`, `tile-grt`, `tile-route`, `tile-final` | the tile's clock tree, routing and GDS |
| `make tile-views`, `tile-abstract`, `tile-picture` | the tile's LEF and Liberty views, and its pictures |
| `make -f tools/cluster.mk cluster-final cluster-views` | the top to GDS on the tile's views, and its own views |
| `make signoff` | both levels built, the sign-off command on each, and the project's own checks |
| `make reports` | power, IR per rail and timing in both modes from the final layouts, into `build/handoff/reports` |
| `make handoff` | databases, GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of both levels in `build/handoff`, with a manifest |
| `make overlap-cluster`, `overlap-cases` | no top cell on a tile's L, no L over another or past the die, and the check's own cases |
| `make legal-cluster`, `legal-eco1`, `legal-cases` | OpenROAD's legality check on the top's own cells with each tile's L as fixed blocks, for release 1.1 and ECO 1, and the check's own cases |
| `make scan-tile`, `scan-cluster` | a shift through every scan chain of the routed netlists |
| `make fourstate-tile`, `fourstate-cluster` | a four-state simulation in which no control output stays unknown after reset |
| `make flat-timing` | the top and its eight tiles timed flat, each tile with its own parasitics |
| `make metrics-tile`, `metrics-cluster` | gated flops, SLVT share, utilization, clock skew and insertion |
| `make power-tile`, `power-cluster` | idle and two-tile power against full load |
| `make check-floorplan` | the placed tile against its floorplan and scan targets |
| `make equiv-tile` | the placed tile proved equal to its RTL |
| `make contexts` | the tile's rewrite bench at `CONTEXTS` 6, 8 and 12 |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make eco1-src` | the frozen RTL and benches with the patches of `eco/eco1` applied, into `build/eco1/src` |
| `make eco1`, `eco1-picture` | ECO 1 on release 1.1's routed top, into `build/eco1/drp_cluster`, and its picture |
| `make eco1-timing` | the slack of each corner and mode of the ECO's layout and of release 1.1's, with the paths from the falling `fab_clk` registers |
| `make eco1-checks` | the top's own checks on the ECO 1 layout (overlap, legality, scan, four-state, metrics, flat timing, power and IR per rail) |
| `make bench-eco1` | the ECO 1 configuration's lock, design, bench, coverage and mutants |
| `make powerup` | the formal proofs of ECO 1's reset handshake from every power-up value (SymbiYosys) |
| `make formal-powerup-1.1` | release 1.1's own formal power-up check and its listed misses |
| `make powerup-sim`, `powerup-traces` | the power-up simulation of ECO 1 from seeded and unknown registers, close pulses, and the replayed traces |
| `make kit-lef` | the kit's technology LEF with an OVERLAP layer, which sign-off reads, into `build/kit` |

`build/` should be a link to a folder outside the checkout, for example
under `/var/cache`.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD's `sta`, Verilator
and Python 3. The synthesis, layout, simulation and equivalence programs,
their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst) gives the design, its
  pipeline, floorplan, clocking, budgets and RTL freeze.
- [doc/interface.rst](doc/interface.rst) gives the ports, formats and
  behaviour at the ports of both levels.
- [doc/programs.rst](doc/programs.rst) gives the tile's programming model
  and the reference programs.
- [doc/protocol_models.rst](doc/protocol_models.rst) gives the protocol
  models and what they found.
- [doc/layout.rst](doc/layout.rst) describes the tile's layout.
- [doc/design_review.rst](doc/design_review.rst) lists the review findings
  and the test or run that covers each.
- [doc/integration.rst](doc/integration.rst) holds the notes for chip
  integration.
- [runs/](runs/runs.rst) holds the table of runs and their records.

The figures above come from run release-1.1 on commit `6ae63ba`, as the
table names them.
