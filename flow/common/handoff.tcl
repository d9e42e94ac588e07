source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
file mkdir $::env(HANDOFF_DIR)

# PARASITICS
# The kit has a single rule set (one model, index 0), so every corner extracts the same
# parasitics. The corner only names the session.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_DIR)/${design}_$corner.spef

# NETLISTS
# The physical netlist keeps the tap, fill and decap cells and every supply connection, as
# layout-versus-schematic needs them. The logical one leaves those cells out.
if {$::env(HANDOFF_NETLISTS)} {
  write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/${design}_physical.v
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(HANDOFF_DIR)/$design.v
}
