# ============================================================================
# eco_grt.tcl : incremental global route of the nets that changed
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_db $::env(ECO_INPUT_DB)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# The edits were made in earlier sessions, which the incremental session
# does not see. Each changed net has one pin taken off and put back inside
# the session, so that its end routes exactly those nets.
global_route -start_incremental

set changed 0
foreach name [eco_read_list $::env(ECO_REPORTS)/nets.txt] {
  set net [eco_find_net $block $name]
  if {$net eq "NULL"} {
    eco_fail "changed net $name is not in the database"
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} {
    continue
  }
  $iterm disconnect
  $iterm connect $net
  incr changed
}

global_route -end_incremental -verbose

# ----------------------------------------------------------------------------
# Guides of every changed net
# ----------------------------------------------------------------------------
set unrouted {}
foreach name [eco_read_list $::env(ECO_REPORTS)/nets.txt] {
  set net [eco_find_net $block $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  eco_fail "[llength $unrouted] changed nets have no guides, such as [lrange $unrouted 0 4]"
}
puts "ECO grt: $changed changed nets routed"

write_db $::env(ECO_DB)
