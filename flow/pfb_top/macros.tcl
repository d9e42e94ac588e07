set block [ord::get_db_block]
set grid_x $::env(PFB_GRID_X)
set grid_y $::env(PFB_GRID_Y)
set max_channel 12.0

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

proc place_fixed { inst x y } {
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 901 [format "%-28s %-20s at (%8.3f, %8.3f)" [$inst getName] \
    [[$inst getMaster] getName] $x $y]
}

# MACROS BY MASTER
set lanes [dict create]
set skew_rams [dict create]
set profile_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq "pfb_lane" && [regexp {u_lane(\d+)$} $name -> index] } {
    dict set lanes $index $inst
  } elseif { $master eq "fakeregfile_128x64" && [regexp {u_skew(\d+)/} $name -> index] } {
    dict set skew_rams $index $inst
  } elseif { $master eq "fakeram7_256x32" } {
    lappend profile_rams $inst
  }
}
if { [dict size $lanes] != 8 || [dict size $skew_rams] != 8 || [llength $profile_rams] != 1 } {
  utl::error FLW 902 "expected 8 lanes, 8 skew-line SRAMs and 1 profile SRAM, found\
    [dict size $lanes], [dict size $skew_rams] and [llength $profile_rams]"
}

set core [$block getCoreArea]
set core_xmax [um [$core xMax]]
set core_ymin [um [$core yMin]]
set core_ymax [um [$core yMax]]

# LANE COLUMN
# Flush with the east strip and the core's south edge, lane 0 at the north.
set lane_master [[dict get $lanes 0] getMaster]
set lane_w [um [$lane_master getWidth]]
set lane_h [um [$lane_master getHeight]]
set lane_x [snap_down [expr { $core_xmax - $::env(PFB_EAST_STRIP) - $lane_w }] $grid_x]
set lane_pitch [snap_up [expr { $lane_h + $::env(PFB_LANE_GAP) }] $grid_y]
set lane_y [dict create]
for { set index 0 } { $index < 8 } { incr index } {
  set y [expr { $core_ymin + (7 - $index) * $lane_pitch }]
  dict set lane_y $index $y
  place_fixed [dict get $lanes $index] $lane_x $y
}

# SKEW-LINE SRAMS
# Each one faces the spine logic with its pins and stands level with the
# lane's sk_* pins, so the read data cross the channel straight.
set sk_sum 0.0
set sk_count 0
foreach mterm [$lane_master getMTerms] {
  if { [string match "sk_*" [$mterm getName]] } {
    set box [$mterm getBBox]
    set sk_sum [expr { $sk_sum + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr sk_count
  }
}
if { $sk_count == 0 } {
  utl::error FLW 903 "the lane abstract has no sk_* pins"
}
set sk_centre [expr { [um $sk_sum] / $sk_count }]

set skew_master [[dict get $skew_rams 0] getMaster]
set skew_w [um [$skew_master getWidth]]
set skew_h [um [$skew_master getHeight]]
set skew_x [snap_down [expr { $lane_x - $::env(PFB_SPINE_CHANNEL) - $skew_w }] $grid_x]
for { set index 0 } { $index < 8 } { incr index } {
  set base [dict get $lane_y $index]
  set y [snap_down [expr { $base + $sk_centre - $skew_h / 2.0 }] $grid_y]
  set y [expr { max($base, min($y, $base + $lane_h - $skew_h)) }]
  place_fixed [dict get $skew_rams $index] $skew_x [snap_down $y $grid_y]
}

# PROFILE SRAM
# Under the north edge above the lane column, pins towards the configuration
# logic in the arm.
set profile [lindex $profile_rams 0]
set profile_h [um [[$profile getMaster] getHeight]]
place_fixed $profile $lane_x [snap_down [expr { $core_ymax - $profile_h }] $grid_y]

# CHANNEL CHECK
set spine_channel [expr { $lane_x - $skew_x - $skew_w }]
set lane_gap [expr { $lane_pitch - $lane_h }]
set east_strip [expr { $core_xmax - $lane_x - $lane_w }]
set spine_west [expr { $::env(PFB_NOTCH_X) + [um [$core xMin]] }]
foreach { name width } [list "spine channel" $spine_channel "lane gap" $lane_gap \
                          "east strip" $east_strip] {
  utl::info FLW 904 [format "%-14s %6.3f um" $name $width]
  if { $width > $max_channel || $width < 0 } {
    utl::error FLW 905 "$name of $width um is outside 0 to $max_channel um"
  }
}
if { $skew_x < $spine_west } {
  utl::error FLW 906 "skew-line SRAMs at x $skew_x reach into the notch (spine starts at $spine_west)"
}
