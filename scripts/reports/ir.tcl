# ============================================================================
# ir.tcl : static drop of each supply net and workload
# ============================================================================
# Every error stops the session with exit status 1.

proc stop {message} {
  puts "ir: $message"
  exit 1
}

foreach name {IR_LEFS IR_DEF IR_RC IR_VOLTS IR_NETS IR_RUNS IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}

# ----------------------------------------------------------------------------
# Layout and wire resistance
# ----------------------------------------------------------------------------
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The kit's values set the sheet resistance of M1 to M7 and of the vias.
# A layer left at zero stops the solver (PSM-0021), so every layer that
# carries a supply shape must have a value. The scripts are read, not run:
# set_layer_rc needs a Liberty file for its units, and with one linked the
# solver adds its own power estimate of those cells to the power set here.
# A value per um of the layer's width in kOhm becomes ohm per square.
proc sheet_values {script} {
  set tech [ord::get_db_tech]
  set handle [open $script]
  set count 0
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_layer_rc\s} $line]} continue
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} { stop "no layer $name in $script" }
      $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name value]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} { stop "no via layer $name in $script" }
      $layer setResistance [expr {$value * 1000.0}]
    } else {
      stop "unparsed line of $script: $line"
    }
    incr count
  }
  close $handle
  if {$count == 0} { stop "no layer value in $script" }
}
foreach script $::env(IR_RC) {
  sheet_values $script
}
set used {}
foreach net_name $::env(IR_NETS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    stop "no net $net_name in $::env(IR_DEF)"
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      dict set used [[$box getTechLayer] getName] 1
    }
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || ![dict exists $used [$layer getName]]} continue
  set ohms [$layer getResistance]
  puts [format "layer %-4s %.4f ohm/sq" [$layer getName] $ohms]
  if {$ohms <= 0} {
    stop "layer [$layer getName] carries supply shapes and has no resistance"
  }
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# With IR_SOURCES the nets are fed only at the listed points (the bumps):
# every block pin of the net becomes a plain wire, and one new pin holds a
# 1 um square at each point. Without it the nets are fed at their pins.
proc feed_at_points {net points} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net [$net getName]_feed]
  }
  set pin [odb::dbBPin_create $port]
  set half [expr {round(0.5 * $units)}]
  foreach point $points {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      stop "no layer $layer_name"
    }
    set cx [expr {round($x * $units)}]
    set cy [expr {round($y * $units)}]
    odb::dbBox_create $pin $layer [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "[$net getName] fed at [llength $points] points"
}

if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
  set handle [open $::env(IR_SOURCES)]
  set points {}
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 4} {
      stop "unparsed line of $::env(IR_SOURCES): $line"
    }
    dict lappend points [lindex $line 0] [lrange $line 1 3]
  }
  close $handle
  foreach net_name $::env(IR_NETS) {
    if {![dict exists $points $net_name]} {
      stop "no feed point of $net_name in $::env(IR_SOURCES)"
    }
    feed_at_points [$block findNet $net_name] [dict get $points $net_name]
  }
} else {
  foreach net_name $::env(IR_NETS) {
    set pins 0
    foreach port [[$block findNet $net_name] getBTerms] {
      incr pins [llength [$port getBPins]]
    }
    if {$pins == 0} {
      stop "$net_name has no block pin to feed it"
    }
    puts "$net_name fed at its $pins block pins"
  }
}

# ----------------------------------------------------------------------------
# Supply voltages
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# ----------------------------------------------------------------------------
# One analysis for each workload and net
# ----------------------------------------------------------------------------
# Each power file lists every placed cell with its power in W, and a cell
# that the file leaves out draws nothing, so a count is checked.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set scene [sta::cmd_scene]

foreach {run power_file} $::env(IR_RUNS) {
  foreach inst [dict values $instances] {
    psm::set_inst_power $inst $scene 0.0
  }
  set handle [open $power_file]
  set matched 0
  set unmatched 0
  set total 0.0
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      stop "unparsed line of $power_file: $line"
    }
    lassign $fields name watts
    set name [string map {\\ {}} $name]
    if {[dict exists $instances $name]} {
      psm::set_inst_power [dict get $instances $name] $scene $watts
      set total [expr {$total + $watts}]
      incr matched
    } else {
      incr unmatched
    }
  }
  close $handle
  puts [format "IRPOWER %s cells %d unplaced %d total %.6e" $run $matched $unmatched $total]
  if {$unmatched > 0 || $matched == 0} {
    stop "$run: $unmatched cells of $power_file are not in the layout"
  }

  foreach net_name $::env(IR_NETS) {
    psm::clear_solvers
    set stem $::env(IR_OUT)/${run}_$net_name
    analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv
    puts "IRDONE $run $net_name"
  }
}
puts "IR FINISHED"
