# ============================================================================
# drp_cluster_eco1.toml : sign-off configuration of the ECO 1 top
# ============================================================================

include = ["signoff/drp_cluster.limits.toml", "signoff/drp_cluster.sources.toml",
           "signoff/drp_cluster_eco1.frozen.toml"]
design = "designs/drp_cluster_eco1.json"

# Release 1.1's build gives the frozen start and the tile, and the ECO's own
# build the patched netlist and layout. -D top=FOLDER -D eco=FOLDER sign off
# builds made elsewhere.
[vars]
top = "build/drp_cluster"
tile = "build/drp_tile"
eco = "build/eco1/drp_cluster"

[platform]
lef = ["build/kit/asap7_tech_overlap.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef"]

[files]
synth = "$eco/synth/drp_cluster.v"
def   = "$eco/results/asap7/drp_cluster/base/6_final.def"
gds   = "$eco/results/asap7/drp_cluster/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/drp_cluster_eco1/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drp_cluster/shift.sdc"]

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

# Release 1.1's tile and views, read as a block as in the top's own sign-off
[[macro]]
name = "drp_tile"
lef = "$top/views/drp_tile_block.lef"
gds = "$tile/results/asap7/drp_tile/base/6_final.gds"
lib = { slow = "$tile/views/drp_tile_ss.lib", typical = "$tile/views/drp_tile_tt.lib", fast = "$tile/views/drp_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# status and scan ports, half the core period outside
[[timing.port]]
name = ["cfg_error*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings between clk and fab_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_request", "u_reset_control.core_up", "u_reset_control.fab_ack", "u_reset_control.fab_request"]
reason = "reset handshake bits, each held until the other side answers, through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray", "u_tx_fifo.read_gray", "u_rx_fifo.write_gray", "u_rx_fifo.read_gray"]
gated_by = ["u_reset_control.fab_hold_q", "u_reset_control.core_reset_q"]
reason = "Gray-coded FIFO pointers through two-stage synchronizers, one bit changing per step; each side holds its synchronizers of the other side's pointer at zero while it is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_slot[*].data", "u_rx_fifo.g_slot[*].data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
modes = ["func"]
reason = "reset pins, sampled as data for both assertion and release by a two-stage synchronizer on each domain's clock, and rst_n also by the fabric side's samplers on both fab_clk edges"

# ----------------------------------------------------------------------------
# Clock offsets
# ----------------------------------------------------------------------------

[[timing.offset]]
name = ["g_tile*.u_tile"]
reason = "hardened tile: its registers are clocked through its own tree, 142 to 225 ps behind its clock pin at SS, and the top's tree is balanced to them, not to the pin"

[[allow]]
what = "latch"
names = ["g_scan*.u_lockup_*.u_cell"]
reason = "lockup latches between tile scan chains, open while clk is low, which hold each shifted bit for a high phase"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.1
# ----------------------------------------------------------------------------

# Every flop, port, pin and tree cell of release 1.1 keeps its place. The
# cells that the change removes are listed in the included exceptions,
# which the ECO stage writes from its records.
[frozen]
start = "$top/results/asap7/drp_cluster/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# Set from the patches before the first layout run of each change (ECO 1 on
# release 1.1, sections 2 and 8): 1,067 changed registers, 43 of the reset
# handshake and 1,024 that take rx word 1 into the ingress queues, whose new
# cones hold 127 gates and whose routed cones hold 690, of which 327 are the
# buffers of the 64 word-1 nets.

# the cones' gates, half as many again for repair buffers, and as many
# buffers as the word-1 nets held in release 1.1
[[goal]]
figure = "cells_added"
max = 518

# no more than every gate of the changed registers' routed cones
[[goal]]
figure = "cells_removed"
max = 690

# release 1.1's cells are held through repair and locked through placement
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# at most 2,373 nets with changed pins (127 new, 98 reused, at most 1,067
# old inputs of the registers, one for each of the 690 gates that may go,
# and 391 for repair buffers), and as many again that the router moves
# aside
[[goal]]
figure = "nets_rerouted"
max = 4746

# ----------------------------------------------------------------------------
# Generated views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/drp_cluster_eco1.frozen.toml"
built = "$eco/eco/drp_cluster_eco1.frozen.toml"
