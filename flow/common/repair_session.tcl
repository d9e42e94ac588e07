# REPAIR SESSION
# One corner is loaded (CORNERS), because with two loaded a generated clock takes the slow
# corner's latency up to its divider at the fast corner too, and hold repair there chases
# misses that do not exist. Sessions at the fast and the slow corner alternate, so that each
# hold step is followed by a setup check and repair at the slow corner. A session on a
# globally routed database takes its wires from the global routes (REPAIR_PARASITICS).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/load_mode.tcl
load_mode_design $::env(REPAIR_ODB) $::env(FLOW_SDC)
if {[llength $::env(CORNERS)] != 1} {
  error "repair session: CORNERS must name one corner, not $::env(CORNERS)"
}
# A level may first adjust its clock trees at this corner (SESSION_BALANCE_TCL).
if {[info exists ::env(SESSION_BALANCE_TCL)]} {
  estimate_parasitics -placement
  source $::env(FLOW_COMMON)/clock_balance.tcl
  source $::env(SESSION_BALANCE_TCL)
}
source $::env(FLOW_COMMON)/repair.tcl
repair_and_legalize $::env(REPAIR_KIND) \
  [expr {[info exists ::env(REPAIR_PARASITICS)] ? $::env(REPAIR_PARASITICS) : "placement"}]
orfs_write_db $::env(RESULTS_DIR)/$::env(REPAIR_ODB)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(REPAIR_ODB)].sdc
