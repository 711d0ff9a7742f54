# ============================================================================
# eco_insert.tcl : changed cones into the routed top, dead gates swept
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_db $::env(ECO_BASE_DB)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set touched [dict create]

# ----------------------------------------------------------------------------
# Cells and nets of the new cones
# ----------------------------------------------------------------------------
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    eco_fail "net $name is already in the database"
  }
  odb::dbNet_create $block $name
  dict set touched $name 1
}

proc source_net {block kind args} {
  switch $kind {
    net {
      return [$block findNet [lindex $args 0]]
    }
    rnet {
      set net [eco_find_net $block [lindex $args 0]]
      if {$net eq "NULL"} {
        eco_fail "no routed net [lindex $args 0]"
      }
      return $net
    }
    bterm {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        eco_fail "no port [lindex $args 0]"
      }
      return [$bterm getNet]
    }
    iterm {
      lassign $args name pin
      set net [[eco_iterm $block $name $pin] getNet]
      if {$net eq "NULL"} {
        eco_fail "$name/$pin drives no net"
      }
      return $net
    }
  }
  eco_fail "unknown source $kind"
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    eco_fail "instance $name not created"
  }
  foreach connection $connections {
    set pin [lindex $connection 0]
    set net [source_net $block {*}[lrange $connection 1 end]]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend added $name
}

# ----------------------------------------------------------------------------
# Endpoints onto the new cones
# ----------------------------------------------------------------------------
set candidates {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin kind
  set iterm [eco_iterm $block $name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
    set driver [$old getFirstOutput]
    if {$driver ne "NULL"} {
      lappend candidates [[$driver getInst] getName]
    }
  }
  set net [source_net $block $kind {*}[lrange $endpoint 3 end]]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# A gate that drove the old endpoints and now reaches no pin and no port is
# removed, and so are the gates that fed only it. Flops, clock gates, tiles,
# taps and fill stay.
proc dead_gate {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [eco_sequential [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set candidates [lsort -unique $candidates]
while {[llength $candidates] > 0} {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [lsearch -exact $added $name] >= 0 || ![dead_gate $inst]} {
      continue
    }
    set fanin {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      dict set touched [$net getName] 1
      if {[$iterm isInputSignal]} {
        lappend fanin $net
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $fanin {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend next [[$driver getInst] getName]
      }
    }
  }
  set candidates [lsort -unique $next]
}

# Nets left with no pin at all go too.
set nets_removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr nets_removed
  }
}

# ----------------------------------------------------------------------------
# Wires of the nets whose pins changed
# ----------------------------------------------------------------------------
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    eco_fail "supply or clock net $name changed"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_connect

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
eco_write_list $::env(ECO_REPORTS)/added.txt $added
eco_write_list $::env(ECO_REPORTS)/removed.txt $removed
eco_write_list $::env(ECO_REPORTS)/nets.txt [lsort [dict keys $touched]]
set endpoint_pins {}
foreach endpoint $eco_endpoints {
  lappend endpoint_pins "[lindex $endpoint 0]/[lindex $endpoint 1]"
}
eco_write_list $::env(ECO_REPORTS)/endpoints.txt $endpoint_pins
puts "ECO insert: [llength $added] cells added, [llength $removed] removed,\
  [dict size $touched] nets with changed pins, $nets_removed nets removed"

write_db $::env(ECO_DB)
