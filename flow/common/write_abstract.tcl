# ============================================================================
# write_abstract.tcl : LEF abstract of a tile database
# ============================================================================

read_db $::env(TILE_DB)
write_abstract_lef $::env(TILE_LEF)
