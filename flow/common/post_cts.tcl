# Port budgets count from the mean clock arrival of the built tree, so the constraints are
# read again here, ahead of the timing repair that the stage itself skips. Each level first
# pads the roots of its trees to their planned arrivals.
global clock_tree_built
set clock_tree_built 1
estimate_parasitics -placement
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(FLOW_COMMON)/clock_balance.tcl
  source $::env(CLOCK_BALANCE_TCL)
}

read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# A level whose generated clocks mix corners here repairs setup only, and hold in a session
# of its own with the fast corner alone (POST_CTS_REPAIR = setup).
if {[info exists ::env(POST_CTS_REPAIR)] && $::env(POST_CTS_REPAIR) eq "setup"} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
