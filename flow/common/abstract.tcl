source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_ODB)
set design $::env(DESIGN_NAME)
set stage [string index $::env(ABSTRACT_ODB) 0]
file mkdir $::env(ABSTRACT_DIR)

# CONSTRAINTS
global clock_tree_built
set clock_tree_built [expr {$stage >= 4}]
source $::env(FLOW_COMMON)/clock_balance.tcl
read_sdc_without_driving_cell [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : $::env(FLOW_SDC)}] \
  $::env(ABSTRACT_DIR)/${design}_view.sdc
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
# The Liberty view's check arcs are tables over the input slew, with the derates in them
# (view_checks.tcl). Its last step leaves the session without derates and input delays, so
# nothing after it is timed.
source $::env(FLOW_COMMON)/view_checks.tcl
write_view_model ${design}_$corner $design $::env(ABSTRACT_DIR)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef

# The obstruction of each occupied layer is the bounding box of its shapes, which moves with
# the routing by a few tens of nanometres. The parent's database keeps the view that its
# floorplan read, so every obstruction is widened to the whole block, which the parent must
# not route over anyway, and the view stays the same from one routing to the next.
# A rectilinear die (the top's L, from DIE_AREA) is cut into horizontal slabs, one rectangle
# each. A level without DIE_AREA in its settings has a rectangular die.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
if {[info exists ::env(DIE_AREA)]} {
  set outline $::env(DIE_AREA)
}
if {[llength $outline] == 4} {
  lassign $outline x0 y0 x1 y1
  set outline [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
}
set heights [lsort -real -unique [lmap {x y} $outline {set y}]]
set whole {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  foreach {xa ya} $outline {xb yb} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
    if {$xa == $xb && $middle > min($ya, $yb) && $middle < max($ya, $yb)} {
      lappend crossings $xa
    }
  }
  foreach {left right} [lsort -real $crossings] {
    lappend whole [format "RECT  %.3f %.3f %.3f %.3f ;" $left $bottom $right $top]
  }
}

set lef_file [open $::env(ABSTRACT_DIR)/$design.lef]
set lines [split [read $lef_file] "\n"]
close $lef_file
set in_obs 0
set lef_file [open $::env(ABSTRACT_DIR)/$design.lef w]
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obs 1
  } elseif {[string trim $line] eq "END"} {
    set in_obs 0
  }
  if {$in_obs && [string match "*RECT*" $line]} {
    continue
  }
  puts $lef_file $line
  if {$in_obs && [string match "*LAYER*" $line]} {
    regexp {^(\s*)} $line -> indent
    foreach rect $whole {
      puts $lef_file "$indent  $rect"
    }
  }
}
close $lef_file
