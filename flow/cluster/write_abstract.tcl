# ============================================================================
# write_abstract.tcl : LEF abstract of the routed top
# ============================================================================

read_db $::env(CLUSTER_DB)
write_abstract_lef $::env(CLUSTER_LEF)
