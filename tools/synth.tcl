# ============================================================================
# synth.tcl : gatesyn synthesis of a hardened block
# ============================================================================
# Run from the project's root as gatesyn tools/synth.tcl, with the SYNTH_*
# variables below set by tools.mk.

set top       $::env(SYNTH_TOP)
set rtl_files $::env(SYNTH_RTL)
set sdc_file  $::env(SYNTH_SDC)
set netlist   $::env(SYNTH_NETLIST)
set reports   $::env(SYNTH_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# One slow-corner set per threshold flavour, in the releases that the layout
# flow reads. The first read gives the units.
set releases {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
foreach flavour $::env(SYNTH_VT) {
  dict for {group release} $releases {
    read_liberty [glob $::env(SYNTH_LIB_DIR)/asap7sc7p5t_${group}_${flavour}_SS_nldm_${release}.lib*]
  }
}
# Hardened blocks by their slow views, after the kit's libraries
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach view $::env(SYNTH_MACRO_LIBS) {
    read_liberty $view
  }
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and their stored polarity, so that the sign-off
# checks can pair every flop of the netlist with its RTL register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hardened blocks without views yet enter as black boxes of their RTL ports
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $top {*}$blackboxes {*}$rtl_files

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file
# The inner stages guide the equivalence checker from the RTL to this netlist.
synthesize -effort high -stages $reports/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results                  > $reports/results.txt
report_cell_usage -flat         > $reports/cells.txt
report_estimate -path_count 4   > $reports/estimate.txt
report_checks -path_count 20    > $reports/paths.txt
write_netlist -flat $netlist
