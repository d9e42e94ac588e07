# SCAN FLOPS
source $::env(FLOW_COMMON)/scan_swap.tcl

# CORE SIZE
# The core is a 3:2 landscape rectangle at 58% utilization of the synthesized standard
# cells with scan flops: width = sqrt(1.5 * area / 0.58), height = width / 1.5. The height
# is rounded up to whole rows and the width to 0.432 um, the common multiple of the site
# (0.054 um), the M3 pitch (0.036 um) and the M5 pitch (0.048 um).
set utilization 0.58
set aspect 1.5
set row_height 0.27
set width_step 0.432

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set width [expr {sqrt($aspect * $cell_area / $utilization)}]
set height [expr {$width / $aspect}]
set core_width [expr {ceil($width / $width_step) * $width_step}]
set core_height [expr {ceil($height / $row_height) * $row_height}]

# The margin between die and core leaves room for the edge pins and the ends of the straps.
set margin_x [expr {2 * $width_step}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Core sizing: %.1f um2 of cells, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
