# HOLD REPAIR AT FF
# The tree stage loads both corners, where the generated clk_half takes the slow corner's
# latency up to the divider at the fast corner too, so hold is repaired here with the fast
# corner alone, on the database that the tree stage wrote.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
global clock_tree_built
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper -hold
detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
