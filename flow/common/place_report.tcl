source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) [file rootname $::env(REPORT_ODB)].sdc
set spef $::env(RESULTS_DIR)/[file rootname $::env(REPORT_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SETUP AT SS
puts "\nWorst setup slack at WC (SS, 0.63 V, 100 C):"
report_checks -path_delay max -scenes WC -format end -group_path_count 1
puts "\nTotal negative setup slack:"
report_tns -max
puts "\nThe 20 worst setup paths at WC:"
report_checks -path_delay max -scenes WC -group_path_count 20 -endpoint_path_count 1 \
  -format summary
puts "\nThe worst path at WC in full:"
report_checks -path_delay max -scenes WC -format full_clock_expanded -fields {fanout cap slew}

# CELLS AND AREA
set counts [dict create cells 0 SL 0 R 0 L 0 scan 0 buffers 0 taps 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    dict incr counts $flavour
  }
  if {[string match SDF* $name]} {
    dict incr counts scan
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells [dict get $counts cells]
puts ""
puts [format "Core: %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "Placed cells: %d (%d scan flops, %d buffers), %d taps" $cells \
  [dict get $counts scan] [dict get $counts buffers] [dict get $counts taps]]
puts [format "Cell area: %.1f um2, utilization %.1f%%" $cell_area [expr {100 * $cell_area / $core_area}]]
foreach flavour {L R SL} {
  puts [format "  %-3s %6d cells, %.1f%%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
report_design_area

# PICTURE
# Cells and pins without the supply straps, which hide the placement at this scale.
save_image -width [expr {[info exists ::env(REPORT_IMAGE_WIDTH)] ? $::env(REPORT_IMAGE_WIDTH) : 1600}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORT_IMAGE)
