# TRUNK OFFSET
# With the slow corner alone loaded, clk_half's latency up to the divider is that corner's
# own, so the offset between the two trunks at the lane pins is set here. clk_half passes
# the divider's clock gate, so it comes about 30 ps after clk_core at SS, and clk_core's
# root is padded to 12 ps before it. That keeps clk_core's trunk inside its 330 ps and the
# offset inside 30 ps at every corner, since the offset shrinks with the delays at TT and
# FF. A pad shifts its trunk's taps with it, so the taps stay balanced to their lanes.
set corner $::env(CORNERS)
set block [ord::get_db_block]
set lane_pins(core) {}
set lane_pins(half) {}
foreach lane {0 1 2 3 4 5 6 7} {
  lappend lane_pins(core) u_lane$lane/clk_core
  lappend lane_pins(half) u_lane$lane/clk_half
}
set core_pins [mean_pin_arrival $lane_pins(core) clk_core $corner]
set half_pins [mean_pin_arrival $lane_pins(half) clk_half $corner]
puts [format "Trunk offset at %s: lane pins clk_core %.1f ps, clk_half %.1f ps" $corner $core_pins $half_pins]

# The root buffers and the nets ahead of them are held against the resizer, and released
# while a pad goes in.
set roots {clock_core_match_mux clock_core_trunk_0_0 u_clock_unit/u_half_mux/u_mux clock_half_trunk_0_0}
set root_nets [list clock_core_match [[[[$block findInst u_clock_unit/u_half_mux/u_mux] findITerm Y] getNet] getName]]
set lead 12.0
pad_released $roots $root_nets {
  if {$core_pins < $half_pins - $lead} {
    pad_clock_root clock_core_match BUFx12f_ASAP7_75t_L [list mean_pin_arrival $lane_pins(core) clk_core $corner] \
      [expr {$half_pins - $lead}]
  } elseif {$half_pins < $core_pins} {
    pad_clock_root [lindex $root_nets 1] BUFx12f_ASAP7_75t_L [list mean_pin_arrival $lane_pins(half) clk_half $corner] \
      $core_pins
  }
}
