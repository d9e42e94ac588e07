# PIN PLAN
# The west edge faces the spine. From north to south it carries the commutator pairs in,
# the filter pairs out to the DFT, the clocks, resets and scan at mid-height, the
# skew-line words from the SRAM beside the lane, and the register bus. The east edge faces
# the equalizers: the correction in, then the output word.
set west_groups {
  {br_in_valid br_in_swap br_in_data[*]}
  {br_out_valid br_out_data[*]}
  {clk_core clk_half rst_n rst_half_n scan_en scan_in[*] scan_out[*]}
  {sk_valid sk_data[*]}
  {eq_phase reg_valid reg_write reg_addr[*] reg_wdata[*] reg_rvalid reg_rdata[*]}
}
set east_groups {
  {eq_corr[*]}
  {eq_valid eq_data[*]}
}

# Ports of a group in bus order, bit 0 first.
proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    set matched [lsort -dictionary $matched]
    if {$matched eq ""} {
      error "pin plan: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Pins sit on M4 tracks, spread evenly over the core's height from the north, with a gap
# of four pin pitches between interfaces.
proc place_edge {groups x bottom top} {
  set track_pitch 0.048
  set track_offset 0.012
  set group_gap 4

  set count 0
  foreach group $groups {
    incr count [llength [group_ports $group]]
  }
  set slots [expr {$count + $group_gap * ([llength $groups] - 1)}]
  set pitch [expr {max(2, int(($top - $bottom) / $slots / $track_pitch)) * $track_pitch}]
  set y [expr {$track_offset + int(($top - $track_offset) / $track_pitch) * $track_pitch}]

  foreach group $groups {
    foreach name [group_ports $group] {
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.096 0.024} \
        -force_to_die_boundary
      set y [expr {$y - $pitch}]
    }
    set y [expr {$y - $group_gap * $pitch}]
  }
  if {$y + ($group_gap + 1) * $pitch < $bottom} {
    error "pin plan: the groups do not fit the edge at x = $x"
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set die_right [expr {double([[$block getDieArea] xMax]) / $dbu}]

# A pin's location is its centre, half its length inside the die edge.
place_edge $west_groups 0.048 $core_bottom $core_top
place_edge $east_groups [expr {$die_right - 0.048}] $core_bottom $core_top

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pin plan: [$bterm getName] has no place"
  }
}
