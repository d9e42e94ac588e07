# Timing repair of a stage whose clock tree is built: the constraints are read again, since
# the port budgets count from the built tree, and the repaired cells are legalised.
proc repair_and_legalize {kind} {
  global clock_tree_built
  set clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  switch $kind {
    setup {repair_timing_helper -setup}
    hold {repair_timing_helper -hold}
    both {repair_timing_helper}
    default {error "repair: unknown kind $kind"}
  }
  detailed_placement
  check_placement -verbose
}
