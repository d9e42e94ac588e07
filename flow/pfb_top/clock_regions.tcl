# CLOCK REGIONS
# The spine beside each lane, down to the middle of the gap below it, is that lane's region,
# and the north arm above lane 0's region is region 8. Each region's top flops hang on a tap
# of their lane's trunk branch, so a scan chain that changes region changes branch.
set ::clock_region_floors {}
set lane_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "pfb_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> index]} {
    lappend lane_boxes [list $index [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    set ::clock_region_east [[$inst getBBox] xMax]
  }
}
set lane_boxes [lsort -integer -index 0 $lane_boxes]
if {[llength $lane_boxes] != 8} {
  error "clock regions: [llength $lane_boxes] lanes"
}
# {index yMin yMax} of each lane in database units, north to south, for the later hooks.
set ::lane_boxes $lane_boxes
set gap [expr {[lindex $lane_boxes 0 1] - [lindex $lane_boxes 1 2]}]
set ::clock_region_floors [list [expr {[lindex $lane_boxes 0 2] + $gap / 2}]]
for {set lane 0} {$lane < 7} {incr lane} {
  lappend ::clock_region_floors [expr {([lindex $lane_boxes $lane 1] + [lindex $lane_boxes [expr {$lane + 1}] 2]) / 2}]
}

# The region of a height in database units: 0 to 7 beside the lanes, 8 in the north arm.
proc clock_region {y} {
  if {$y >= [lindex $::clock_region_floors 0]} {
    return 8
  }
  for {set lane 0} {$lane < 7} {incr lane} {
    if {$y >= [lindex $::clock_region_floors [expr {$lane + 1}]]} {
      return $lane
    }
  }
  return 7
}

# The branch of a sink at (x, y): its region's tap, or a tap of its own east of the lanes,
# because the tree builder clones a root whose sinks form distant clusters and then builds
# only the original's tree.
proc clock_branch {x y} {
  set region [clock_region $y]
  return [expr {$x > $::clock_region_east ? "east_$region" : "region_$region"}]
}
