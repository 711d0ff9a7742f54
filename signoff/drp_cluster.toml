# ============================================================================
# drp_cluster.toml : sign-off configuration of the cluster top
# ============================================================================

include = ["signoff/drp_cluster.limits.toml", "signoff/drp_cluster.sources.toml"]
design = "designs/drp_cluster.json"

# The top's build folder; -D top=FOLDER signs off a build made elsewhere.
[vars]
top = "build/drp_cluster"

# The kit's technology LEF with an OVERLAP layer declared, written by
# flow/common/overlap_tech.py, and the kit's cell LEFs after it: the tile's
# sign-off view states its L on that layer.
[platform]
lef = ["build/kit/asap7_tech_overlap.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef"]

[files]
synth = "$top/synth/drp_cluster.v"
def = "$top/results/asap7/drp_cluster/base/6_final.def"
gds = "$top/results/asap7/drp_cluster/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/drp_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drp_cluster/shift.sdc"]

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

# The top places the tile by its own view of the L, a cover that leaves the
# notch free for the top's cells. Sign-off reads the same view as a block,
# since it takes a cover for no macro.
[[macro]]
name = "drp_tile"
lef = "$top/views/drp_tile_block.lef"
gds = "build/drp_tile/results/asap7/drp_tile/base/6_final.gds"
lib = { slow = "build/drp_tile/views/drp_tile_ss.lib", typical = "build/drp_tile/views/drp_tile_tt.lib", fast = "build/drp_tile/views/drp_tile_ff.lib" }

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

# The tile's registers lie 142 to 225 ps behind its clock pin at SS, as the
# clock tree paths of its view state, and the top's tree reaches the pin
# that much earlier so that they meet the top's own registers.
[[timing.offset]]
name = ["g_tile*.u_tile"]
reason = "hardened tile: its registers are clocked through its own tree, 142 to 225 ps behind its clock pin at SS, and the top's tree is balanced to them, not to the pin"

# Lockup latches of the kit join each tile chain to the next.
[[allow]]
what = "latch"
names = ["g_scan*.u_lockup_*.u_cell"]
reason = "lockup latches between tile scan chains, open while clk is low, which hold each shifted bit for a high phase"

# ----------------------------------------------------------------------------
# Generated views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/drp_cluster.sources.toml"
built = "$top/reports/power_sources.toml"
