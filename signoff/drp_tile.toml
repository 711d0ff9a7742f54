# ============================================================================
# drp_tile.toml : sign-off configuration of the tile partition
# ============================================================================

include = "signoff/drp_tile.limits.toml"
design = "designs/drp_tile.json"

# The kit's technology LEF with an OVERLAP layer declared, written by
# flow/common/overlap_tech.py, and the kit's cell LEFs after it. The top's
# sign-off reads the same list.
[platform]
lef = ["build/kit/asap7_tech_overlap.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef"]

[files]
synth = "build/drp_tile/synth/drp_tile.v"
def = "build/drp_tile/results/asap7/drp_tile/base/6_final.def"
gds = "build/drp_tile/results/asap7/drp_tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/drp_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drp_tile/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# 0.45 ns of the period inside the tile for inputs and 0.35 ns for outputs,
# and 40 ps of hold offset between the levels
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.04, 0.726]
output_ns = [-0.04, 0.826]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.04, 4.0]
output_ns = [-0.04, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
