# SCAN FLOPS
source $::env(FLOW_COMMON)/scan_swap.tcl

# CORE SIZE
# The outline is frozen at RTL freeze (10,833.6 um2). It was sized as a 3:2 landscape core at
# 58% utilization of the synthesized standard cells with scan flops (6,018.9 um2, run L6):
# width = sqrt(1.5 * area / 0.58), rounded up to 0.432 um (the common multiple of the site,
# the M3 and the M5 pitch), and height = width / 1.5, rounded up to whole rows. The margin
# between die and core leaves room for the edge pins and the ends of the straps.
set core_width 124.848
set core_height 83.430
set margin_x 0.864
set margin_y 1.080
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Core: %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
