# Each level first pads the roots of its trees to their planned arrivals, then repairs.
global clock_tree_built
set clock_tree_built 1
estimate_parasitics -placement
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(FLOW_COMMON)/clock_balance.tcl
  source $::env(CLOCK_BALANCE_TCL)
  global_connect
}

# A level whose generated clocks would mix corners here repairs setup only, and hold in
# sessions that load one corner each (POST_CTS_REPAIR = setup).
source $::env(FLOW_COMMON)/repair.tcl
repair_and_legalize [expr {[info exists ::env(POST_CTS_REPAIR)] ? $::env(POST_CTS_REPAIR) : "both"}]
