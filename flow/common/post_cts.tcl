# Port budgets count from the mean clock arrival of the built tree, so the constraints are
# read again here, ahead of the timing repair that the stage itself skips.
global clock_tree_built
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
