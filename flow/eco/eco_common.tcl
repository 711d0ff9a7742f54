# ============================================================================
# eco_common.tcl : procedures shared by the ECO stage scripts
# ============================================================================

proc eco_fail {message} {
  puts "ECO error: $message"
  exit 1
}

# Names as the netlist spells them, with the database's escaped brackets
proc eco_find_inst {block name} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc eco_find_net {block name} {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  return $net
}

proc eco_iterm {block name pin} {
  set inst [eco_find_inst $block $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $pin on $name"
  }
  return $iterm
}

proc eco_sequential {master} {
  return [regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} $master]
}

proc eco_write_list {path items} {
  set out [open $path w]
  foreach item $items {
    puts $out $item
  }
  close $out
}

proc eco_read_list {path} {
  set in [open $path]
  set items [split [string trim [read $in]] "\n"]
  close $in
  return $items
}
