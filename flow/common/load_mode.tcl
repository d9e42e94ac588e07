# A session that times one mode reads that mode's constraints alone, with the clock tree
# built. The stage's own SDC, which the flow's loader reads, holds the functional ones, and
# their case analysis (scan_clk at 0) would leave every shift path untimed under the shift
# constraints read after them (run T10's shift repair found no hold miss).
#
# The flow's stages set the cells of DONT_USE_CELLS as not to be used, and these sessions do
# the same, except for the kit's hold cells (FLOW_HOLD_CELLS), which the list's *xp* pattern
# takes in: hold repair here places HB4xp67, 126 ps at SS (run T20), where buffers on the
# same paths give 15 to 30 ps (run T21), and sign-off accepts them. Run T21's sessions set
# no list at all: they also resized eight scan flops to SDFHx2 and larger and placed two
# NAND2x1p5.
proc load_mode_design {odb sdc} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db {*}[hier_options] $::env(RESULTS_DIR)/$odb
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use $::env(FLOW_HOLD_CELLS)
  global clock_tree_built
  set clock_tree_built 1
  read_sdc $sdc
  source $::env(LAYER_PARASITICS_FILE)
}

