# ============================================================================
# flat_timing.tcl : flat timing of the cluster and its tiles
# ============================================================================
# One mode and corner a session. A missed check sets exit status 1, and
# anything that can't be read stops the session with an error.

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set reports   $::env(FLAT_REPORTS)
set trial     [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
set corner_tag [dict get {slow ss fast ff} $corner]
set tag       flat_${mode}_$corner_tag
file mkdir $reports

set failures {}
proc miss {text} {
  lappend ::failures $text
  puts "MISS $text"
}

proc figure {name value {form %.4f}} {
  set line [format "%s_%s $form" $::tag $name $value]
  puts "FIGURE $line"
  puts $::figures $line
}
set figures [open $reports/figures.txt w]

set started [clock seconds]
proc step {name} {
  puts [format "---- %s, %d s" $name [expr {[clock seconds] - $::started}]]
}

# Report text of one command, for the checks that parse it
proc captured {args} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  if {$code} { error $result }
  return $text
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# The kit's output-pin timing groups give one warning each, which says
# nothing about this design.
step "libraries"
suppress_msg 1212
set ::env(TILE_CORNERS) $corner
source $::env(FLAT_LIBRARIES)

# ----------------------------------------------------------------------------
# Netlists of both levels
# ----------------------------------------------------------------------------
step "netlists"
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes drp_cluster

# Every copy must link to the tile's netlist, never to a Liberty view.
set tiles [get_cells -filter "ref_name == drp_tile" *]
set copies [llength $tiles]
if {$copies != $::env(FLAT_TILE_COPIES)} {
  miss "$copies copies of drp_tile linked, $::env(FLAT_TILE_COPIES) expected"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    miss "[get_full_name $tile] is linked to a cell, not to the tile's netlist"
  }
}
set leaves [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
puts "linked [get_full_name [sta::top_instance]]: $copies tiles, $leaves leaf cells"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A name or node that the SPEF holds and the netlist lacks is only a warning
# in sta, so every warning of a read counts as a miss.
proc read_parasitics {label args} {
  set text [captured read_spef {*}$args]
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  puts "parasitics of $label: $warnings warnings"
  if {$warnings} {
    puts [join [lrange [split [string trim $text] \n] 0 9] \n]
    miss "the SPEF of $label gave $warnings warnings"
  }
}

step "parasitics"
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_parasitics top $::env(FLAT_TOP_SPEF)
} elseif {!$trial} {
  error "no SPEF of the top is given, and this is no trial"
}
foreach tile $tiles {
  read_parasitics [get_full_name $tile] -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# Unannotated drivers, counted by the level that holds them. The report
# lists each driver with a space in front and, below a partly annotated
# one, its loads with two.
set text [captured report_parasitic_annotation -report_unannotated]
set out [open $reports/unannotated.txt w]
puts $out $text
close $out
set tile_names [lmap tile $tiles {get_full_name $tile}]
set gaps {}
foreach owner [list top {*}$tile_names] {
  dict set gaps $owner {unannotated {} partially {}}
}
set found 0
set listed 0
set kind ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set kind [lindex $kind 0]
    incr found $count
    continue
  }
  if {$line eq "" || [regexp {^  \S+$} $line]} continue
  if {$kind eq "" || ![regexp {^ (\S+)$} $line -> pin]} { error "unparsed line of the annotation report: $line" }
  set owner top
  foreach name $tile_names {
    if {[string first "$name/" [string map {\\ ""} $pin]] == 0} { set owner $name }
  }
  dict update gaps $owner pins { dict lappend pins $kind $pin }
  incr listed
}
if {$found != $listed} {
  error "the annotation report counts $found drivers and lists $listed"
}

proc loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr count }
    }
    $edges finish
  }
  return $count
}

