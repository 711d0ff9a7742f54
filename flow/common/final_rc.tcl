# ============================================================================
# final_rc.tcl : extraction of the routed tile by OpenRCX
# ============================================================================
# The router's extraction spreads a wire's capacitance along it and gave the
# routed tile 40.2 pF in all, against 36.3 pF from OpenRCX, which sign-off
# uses (run tile-route-6). The tile's final timing, its views and the
# hand-off therefore read this extraction. Cut resistances are the kit's
# values in ohms, as at the top.

foreach lef $::env(TILE_RC_LEFS) {
  read_lef $lef
}
read_def $::env(TILE_RC_DEF)

set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TILE_RC_RULES)
write_spef $::env(TILE_RC_SPEF)
