# ============================================================================
# report_place.tcl : placed cluster as DEF, with pockets, timing, congestion
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set reports  $::env(CLUSTER_REPORTS)
set plan     [file join [file dirname [info script]] floorplan.py]

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
# The kit's libraries of the dates that the platform names, for each flavour
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach flavour {L R SL} {
    foreach {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
      foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${suffix}_nldm_${date}.lib*] {
        read_liberty -corner $corner $library
      }
    }
  }
}
read_liberty -corner slow $::env(TILE_SLOW_LIB)
read_liberty -corner fast $::env(TILE_FAST_LIB)
read_db $::env(CLUSTER_DB)
read_sdc $::env(CLUSTER_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# DEF for the early sign-off run
write_def $::env(CLUSTER_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells and pockets
# ----------------------------------------------------------------------------
# Standard cells are counted by where their centres lie, in one of the
# pockets or elsewhere (channels and margins). Row area is counted alike.
set pockets {}
foreach line [split [exec python3 $plan pockets --lef $::env(TILE_VIEW_LEF)] "\n"] {
  lassign $line name x1 y1 x2 y2
  dict set pockets $name [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}]
}

proc pocket_of {x y} {
  global pockets
  dict for {name box} $pockets {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return elsewhere
}

set places [concat [dict keys $pockets] elsewhere]
foreach place $places {
  set count($place) 0
  set area($place)  0.0
  set rows($place)  0.0
}
set total_cells 0
set total_area  0.0
set taps        0
set flavours    {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set place [pocket_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr count($place)
  set area($place) [expr {$area($place) + $cell_area}]
  incr total_cells
  set total_area [expr {$total_area + $cell_area}]
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}

# Row area by place, cut at the pocket edges
foreach row [$block getRows] {
  set box [$row getBBox]
  set ry1 [$box yMin]
  set ry2 [$box yMax]
  set rx1 [$box xMin]
  set rx2 [$box xMax]
  set inside 0
  dict for {name pocket} $pockets {
    lassign $pocket x1 y1 x2 y2
    if {$ry1 < $y1 || $ry2 > $y2} continue
    set overlap [expr {min($rx2, $x2) - max($rx1, $x1)}]
    if {$overlap > 0} {
      set rows($name) [expr {$rows($name) + $overlap * ($ry2 - $ry1) / double($dbu * $dbu)}]
      incr inside $overlap
    }
  }
  set rest [expr {($rx2 - $rx1) - $inside}]
  set rows(elsewhere) [expr {$rows(elsewhere) + $rest * ($ry2 - $ry1) / double($dbu * $dbu)}]
}

set out [open $reports/area_place.txt w]
puts $out [format "%-12s %8s %12s %12s %8s" place cells "area um2" "rows um2" "use %"]
foreach place $places {
  set use [expr {$rows($place) > 0 ? 100.0 * $area($place) / $rows($place) : 0.0}]
  puts $out [format "%-12s %8d %12.1f %12.1f %8.1f" $place $count($place) $area($place) $rows($place) $use]
}
puts $out [format "%-12s %8d %12.1f" total $total_cells $total_area]
puts $out [format "%-12s %8d" taps $taps]
dict for {flavour number} $flavours {
  puts $out [format "%-12s %8d %7.1f %%" "${flavour}VT" $number [expr {100.0 * $number / max($total_cells, 1)}]]
}
puts $out [format "%-12s %8d" "scan flops" [llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]]
close $out

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Worst and total negative setup slack of each clock's endpoints at the slow
# corner, from the endpoint list of its path group. The paths under
# set_max_delay (crossings and reset pins) form a group of their own.
proc group_slacks {group} {
  with_output_to_variable text {
    report_checks -path_delay max -corner slow -path_group $group \
      -group_path_count 100000 -endpoint_path_count 1 -format end
  }
  set worst ""
  set total 0.0
  set ends 0
  foreach line [split $text "\n"] {
    if {![regexp {^\S+ \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> required actual slack]} continue
    incr ends
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {!$ends} {
    error "report_place: no endpoints read for group $group"
  }
  return [list $worst $total $ends]
}

set out [open $reports/timing_place.txt w]
puts $out [format "%-12s %10s %12s %10s" group "WNS ps" "TNS ps" endpoints]
foreach group {clk fab_clk {path delay}} {
  lassign [group_slacks $group] worst total ends
  puts $out [format "%-12s %10.1f %12.1f %10d" $group $worst $total $ends]
}
close $out

log_begin $reports/timing_paths.txt
puts "==== worst paths, slow corner, func mode"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
foreach clock {clk fab_clk} {
  puts "==== worst $clock path"
  report_checks -path_delay max -corner slow -path_group $clock -fields {fanout capacitance slew} -digits 1
}
puts "==== worst hold, fast corner"
report_checks -path_delay min -corner fast -group_path_count 10 -format end
log_end

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# Global routing is tried on the placement for its congestion only. Clock,
# scan enable and reset nets get their trees later, so nets of over 1000
# pins are left out here.
source [file join [file dirname [info script]] fastroute.tcl]
log_begin $reports/congestion_place.txt
global_route -allow_congestion -skip_large_fanout_nets 1000 \
  -congestion_report_file $reports/congestion_place.rpt -verbose
log_end
