# ============================================================================
# scan_swap.tcl : replace every flop by its scan flop
# ============================================================================
# The kit's scan flops have more pins than the plain ones, which the
# database can't swap in place, so each flop is replaced by a new instance
# of the same name, drive and flavour. Scan inputs stay open until the chains
# are stitched after global placement.


set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set lockups 0
set found_other {}
foreach old [$block getInsts] {
  set master [$old getMaster]
  set name   [$master getName]

  if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> edge drive flavour]} {
    set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
      error "no scan flop for [$old getName] ($name)"
    }
    set instance_name [$old getName]
    $old rename "${instance_name}__plain"
    set new [odb::dbInst_create $block $scan_master $instance_name]
    foreach pin {D CLK QN} {
      set net [[$old findITerm $pin] getNet]
      [$old findITerm $pin] disconnect
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    [$new findITerm SE] connect $scan_enable
    odb::dbInst_destroy $old
    incr swapped
  } elseif {[regexp {^DLLx[0-9]+_} $name] && [string match *u_lockup_*.u_cell [$old getName]]} {
    # a lockup latch between two chains
    incr lockups
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    lappend found_other "[$old getName] ($name)"
  }
}

# Every register must be on a chain, so a flop without a scan twin stops here.
if {[llength $found_other]} {
  error "flops without a scan twin: [lrange $found_other 0 9]"
}
puts "scan_swap: $swapped flops replaced by scan flops, $lockups lockup latches kept"
