# Scan flops go in before the floorplan, so that the area and every later
# timing judgement already include them.
source $::env(PFB_ROOT)/flow/common/scan_swap.tcl

# The swap replaces every flop, and an exception that ended at flop pins
# loses them and widens to its whole start clock. The exceptions are dropped
# and the constraints are read again on the new flops.
unset_path_exceptions -from [all_clocks]
unset_path_exceptions -from [all_inputs]
read_sdc $::env(FLOW_SDC)
