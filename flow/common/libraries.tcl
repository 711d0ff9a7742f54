# ============================================================================
# libraries.tcl : the kit's libraries of each timing corner
# ============================================================================
# A session that names corners in TILE_CORNERS reads those alone, as each
# timing view needs one corner.

set platform $::env(FLOW_HOME)/platforms/asap7
set releases {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
set corner_suffixes {slow SS typical TT fast FF}
set corners [expr {[info exists ::env(TILE_CORNERS)] ? $::env(TILE_CORNERS) : {slow fast}}]

define_corners {*}$corners
foreach corner $corners {
  set suffix [dict get $corner_suffixes $corner]
  foreach flavour {L R SL} {
    dict for {group release} $releases {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${suffix}_nldm_${release}.lib*]
    }
  }
}
