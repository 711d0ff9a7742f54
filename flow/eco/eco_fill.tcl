# ============================================================================
# eco_fill.tcl : filler cells into the gaps of the changed rows
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_db $::env(ECO_INPUT_DB)

filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_db $::env(ECO_DB)
