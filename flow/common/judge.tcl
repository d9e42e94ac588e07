# JUDGE SESSION
# A change is judged before detailed routing: one corner (CORNERS) and one mode (FLOW_SDC)
# on a stage's database (JUDGE_ODB), with parasitics from the placement or the global routes
# (JUDGE_PARASITICS). The lines that start with JUDGE give the worst slacks, the pins over
# 320 ps of slew and, in func, the arrival at every lane pin and the mean arrival behind each
# tap of the top's clock structure; the reports after them give the worst paths. These are
# the flow's own timer's figures, not the sign-off's.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/load_mode.tcl
load_mode_design $::env(JUDGE_ODB) $::env(FLOW_SDC)
source $::env(FLOW_COMMON)/clock_balance.tcl
# The port budgets' reference register is chosen when the SDC is read, so it is read again
# with the parasitics in place, as the repair sessions read it.
source $::env(FLOW_COMMON)/repair.tcl
read_sdc_with_parasitics $::env(FLOW_SDC) $::env(JUDGE_PARASITICS)
set corner $::env(CORNERS)
set tag "$corner [file rootname [file tail $::env(FLOW_SDC)]]"
worst_slacks JUDGE $tag
if {[string match *func* $::env(FLOW_SDC)]} {
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pfb_lane"} {
      lappend lanes [$inst getName]
    }
  }
  foreach clock {core half} {
    set line "JUDGE $tag lane pins clk_$clock"
    foreach lane [lsort -dictionary $lanes] {
      append line [format " %.1f" [pin_clock_arrival $lane/clk_$clock clk_$clock $corner]]
    }
    puts $line
    puts [format "JUDGE %s mean clk_%s %.1f ps" $tag $clock [mean_clock_arrival clk_$clock $corner]]
  }
  foreach net [lsort -dictionary [lmap net [$block getNets] {$net getName}]] {
    if {[regexp {^clock_(core|half|adc)_(region|east|sram)_\d+_y$} $net -> clock]} {
      set pins [tap_pins $net]
      puts [format "JUDGE %s tap %s %d sinks, mean %.1f ps" $tag $net [llength $pins] \
        [mean_pin_arrival [sample $pins 32] clk_$clock $corner]]
    }
  }
}
set_max_transition 320 [current_design]
puts "JUDGE $tag pins over 320 ps of slew: [sta::max_slew_violation_count]"
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 6 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
