# Timing repair of a stage whose clock tree is built: the constraints are read again, since
# the port budgets count from the built tree, and the repaired cells are legalised.
proc repair_and_legalize {kind} {
  global clock_tree_built
  set clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  # A level with REPAIR_DESIGN_AFTER_CTS also repairs slew and capacitance where it repairs
  # both. scan_mode and scan_clk are lifted from their case analysis for that, since the
  # resizer leaves a constant net alone, and both run from one port buffer to the clock muxes
  # across the die (run T9: 446 ps on scan_mode, run T11: 499 ps on scan_clk at the adc mux).
  if {$kind eq "both" && [info exists ::env(REPAIR_DESIGN_AFTER_CTS)]} {
    foreach port {scan_mode scan_clk} {
      if {[llength [get_ports -quiet $port]]} {
        unset_case_analysis [get_ports $port]
      }
    }
    # A held clock cell can be the load of a data net (the clock gate's enable, a clock mux's
    # select), and the resizer stops where it would buffer ahead of one (RSZ-3006 on eq_phase,
    # run T10). The held cells are released for this repair, which leaves clock nets alone.
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    repair_design_helper
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    read_sdc $::env(FLOW_SDC)
    estimate_parasitics -placement
  }
  switch $kind {
    setup {repair_timing_helper -setup}
    hold {repair_timing_helper -hold}
    both {repair_timing_helper}
    default {error "repair: unknown kind $kind"}
  }
  detailed_placement
  check_placement -verbose
  global_connect
}
