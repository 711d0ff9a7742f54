# ============================================================================
# drp_cluster.toml : sign-off configuration of the cluster top
# ============================================================================

include = ["signoff/drp_cluster.limits.toml", "signoff/drp_cluster.sources.toml"]
design = "designs/drp_cluster.json"

[files]
synth = "build/drp_cluster/synth/drp_cluster.v"
def = "build/drp_cluster/results/asap7/drp_cluster/base/6_final.def"
gds = "build/drp_cluster/results/asap7/drp_cluster/base/6_final.gds"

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

# The top places the tile by its own view of the L, which leaves the notch
# free for the top's cells.
[[macro]]
name = "drp_tile"
lef = "build/drp_cluster/views/drp_tile.lef"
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
# Generated views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/drp_cluster.sources.toml"
built = "build/drp_cluster/reports/power_sources.toml"
