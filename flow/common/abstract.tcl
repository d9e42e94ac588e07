source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_ODB)
set design $::env(DESIGN_NAME)
set stage [string index $::env(ABSTRACT_ODB) 0]
file mkdir $::env(ABSTRACT_DIR)

# CONSTRAINTS
# write_timing_model counts a clock port's driving cell into every arc, so the views are
# written from the flow's SDC (or VIEW_SDC) without its set_driving_cell lines.
set source_sdc [open [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : $::env(FLOW_SDC)}]]
set view_sdc_name $::env(ABSTRACT_DIR)/${design}_view.sdc
set view_sdc [open $view_sdc_name w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc

global clock_tree_built
set clock_tree_built [expr {$stage >= 4}]
read_sdc $view_sdc_name
source $::env(LAYER_PARASITICS_FILE)
if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# VIEWS
# The model would carry the source latency, which belongs to the top's tree. CORNERS names
# one corner, because with several loaded the fast view takes the slow clock-to-output.
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)

# The mean insertion behind each clock pin, which the top balances its trunk to.
if {$clock_tree_built} {
  set insertion [open $::env(ABSTRACT_DIR)/${design}_${corner}_insertion.tcl w]
  foreach clock [all_clocks] {
    puts $insertion [format "set insertion(%s) %.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
  close $insertion
}
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(ABSTRACT_DIR)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
