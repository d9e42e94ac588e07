# A session that times one mode reads that mode's constraints alone, with the clock tree
# built. The stage's own SDC, which the flow's loader reads, holds the functional ones, and
# their case analysis (scan_clk at 0) would leave every shift path untimed under the shift
# constraints read after them (run T10's shift repair found no hold miss).
proc load_mode_design {odb sdc} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db {*}[hier_options] $::env(RESULTS_DIR)/$odb
  global clock_tree_built
  set clock_tree_built 1
  read_sdc $sdc
  source $::env(LAYER_PARASITICS_FILE)
}

