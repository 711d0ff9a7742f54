# ============================================================================
# eco_def.tcl : DEF of an ECO step's database
# ============================================================================

read_db $::env(ECO_INPUT_DB)
write_def $::env(ECO_DEF)
