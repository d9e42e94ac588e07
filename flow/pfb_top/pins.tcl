set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]
set notch_x $::env(PFB_NOTCH_X)
set notch_y $::env(PFB_NOTCH_Y)
set pin_pitch 0.384

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# M4 rows and M5 columns share the 0.048 um pitch and the 0.012 um offset.
proc on_track { value } {
  return [expr { round(($value - 0.012) / 0.048) * 0.048 + 0.012 }]
}

# Bits of a bus port, lowest index first; a scalar port is its own list.
proc bus_bits { base } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { $name eq $base } {
      return [list $name]
    }
    if { [regexp "^${base}\\\[(\\d+)\\\]\$" $name -> index] } {
      lappend bits [list $index $name]
    }
  }
  if { $bits eq {} } {
    utl::error FLW 911 "no port named $base"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Pins along one edge of the die, from a start point in steps. The side
# names the direction in which the edge faces out of the die.
proc place_run { names side edge start step } {
  set depth 0.384
  set width 0.024
  set position $start
  foreach name $names {
    switch $side {
      north {
        place_pin -pin_name $name -layer M5 -pin_size [list $width $depth] \
          -location [list $position [expr { $edge - $depth / 2 }]]
      }
      south {
        place_pin -pin_name $name -layer M5 -pin_size [list $width $depth] \
          -location [list $position [expr { $edge + $depth / 2 }]]
      }
      east {
        place_pin -pin_name $name -layer M4 -pin_size [list $depth $width] \
          -location [list [expr { $edge - $depth / 2 }] $position]
      }
      west {
        place_pin -pin_name $name -layer M4 -pin_size [list $depth $width] \
          -location [list [expr { $edge + $depth / 2 }] $position]
      }
    }
    set position [expr { $position + $step }]
  }
}

# LANE POSITIONS
set lanes [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pfb_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> index] } {
    dict set lanes $index $inst
  }
}
set lane_master [[dict get $lanes 0] getMaster]
set column_top [um [[[dict get $lanes 0] getBBox] yMax]]
set column_bottom [um [[[dict get $lanes 7] getBBox] yMin]]
set column_mid [expr { ($column_top + $column_bottom) / 2.0 }]

# CONFIGURATION STREAM, NORTH EDGE
# Centred above the spine, where the configuration unit meets the lane bus.
set cfg_pins [concat [bus_bits cfg_in_sop] [bus_bits cfg_in_valid] [bus_bits cfg_in_ready] \
  [bus_bits cfg_in_data] [bus_bits cfg_out_data] [bus_bits cfg_out_sop] \
  [bus_bits cfg_out_valid] [bus_bits cfg_out_ready]]
set spine_mid [expr { $notch_x + 2.16 + $::env(PFB_SPINE_WIDTH) / 2.0 }]
set start [on_track [expr { $spine_mid - $pin_pitch * ([llength $cfg_pins] - 1) / 2.0 }]]
place_run $cfg_pins north $die_h $start $pin_pitch

# EQUALIZER PORTS, EAST EDGE
# Each eqK_* port stands level with pin eq_* of lane K, so the output words
# and the corrections run straight east across the strip.
for { set index 0 } { $index < 8 } { incr index } {
  set lane [dict get $lanes $index]
  set lane_y [um [[$lane getBBox] yMin]]
  foreach mterm [$lane_master getMTerms] {
    set pin [$mterm getName]
    if { ![regexp {^eq_(data|valid|corr)} $pin -> kind] } {
      continue
    }
    set port "eq${index}_[string range $pin 3 end]"
    if { [$block findBTerm $port] eq "NULL" } {
      utl::error FLW 912 "lane pin $pin of u_lane$index has no port $port"
    }
    set box [$mterm getBBox]
    set y [on_track [expr { $lane_y + [um [expr { ([$box yMin] + [$box yMax]) / 2 }]] }]]
    place_run [list $port] east $die_w $y 0
  }
}

# ADC BUS, NOTCH INNER FACES
# Clock and valid sit at the inner corner. The lower half-word runs south
# along the notch's east face, the upper half-word west along its north face.
set corner_clearance 1.92
set adc_bits [bus_bits adc_data]
set adc_east [concat [bus_bits clk_adc] [bus_bits adc_valid] [lreverse [lrange $adc_bits 0 63]]]
place_run $adc_east west $notch_x [on_track [expr { $notch_y - $corner_clearance }]] -$pin_pitch
place_run [lrange $adc_bits 64 127] south $notch_y [on_track [expr { $notch_x - $corner_clearance }]] \
  -$pin_pitch

# CLOCKS, RESETS AND TEST CONTROL, NOTCH EAST FACE
# At the spine's mid-height beside the clock unit, so the trunk is symmetric.
place_run [list clk_core] west $notch_x [on_track $column_mid] 0
place_run [list scan_clk] west $notch_x [on_track [expr { $column_mid - 4 * $pin_pitch }]] 0
place_run [list rst_core_n half_sync scan_mode scan_en rst_adc_n] west $notch_x \
  [on_track [expr { $column_mid - 8 * $pin_pitch }]] -$pin_pitch

# SCAN CHAINS, NOTCH EAST FACE
# Chains 2j and 2j+1 pass through lane j, so their pins sit level with it.
set scan_in [bus_bits scan_in]
set scan_out [bus_bits scan_out]
for { set index 0 } { $index < 8 } { incr index } {
  set box [[dict get $lanes $index] getBBox]
  set centre [expr { [um [expr { ([$box yMin] + [$box yMax]) / 2 }]] }]
  set chain [expr { 2 * $index }]
  set names [list [lindex $scan_in $chain] [lindex $scan_in [expr { $chain + 1 }]] \
    [lindex $scan_out $chain] [lindex $scan_out [expr { $chain + 1 }]]]
  place_run $names west $notch_x [on_track [expr { $centre + 1.5 * $pin_pitch }]] -$pin_pitch
}

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 913 "port [$bterm getName] has no pin"
  }
}
