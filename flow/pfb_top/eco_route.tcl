# ECO ON THE ROUTED TOP
# The lane pin trims from the slow-corner session (ECO_TRIMS, may be empty), then hold repair
# at the fast corner alone on the extracted wires of one mode (FLOW_SDC), and an incremental
# route of what changed. Only new and resized cells move. A net keeps its wires unless one of
# its cells is new, resized or moved.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/load_mode.tcl
load_mode_design $::env(ECO_ODB) $::env(FLOW_SDC)
extract_routed_parasitics $::env(OBJECTS_DIR)/eco_route.spef
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set built [dict create]
foreach inst [$block getInsts] {
  dict set built [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
report_worst_slack -min -digits 1

remove_fillers

# TRIMS
set trim_file [open $::env(ECO_TRIMS)]
foreach line [split [string trim [read $trim_file]] "\n"] {
  lassign $line name size
  if {$name eq ""} {
    continue
  }
  unset_dont_touch [get_cells $name]
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $size]
  set_dont_touch [get_cells $name]
  puts "ECO: $name is now $size"
}
close $trim_file

# HOLD
repair_timing_helper -hold
report_worst_slack -min -digits 1

# PLACEMENT OF NEW CELLS
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $built $name] && [lindex [dict get $built $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $built $name] && [dict get $built $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells new, resized or moved, [dict size $touched] nets to route again"

# ROUTING
# In a session of its own the global router has no routes to update incrementally, so it
# routes the whole block for the guides of the changed nets. Every other net keeps its wires
# and loses its guides, so that the detailed router routes only the changed ones.
if {$changed == 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net clearGuides
  }
}
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set drc_report $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_drc.rpt
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 {*}$route_args
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
if {[file size $drc_report] > 0} {
  error "ECO: detailed routing left violations, see $drc_report"
}
filler_placement $::env(FILL_CELLS)
global_connect
# The stage's SDC stays the flow's, since the sessions read one mode each.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
