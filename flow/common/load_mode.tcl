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

# Parasitics of the routed wires. The timer reads them from a SPEF, as the flow's final
# report does, since the extraction alone does not annotate it.
proc extract_routed_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
