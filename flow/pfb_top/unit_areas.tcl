# STANDARD-CELL AREA BY TOP-LEVEL UNIT
# With the scan flops, as the floorplan stage will have them.
read_db $::env(PFB_SYNTH_ODB)
source $::env(PFB_ROOT)/flow/common/scan_swap.tcl
set block [ord::get_db_block]

set areas [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  if { $unit eq $name } {
    set unit pfb_top
  }
  set area [expr { [$master getWidth] * [$master getHeight] / 1.0e6 }]
  if { ![dict exists $areas $unit] } {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr { [dict get $areas $unit] + $area }]
  dict incr counts $unit
}

set out [open $::env(PFB_AREA_JSON) w]
puts $out "\{"
set lines {}
foreach unit [lsort [dict keys $areas]] {
  lappend lines [format {  "%s": {"cells": %d, "area_um2": %.3f}} $unit \
    [dict get $counts $unit] [dict get $areas $unit]]
}
puts $out [join $lines ",\n"]
puts $out "\}"
close $out
