source $::env(SCRIPTS_DIR)/load.tcl
set stage_odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "3_place.odb"}]
set stage [file rootname $stage_odb]
load_design $stage_odb $stage.sdc
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report $::env(PFB_TOP_BUILD)/[expr {$stage eq "3_place" ? "place" : $stage}]_report.txt
set out [open $report w]

# CELLS AND AREA
set cells 0
set cell_area 0.0
set physical_area 0.0
set slvt 0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / 1.0e6 }]
  if { [$master isBlock] } {
    incr macros
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] ne "CORE" } {
    set physical_area [expr { $physical_area + $area }]
  } else {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match "*_SL" [$master getName]] } {
      incr slvt
    }
  }
}
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr { $core_area + [$box dx] * [$box dy] / 1.0e6 }]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_points [[$block getDieAreaPolygon] getPoints]

puts $out [format "%-34s %s" "die bounding box" [format "%.3f x %.3f um" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]]
set vertices {}
for { set index 0 } { $index < [$die_points size] } { incr index } {
  set point [$die_points get $index]
  lappend vertices [format "(%.3f, %.3f)" [expr { [$point getX] / 1000.0 }] \
    [expr { [$point getY] / 1000.0 }]]
}
puts $out [format "%-34s %s" "die polygon" [join $vertices " "]]
puts $out [format "%-34s %d" "placed standard cells" $cells]
puts $out [format "%-34s %.1f um2" "standard-cell area" $cell_area]
puts $out [format "%-34s %d (%.1f um2)" "macros" $macros $macro_area]
puts $out [format "%-34s %.1f um2" "row area (free of macros)" $core_area]
puts $out [format "%-34s %.1f %%" "standard-cell utilization of rows" \
  [expr { 100.0 * ($cell_area + $physical_area) / $core_area }]]
puts $out [format "%-34s %.1f %%" "SLVT share of cells" [expr { 100.0 * $slvt / max($cells, 1) }]]
close $out

# TIMING AT THE SLOW CORNER
report_worst_slack -max >> $report
report_tns -max >> $report
report_checks -path_delay max -scenes WC -group_path_count 20 -endpoint_path_count 1 \
  -format summary >> $report
report_checks -path_delay max -scenes WC -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# The picture's DEF stays out of the results, whose 6_final.def the GDS merge reads.
write_def $::env(PFB_TOP_BUILD)/$stage.def

# CLOCK TRUNK
# The trunk's buffers as lines from each driver to its loads, for the layout picture.
set trunk [open $::env(PFB_TOP_BUILD)/${stage}_trunk.txt w]
foreach inst [$block getInsts] {
  if {![regexp {^clock_(core|half|adc)_(trunk|pin|north|match|root)} [$inst getName]] &&
      ![regexp {^u_clock_unit/u_(core|half|adc)_mux/u_mux$} [$inst getName]]} {
    continue
  }
  set clock [expr {[string match *half* [$inst getName]] ? "clk_half" : [string match *adc* [$inst getName]] ? "clk_adc" : "clk_core"}]
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        set box [$load getBBox]
        set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $trunk [format "%s %.3f %.3f %.3f %.3f" $clock [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
          [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y]]
      }
    }
  }
}
close $trunk
puts "place report written to $report"
