# ============================================================================
# eco_route.tcl : detailed route of the changed nets and antenna repair
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_db $::env(ECO_INPUT_DB)
set reports $::env(ECO_REPORTS)
set stage $::env(ECO_STAGE)

# Wires that are already sound stay, so only the nets without wires are
# routed, and neighbours move only where they must give way.
set route_args [list -output_drc $reports/${stage}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/${stage}_antennas.rpt

write_db $::env(ECO_DB)