# A trial has no SPEF of the top, which leaves the top's drivers and those
# of every net across the boundary without parasitics or with only some.
# A driver without loads (a full adder's unused carry) has no net in the
# SPEF and is only counted.
dict for {owner pins} $gaps {
  set none [dict get $pins unannotated]
  set some [dict get $pins partially]
  puts [format "drivers of %-18s %7d unannotated %7d partially" $owner [llength $none] [llength $some]]
  if {$trial} {
    set some {}
    if {$owner eq "top"} { set none {} }
  }
  set unloaded 0
  set missing 0
  foreach pin $none {
    if {[loads [get_pins $pin]]} { incr missing } else { incr unloaded }
  }
  if {$unloaded} { puts "drivers of $owner without loads: $unloaded" }
  if {$missing || [llength $some]} {
    miss "$owner has $missing loaded drivers without parasitics and [llength $some] with only some"
  }
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival of the registers, so
# the constraints are read with the clocks propagated and the parasitics in.
step "constraints"

# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1,
# because the conditional arc that the constant selects is a falling one, and
# so leaves the registers behind it untimed in shift mode. Both pins of every
# gate are set to an unknown value, so that each gate passes the clock as an
# open gate does and keeps its enable checks. Each SE pin then becomes an
# endpoint without a constraint, which the count below leaves out.
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] \
                 -filter "name == SE || name == ENA"]
suppress_msg 1521
set_logic_dc $gate_pins
set test_enables {}
foreach pin $gate_pins {
  if {[get_property $pin name] eq "SE"} { dict set test_enables [get_full_name $pin] 1 }
}
puts "clock gate enables set unknown: [llength $gate_pins]"

set ::clock_tree_built 1
set text [captured read_sdc $::env(FLAT_SDC)]
set warnings [regexp -all -line {^(Warning|Error)} $text]
if {$warnings} {
  puts [string trim $text]
  miss "the constraints gave $warnings warnings"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
step "setup and hold"
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    miss "no $check check was timed"
    continue
  }
  set total [sta::total_negative_slack_cmd $side]
  figure ${check}_wns_ns [expr {$worst * 1e9}]
  figure ${check}_tns_ns [expr {$total * 1e9}]
  if {$worst < 0} { miss [format "%s slack %.4f ns, total %.4f ns" $check [expr {$worst * 1e9}] [expr {$total * 1e9}]] }
  report_checks -path_delay $side -group_path_count 20 -format end > $reports/${check}_end.txt
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $reports/${check}_paths.txt
}

# ----------------------------------------------------------------------------
# Paths across the tile boundary
# ----------------------------------------------------------------------------
# Here flat timing and the top's timing on the tile's Liberty views part,
# so each direction is reported alone.
step "boundary"
set tile_pins [get_pins -of_objects $tiles -filter "direction != internal"]
set into_tiles {}
set out_of_tiles {}
foreach pin $tile_pins {
  if {[get_property $pin name] eq "clk"} continue
  if {[get_property $pin direction] eq "input"} {
    lappend into_tiles $pin
  } else {
    lappend out_of_tiles $pin
  }
}
foreach {label pins} [list into_tiles $into_tiles out_of_tiles $out_of_tiles] {
  set ends [find_timing_paths -path_delay min -through $pins -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    miss "no hold path runs $label"
    continue
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
  figure boundary_${label}_hold_wns_ns [expr {$worst * 1e9}]
  report_checks -path_delay min -through $pins -group_path_count 20 -format end \
    > $reports/boundary_${label}_hold_end.txt
  report_checks -path_delay min -through $pins -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $reports/boundary_${label}_hold_paths.txt
}

# ----------------------------------------------------------------------------
# Endpoints without a check
# ----------------------------------------------------------------------------
step "endpoints"
set text [captured check_setup -verbose -unconstrained_endpoints -no_clock]
set out [open $reports/unconstrained.txt w]
puts $out $text
close $out
set counts {unconstrained 0 unclocked 0}
set kind ""
set gate_ends 0
foreach line [split $text \n] {
  if {$line eq ""} continue
  if {$kind ne "" && [regexp {^  (\S+)$} $line -> pin]} {
    if {$kind eq "unconstrained" && [dict exists $test_enables [string map {\\ ""} $pin]]} { incr gate_ends }
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set kind unconstrained
    dict set counts $kind $count
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set kind unclocked
    dict set counts $kind $count
  } else {
    error "unparsed line of check_setup: $line"
  }
}
puts "unconstrained test enables of clock gates: $gate_ends"
dict incr counts unconstrained [expr {-$gate_ends}]
dict for {kind count} $counts {
  figure ${kind}_endpoints $count %d
  set limit $::env(FLAT_[string toupper $kind]_LIMIT)
  if {$count > $limit} { miss "$count $kind endpoints, more than the $limit accepted" }
}

close $figures
if {[llength $failures]} {
  puts "FLAT TIMING $tag FAIL: [llength $failures] misses"
  exit 1
}
puts "FLAT TIMING $tag PASS[expr {$trial ? " (trial)" : ""}]"
